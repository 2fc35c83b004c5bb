Runs
====

Each row is one run of the flow on committed sources. Slack is at the slow
corner with 5% derates and 35 ps setup uncertainty (8 ps for hold). Before
the clock tree, clocks are ideal and wires are placement estimates, so hold
is not yet meaningful. Overflow and DRC count are given from global and
detailed routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Cells
   * - `r01 <r01_trial_place.rst>`_
     - ``eca_slice``
     - placement
     - +0.160
     - 0
     - -0.008 (ideal clock)
     - not run
     - not run
     - 3,922.9
     - 20,708
   * - `r01 <r01_trial_place.rst>`_
     - ``eca_top``
     - placement
     - +0.129
     - 0
     - -0.008 (ideal clock)
     - not run
     - not run
     - 3,272.7
     - 21,402

Cell count
----------

Cells are standard cells without taps, from the synthesized netlist and the
placed database of run r01, at ``SLOTS`` = 128.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Growth
     - Copies
     - Placed total
   * - ``eca_slice``
     - 19,362
     - 20,708
     - 7%
     - 8
     - 165,664
   * - ``eca_top``
     - 10,832
     - 21,402
     - 98%
     - 1
     - 21,402
   * - all
     -
     -
     -
     -
     - 187,066

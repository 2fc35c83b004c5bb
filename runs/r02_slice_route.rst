r02: slice routed and signed off
================================

``eca_slice`` from its placed database through the clock tree, routing,
fill, GDS and extraction, then the whole sign-off run. Sources at commit
0ccd57b with the testbench of 00071d0.

First runs
----------

The SRAMs' clock pins were first hung on the nearest leaf of the register
tree. Their two 25 fF pins added 52 ps of wire, the SRAMs were clocked about
80 ps after the flops that drive them, and hold repair needed 2,292
buffers. Each SRAM then got its own clock buffer beside its pins, fed from
the tree level whose early arrival is no later than the registers' mean
(118 to 129 ps against 131 to 135 ps). No SRAM input missed hold before
repair after that.

A bound on the tree's skew (25 to 125 ps) gave about 1,900 hold buffers and
84 to 103 ps of setup slack, against 1,545 and 152 ps without one. The bound
is kept at 60 ps.

Setup repair removed buffers of the ``scan_en`` tree, leaving 97 loads on
one net. The tree (332 buffers, at most 49 loads a net) is now kept from
repair, and the flow stops if a net of it has more than 64 loads.

The first ``timing,layout`` run failed two checks:

::

    FAIL  electrical   port_buffers: 6 ports meet logic with no buffer
    FAIL  ir           VDD 0.825%, VSS 0.816% (at most 0.5), at g_ram[3]

Ports are now buffered in placement (617 buffers). Only one or two core M5
straps crossed each SRAM. A macro grid of narrow straps made it worse, since
it removes the core straps over the macro. Six 0.216 um M5 straps over each
SRAM brought the drop to 0.19%.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um\ :sup:`2`)
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
   * - place
     - 21,353
     - 3,974
     - 47.4%
     -
     -
   * - clock tree
     - 22,887
     - 4,195
     - 49.5%
     - +124
     - +10
   * - route
     - 23,245
     - 4,227
     - 49.8%
     - +138
     - +10
   * - sign-off, extracted
     - 23,245
     - 4,226
     - 50.3%
     - +156
     - +6.7

The tree has 618 clock cells, insertion delay 255 ps at SS and skew 34 ps.
Global routing showed no overflow (tightest area 86%), detailed routing and
fill left no violation, and nothing is routed above M6.

Lines from the sign-off report (``signoff run signoff/eca_slice.toml``):

::

    PASS  coverage     lines 100 %, branches 100 %
    PASS  mutants      30 of 30 caught, control 18 of 20
    PASS  slack        setup 0.1558 ns SS, hold 0.006693 ns FF
    PASS  clocks       port skew 0.022 ns (at most 0.0625), slew 33.1 ps
    PASS  ir           0.187 % (1.31 mV)
    PASS  drc          0 violations (16,204 stock markers not judged)
    PASS  lvs
    FAIL  record       runs/signoff.csv has no row for eca_slice

Every other check passed, or had nothing to judge (antenna: ASAP7 has no
rules; frozen, rebuilt, levels, goals, faults: nothing listed). A second
whole run with ``--record`` at commit c039fff wrote the figures to
``runs/signoff.csv`` and ended in ``SIGNOFF PASS eca_slice: 27 passed``. Its
report lines are in ``r02_slice_signoff.txt``.

Not checked
-----------

The DRC deck ran on 36 of the die's 126 windows of 10 um, as the sign-off
command does for a die of this size. Hold inside the slice is 6.7 ps at FF,
and flat timing across the hierarchy can read a few ps worse, which is
checked by the flat run at the top.

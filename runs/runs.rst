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
   * - `r02 <r02_slice_route.rst>`_
     - ``eca_slice``
     - clock tree
     - +0.124
     - 0
     - +0.010 (FF)
     - not run
     - not run
     - 4,195
     - 22,887
   * - `r02 <r02_slice_route.rst>`_
     - ``eca_slice``
     - route, sign-off
     - +0.156
     - 0
     - +0.0067 (FF)
     - 0
     - 0
     - 4,226.5
     - 23,245
   * - `r03 <r03_top_route.rst>`_
     - ``eca_top``
     - clock tree
     - +0.081
     - 0
     - +0.0017 (FF)
     - not run
     - not run
     -
     - 18,889
   * - `r03 <r03_top_route.rst>`_
     - ``eca_top``
     - route, sign-off timing and layout
     - +0.099
     - 0
     - -0.0107 (FF)
     - 0
     - 0 router, 30,420 DRC deck
     - 3,002.8
     - 19,579
   * - `r04 <r04_top_rebuild.rst>`_
     - ``eca_top``
     - make rebuild, sign-off slack and electrical
     - +0.119
     - 0
     - -0.0101 (FF)
     - 0
     - 0 router, 4,492 DRC deck
     - 2,962.5
     - 18,478

   * - `r05 <r05_first_whole_runs.rst>`_
     - ``eca_slice``
     - route, whole sign-off
     - +0.158
     - 0
     - +0.0123 (FF)
     - 0
     - 0
     - 4,284.0
     - 24,000
   * - `r05 <r05_first_whole_runs.rst>`_
     - ``eca_top``
     - route, whole sign-off
     - +0.082
     - 0
     - +0.0016 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,891.6
     - not counted
   * - `r08 <r08_top_signoff.rst>`_
     - ``eca_top``
     - route, whole sign-off
     - +0.093
     - 0
     - +0.0023 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,933.3
     - 18,220
   * - `r09 <r09_ci_mutants.rst>`_
     - both
     - CI with coverage and mutants of both levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r10 <r10_top_hold.rst>`_
     - ``eca_top``
     - route, whole sign-off and release
     - +0.038
     - 0
     - +0.0167 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 3,204.9
     - 21,480
   * - `r10 <r10_top_hold.rst>`_
     - ``eca_slice``
     - release sign-off of the r05 layout
     - +0.158
     - 0
     - +0.0123 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,284
     - 24,000
   * - `r11 <r11_ecos.rst>`_
     - ``eca_slice`` ECO
     - ECO stage, route, release sign-off
     - +0.139
     - 0
     - +0.0113 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,285.5
     - 24,011
   * - `r11 <r11_ecos.rst>`_
     - ``eca_top`` ECO
     - ECO stages, route, release sign-off
     - +0.042
     - 0
     - +0.0155 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 3,221.3
     - 21,613
   * - `r12 <r12_release_clean.rst>`_
     - ``eca_slice``, ``eca_top``
     - clean clone, both revisions rebuilt, release sign-off
     - +0.158, +0.038
     - 0
     - +0.0123, +0.0167 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,284.0, 3,204.9
     - 24,000, 21,480
   * - `r12 <r12_release_clean.rst>`_
     - ``eca_slice`` ECO, ``eca_top`` ECO
     - clean clone, both revisions rebuilt, release sign-off
     - +0.139, +0.042
     - 0
     - +0.0113, +0.0155 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,285.5, 3,221.3
     - 24,011, 21,613
   * - `r13 <r13_spare_metal.rst>`_
     - ``eca_slice`` spare, ``eca_top`` spare
     - spare stage, sign-off
     - +0.139, +0.043
     - 0
     - +0.0105, +0.0155 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,309.3, 3,257.0
     - 24,239, 21,955 (228 and 342 spare)
   * - `r13 <r13_spare_metal.rst>`_
     - ``eca_top`` metal
     - ECO 3 in metal, sign-off
     - +0.041
     - 0
     - +0.0153 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 3,257.0
     - 21,955 (342 spare, 15 used)
   * - `r14 <r14_release_clean.rst>`_
     - ``eca_slice`` spare, ``eca_top`` spare, ``eca_top`` metal
     - clean clone, all four revisions rebuilt, release sign-off of all
       seven configurations
     - +0.139, +0.043, +0.041
     - 0
     - +0.0105, +0.0155, +0.0153 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,309.3, 3,257.0, 3,257.0
     - 24,239, 21,955, 21,955
   * - `r16 <r16_respin.rst>`_ (1)
     - ``eca_top`` respin
     - global route, stopped
     - -0.105
     - -0.162
     - -0.005 (FF, estimate)
     - not read
     - not run
     - not read
     - not read
   * - `r16 <r16_respin.rst>`_ (2)
     - ``eca_top`` respin
     - final (flow only)
     - +0.028 (flow)
     - 0
     - +0.0071 (FF, flow)
     - 0
     - 0 router
     - 2,944.4
     - 18,389
   * - `r16 <r16_respin.rst>`_ (3)
     - ``eca_top`` respin
     - route, sign-off failed (slack, goals)
     - +0.118
     - 0
     - -0.0009 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,882.5
     - 17,695
   * - `r16 <r16_respin.rst>`_ (4)
     - ``eca_top`` respin
     - route, sign-off failed (goals)
     - +0.113
     - 0
     - +0.0025 (FF, shift)
     - 0
     - 0 router, 0 DRC deck
     - 2,886.6
     - 17,751
   * - `r16 <r16_respin.rst>`_ (5)
     - ``eca_top`` respin
     - route, sign-off
     - +0.113
     - 0
     - +0.0061 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,886.7
     - 17,752 (342 spare)
   * - `r17 <r17_release_clean.rst>`_
     - all eight configurations, ``eca_top`` respin shown
     - clean clone, all five revisions rebuilt, release sign-off of all
       eight configurations
     - +0.113
     - 0
     - +0.0061 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,886.7
     - 17,752 (342 spare)
   * - `r18 <r18_slice_diagnosis.rst>`_
     - ``eca_slice`` spare
     - diagnosis of the hold-repair cells, clock latency and power
     - +0.139
     - 0
     - +0.0105 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,309.3
     - 24,239 (228 spare)
   * - `r19 <r19_recovery.rst>`_ (S3)
     - ``eca_slice`` recovery
     - route, sign-off
     - +0.158
     - 0
     - +0.0067 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 4,124.9
     - 22,188 (228 spare)
   * - `r19 <r19_recovery.rst>`_ (T12)
     - ``eca_top`` recovery
     - route, sign-off
     - +0.118
     - 0
     - +0.0068 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,858.9
     - 17,220 (342 spare)
   * - `r20 <r20_release_clean.rst>`_
     - all ten configurations, ``eca_top`` recovery shown
     - clean clone, all six revisions rebuilt, release sign-off of all ten
       configurations
     - +0.118
     - 0
     - +0.0068 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,858.9
     - 17,220 (342 spare)
   * - `r21 <r21_recovery_loop_hold.rst>`_ (T13)
     - ``eca_top`` recovery
     - route, loop and hold stages, sign-off
     - +0.177
     - 0
     - +0.0066 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,856.3
     - 17,187 (342 spare)
   * - `r22 <r22_release_clean.rst>`_
     - all ten configurations, ``eca_top`` recovery shown
     - clean clone, all six revisions rebuilt, release sign-off of all ten
       configurations
     - +0.177
     - 0
     - +0.0066 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,856.3
     - 17,187 (342 spare)
   * - `r23 <r23_release_clean.rst>`_
     - all ten configurations, ``eca_top`` recovery shown
     - clean clone, all six revisions rebuilt, release sign-off of all ten
       configurations; recovery targets alone rebuilt in a second clone
     - +0.177
     - 0
     - +0.0066 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,856.3
     - 17,187 (342 spare)
   * - `r24 <r24_reset_mend.rst>`_
     - ``eca_top``, six revisions, recovery shown
     - reset stage on the routed tops (metal only), final; flow's own
       extraction
     - +0.180
     - 0
     - +0.0052 (FF)
     - 0
     - 0 router
     - 2,856.3
     - 17,187 (342 spare)
   * - `r25 <r25_release_clean.rst>`_
     - all ten configurations, ``eca_top`` recovery shown
     - clean clone, all six revisions rebuilt with the reset mend, release
       sign-off of all ten configurations
     - +0.178
     - 0
     - +0.0066 (FF)
     - 0
     - 0 router, 0 DRC deck
     - 2,856.3
     - 17,187 (342 spare)

Cell count
----------

Cells are standard cells without taps, fill or decap, at ``SLOTS`` = 128,
from the synthesized netlist and the placed databases of run r01, and from
the routed databases of runs r02 and r03, and of runs r05 and r08.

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
   * - routed (r02, r03)
     -
     - 23,245 and 19,579
     -
     -
     - 205,539
   * - routed (r05 slice, r08 top)
     -
     - 24,000 and 18,220
     -
     -
     - 210,220
   * - routed (r05 slice, r10 top)
     -
     - 24,000 and 21,480
     -
     -
     - 213,480
   * - routed, ECO revision (r11)
     -
     - 24,011 and 21,613
     -
     -
     - 213,701
   * - routed, spare and metal revisions (r13), spare cells apart
     -
     - 24,011 and 21,613
     -
     -
     - 213,701, and 2,166 spare (8 x 228 + 342)
   * - routed, respin revision (r16), spare cells apart
     -
     - 24,011 and 17,410
     -
     -
     - 209,498, and 2,166 spare (8 x 228 + 342)
   * - routed, recovery revision (r19), spare cells apart
     -
     - 21,960 and 16,878
     -
     -
     - 192,558, and 2,166 spare (8 x 228 + 342)
   * - routed, recovery revision (r21), spare cells apart
     -
     - 21,960 and 16,845
     -
     -
     - 192,525, and 2,166 spare (8 x 228 + 342)

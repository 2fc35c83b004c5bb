r03: top routed, timing and layout sign-off
===========================================

``eca_top`` from its placement through the clock trunk, routing, extraction
and GDS, with the routed slice's views and GDS of run r02. The stages were
run by their scripts with the commands that make issues, at commit 91aec36
with the power grid script of that commit; a rebuild through make has not
been run. Sign-off ran ``--only timing,layout`` and ``--only drc,lvs``, not
a whole run.

Clock tree
----------

The tree builder clocks the top's own registers with the slices unhooked.
The slices then hang on a trunk built by script: a root, two branches, four
sub-branches and one tap above each slice's clock pin, padded to the middle
of the latency range in the slice's slow view. The trunk took 5 pad buffers
and the top's tree 600 buffers (latency 308 to 321 ps, skew 13 ps).

The flat clock report (``make clock-levels-eca_top``) reads every register
of both levels: at SS the top's registers average 500.6 ps and each slice's
528 to 534 ps, all within 489 to 559 ps. The slices arrive about 30 ps late,
because the middle of the view's range lies 23 ps below the slice's own mean.

Routing
-------

The first global routes overflowed at the mouth of the export pins. Rows
were taken out under the export pin fan-in, the side channels and the end
strips, each slice got a 0.54 um halo above and below, and the channel
between slices 3 and 4 got a density cap of 25%. Global routing then closed
with no overflow. The band's congestion is 31.6% on M4 and 27.8% on M6
(worst gcell 117%, 2.4% of M4 gcells over 90%), and the center channel runs
at 58% on M3, 53% on M5 and 49% on M7. Detailed routing left no violation.

Sign-off lines
--------------

::

    PASS  placement, macros, grid, routing, power, corners, parasitics,
          clocks, sdc, constrained, exceptions, lvs
    FAIL  slack       hold/func/FF -0.010702 ns, scan_in[9] to
                      g_slice[2].u_slice/scan_in[1]; 87 of 11205 endpoints
    FAIL  electrical  slew/func/SS 45 pins over; worst rebuffer5986/A
                      0.6437 ns (at most 0.32)
    FAIL  ir          drop/VSS 6.5573 % (at most 2.5), 45.9 mV at
                      g_slice[0].u_slice
    FAIL  drc         V6.S.1-2-3 25,628 markers; M4.W.3 4,792 markers

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +98.8 ps
   * - hold slack, SS and FF
     - +2.1 ps, -10.7 ps
   * - clock latency and skew
     - 469 ps, 26 ps
   * - power at the workload
     - 358 mW
   * - placed cells, cell area
     - 19,579, 3,003 um\ :sup:`2`

Diagnosis
---------

Hold: inputs into the slices lose the 30 ps by which the slices are clocked
late. Balancing the trunk to the slice's own mean, or a hold margin in the
repair after extraction, is the next step.

Slew: the export and reservation nets of 320 to 380 um should be about
35 um long. 229 of their 389 pins stand under slices 3 and 4, and the
2.16 um south strip gives them about 130 horizontal tracks, so they detour.
The pins belong inside the channel on M5 and M7, as the band's track budget
in the plan assumes.

IR drop: the mesh is fed at 30 bumps per rail, alternating on a 50 um
grid, so bumps of one rail stand 100 um apart along a row. Each slice draws
44 mW, about 3.9 W/mm\ :sup:`2` over a slice, twice the plan's figure. A
bump of each rail every 50 um, or wider M8 and M9, is the next step.

DRC: the V6 markers lie in the top grid's M2 to M7 via stacks. The power
grid script now sets a cut pitch of 0.078 um there, seen at the power stage
but not yet taken to a routed top. The M4.W.3 markers lie in the slice
grid's via cell ``VIA_via4_5_216_96_2_1_250_58``; the slice's own DRC read
36 of its 126 windows and did not meet them.

Not run
-------

A whole sign-off run of the top (function, logic, levels and record), the
flat setup and hold timing of both levels from their netlists and SPEF, and
a rebuild of the top through make.

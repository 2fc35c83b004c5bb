r19: recovery revision
======================

The recovery revision places, clocks and routes the ECO slice's netlist
afresh in the spare slice's floorplan, and builds the metal revision's top
again against it, to take out the hold repair that run r18 sorted by
cause. Each attempt below gives what it changed and what it showed. Slice
attempts run at commit-free states of the working tree between commits
cbc5acd and the flow's commit; "flow" figures are the flows' final reports,
"sign-off" figures come from ``signoff run --only slack,power`` with a
folder of its own, and the class counts from ``make
report-slice-diagnosis`` and the top's hold-repair report.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - S1
     - the ECO slice's netlist in the base floorplan with the ECO ports in
       the two spare places; aim 6 ps; SRAM clock buffers moved up the tree
       to meet their inputs' hold; chains stitched again in leaf order with
       a delay cell per short stitch; extraction as sign-off makes it; a
       last hold repair at FF alone in each mode; skew bound 20 ps
     - 825 hold-repair cells (790 on band inputs, 22 stitches, 2 SRAM
       inputs); sign-off setup +176.8 ps, hold +6.2 ps, power 27.14 mW
       against the spare slice's 26.94 mW, with the clock group at
       1.72 mW against 1.53 mW
   * - S2
     - skew bound back to 60 ps; one delay cell per input that misses,
       sized for the worst of its loads
     - 341 cells; sign-off setup +182.5 ps, hold +5.7 ps, power 26.941 mW,
       with the clock group still 0.065 mW above the spare slice's
   * - S3
     - ``BUFx6f`` named as the tree's leaf buffer
     - 377 cells (336 band input, 31 stitch, 10 south input); clock group
       1.468 mW against 1.545 mW at the workload; flow setup +155.2 ps,
       hold +6.7 ps
   * - S4 to S6
     - delay cells refitted on extracted wires, a setup guard on each
       input cell, late gated branches evened on extracted wires
     - unchanged from S3: no delay cell needed refitting or missed the
       setup margin, and the only late gate whose registers are fed by
       others, ``u_gate_exp``, cannot move up the tree because its enable
       is the slice's worst setup path; one of its buffers was upsized

The slice of S3 is the recovery slice. Its sign-off run (``SIGNOFF PASS``
with ``--record`` once the record row existed) read setup +158.2 ps at SS,
hold +6.7 ps at FF and 26.81 mW at the workload, against the spare slice's
+139.4 ps, +10.5 ps and 26.94 mW.

Top
---

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - T1
     - the respin's scripts unchanged, with the S1 slice's views
     - 415 hold-repair cells; setup +72.5 ps at SS (flow); slices 35.9 ps
       early at SS and 13.0 ps late at FF against the view's midpoint
   * - T2
     - gates compared with the ungated mean after the tree (none moved);
       trunk balanced on extracted wires to the mean of the SS and FF gaps
     - 709 cells; slices late at both corners (+4.6 and +26.0 ps), so
       every input into the slices needed hold buffers at FF
   * - T3
     - trunk balanced to the slice's registers' mean late arrival, written
       by the slice's flow, and to the least of the larger gap
     - 318 cells; gaps -9.6 and +11.6 ps; setup -76.6 ps at SS on two
       export bus inputs, where a detour at global route left a ``BUFx2``
       driving 59 fF
   * - T4
     - one delay cell per input that misses, with a setup guard; slew and
       load repaired on the global routes
     - 216 cells; flat skew 14.3 and 15.4 ps; setup and grant loop
       +97.1 ps; but the repair on global routes added 2,676 buffers, so
       the top grew to 19,660 cells, and it was taken out again
   * - T5, T6
     - the last pad's master trimmed on extracted wires (too slow while it
       timed every register for each master; a ``dont_touch`` pad refused
       its new master)
     - stopped, and mended in T7
   * - T7
     - delay cells refitted on extracted wires; the trim timed on one pin
     - 277 cells; flat skew 20.7 and 21.6 ps, over the limit; setup
       +77.8 ps
   * - T8
     - gated branches moved up the tree on extracted wires
     - stopped: a clock pin moved to another net has no extracted wire, and
       the arrivals that followed were meaningless
   * - T9
     - cell and stretch pads chosen for both corners at the tree and at
       global route; gated branches only upsized on extracted wires
     - flat skew 12.9 and 14.3 ps; 286 cells; setup and grant loop
       +66.9 ps
   * - T10
     - the head register's cells kept in the band beside the grant loop
     - stopped: global routing overflowed on 92 edges in the channel
       between slices 3 and 4
   * - T11
     - the trunk balanced with the slices 8 ps early, since the flat report
       read the slices up to 11 ps later than the balance's mean
     - flat skew 7.9 and 9.5 ps; 288 cells; setup +106.5 ps
   * - T12 (commit 6e62d46)
     - input delay cells stepped down or removed on extracted wires where
       the routed layout meets the aim without them
     - 226 cells (113 repair buffers, 103 input delay cells, 10 stitch
       cells); flat skew 7.9 ps at SS and 9.5 ps at FF; setup and grant
       loop +106.5 ps at SS; hold +7.1 ps after the last repair at FF

Sign-off and own checks
-----------------------

At commit 6e62d46 (the layouts of S3 and T12), ``signoff run`` with
``--record`` gave ``SIGNOFF PASS`` on both levels: the slice with 29 checks
(setup +158.2 ps at SS, hold +6.7 ps at FF, 26.81 mW, IR drop 0.28%), the
top with 30, its ``levels`` check reading the slice's run (setup +118.1 ps
at SS in func and +308.2 ps in shift, hold +6.8 ps at FF in both modes, IR
drop 1.33%).

``make checks-recovery``, ``check-flat-timing-recovery``,
``equiv-recovery`` and ``checks-recovery-bad`` then ran on the same
layouts::

    PASS slvt share eca_slice: 1.19% (265 of 22188 cells), limit 35%
    PASS slvt share eca_top: 2.84% (489 of 17220 cells), limit 35%
    PASS starting utilization eca_slice: 45.86% ..., target 46% within 1 point
    PASS channel width eca_top: widest 11.664 um, narrowest 11.664 um, limit 12 um
    PASS ir drop sum: 1.610% (slice 0.278% of 0.5, top 1.331% of 2.5), limit 3%
    FAIL placed cell count: 192558 (8 x 21960 + 16878), -13.7% from 223000, tolerance 10%
    PASS x after reset eca_top: 255 samples of 7 control outputs, 0 unknown
    PASS scan shift eca_slice: 4 chains (1643/1643/1643/1643 flops) ...
    PASS scan shift eca_top: 3 chains (2106/2106/63 flops) ..., 32 slice chains wired to their ports
    PASS spare cells eca_slice: 228 cells in 12 groups, 0 used, farthest logic cell 28.3 um from a spare
    PASS spare cells eca_top: 342 cells in 18 groups, 0 used, farthest logic cell 27.7 um from a spare
    PASS slice hold repair: 377 cells classified
    FAIL hold repair: 226 cells, more than 200
    PASS clock levels: largest gap between a slice's mean register clock and the top's 7.9 ps at SS, 9.5 ps at FF, limit 20 ps
    FAIL grant loop: setup +106.5 ps at SS, below +200.0 ps
    PASS flat timing of the recovery revision: setup and hold met in func and shift at slow and fast
    PASS equivalence eca_slice_recovery: the final netlist equals its RTL
    PASS equivalence eca_top_recovery: the final netlist equals its RTL

Flat timing read setup +106.5 ps at SS (the grant loop) and hold +6.7 ps
at FF inside slice 7 in both modes. Every new check rejected its bad input:
the respin's clock levels (24.3 ps at SS, 20.5 ps at FF), the respin's grant
loop (+124.6 ps), the spare slice's 2,615 hold-repair cells, a moved SRAM
and pin, and a lost spare group.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare slice, respin top
     - Recovery
   * - slice cells, cell area
     - 24,239, 4,309.3 um\ :sup:`2`
     - 22,188, 4,124.9 um\ :sup:`2`
   * - top cells, cell area
     - 17,752, 2,886.7 um\ :sup:`2`
     - 17,220, 2,858.9 um\ :sup:`2`
   * - slice power (sign-off), clock / registers / logic / SRAMs
     - 26.94 mW, 1.53 / 0.56 / 0.30 / 24.55
     - 26.81 mW, 1.46 / 0.56 / 0.24 / 24.55
   * - slice hold-repair cells
     - 2,615 (196 SRAM input, 1,592 stitch, 724 band, 17 south, 1 reset,
       85 other)
     - 377 (0, 31, 336, 10, 0, 0)
   * - top hold-repair cells
     - 272
     - 226 (25 stitch, 61 into a slice, 25 register port, 115 other)
   * - slice register clock at FF, early min / mean / max
     - 119.1 / 125.6 / 136.5 ps
     - 115.7 / 125.3 / 134.0 ps
   * - skew between the levels, flat, SS and FF
     - 24.3 ps, 20.5 ps
     - 7.9 ps, 9.5 ps
   * - grant loop, flat at SS
     - +124.6 ps
     - +106.5 ps
   * - setup at SS, slice and top
     - +139.4 ps, +113.1 ps
     - +158.2 ps, +118.1 ps
   * - hold at FF, slice and top
     - +10.5 ps, +6.1 ps
     - +6.7 ps, +6.8 ps

Not met, and not run
--------------------

Three targets stay open: the top's 226 hold-repair cells against 200, the
grant loop's +106.5 ps against +200 ps, and the placed cell count, 13.7%
below "about 223,000" once the hold buffers are gone. The SRAM paths rest
on the SRAM's typical view. Glitch power was not counted. The hold-repair
report was not checked against flat timing cell by cell.

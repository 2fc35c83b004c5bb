r21: recovery top, grant loop and hold-repair cells
===================================================

Run r19 left two of the recovery top's targets open: 226 hold-repair cells
against 200, and the grant loop at +106.5 ps of setup at SS in flat timing
against +200 ps. This run reads both again on run r19's final layout, adds
two scripted stages to the recovery top's flow, and rebuilds the top from
its tree stage on. The slice is unchanged.

What was run
------------

- Diagnosis on run r19's final top (commit 41a7696): the grant loop's worst
  path with its full clock paths, the arrival of its two registers on the
  tree stage's placement wires and on the extracted wires, and, at FF with
  the fast corner alone loaded on the final SPEF, each hold-repair buffer's
  hold slack at its output less its own delay, in both modes. The scripts
  ran in scratch sessions of the router and are not kept.
- ``make final-eca_top_recovery`` at commit dafd2bd. The tree and route
  stages ran again, since their key holds the recovery's shared script;
  then the new ``loop`` stage, the hold stages, the spare groups, the
  final stage and the GDS.
- ``make checks-recovery``, ``make check-flat-timing-recovery`` and
  ``make equiv-recovery`` on the new layout, with the slice of run r19.
- ``signoff run signoff/eca_top_recovery.toml --record``, whose figures are
  committed in runs/signoff.csv (commit 26f6b99).

Grant loop
----------

The loop's worst path of run r19 runs from ``u_res_queue.head_compare[2]``
to ``u_grant_loop.free_count[38]``. Its launch clock arrives at 571.5 ps
(late) and its capture clock at 475.9 ps (early), but 39.2 ps of that
difference is the clock reconvergence pessimism that the report gives
back, since both paths share the tree down to ``clkbuf_0_core_clk``. Past
that point the head register's branch (two tree levels, the leaf buffer
that feeds ``u_head_gate``, the gate and two levels below it) takes
258.3 ps late and the free count's (six levels) 201.9 ps early: about
34 ps of the difference is the branches' own delay and 23 ps the 5%
derates on them. The gated branch is therefore only about 34 ps longer,
not about 96 ps as run r19's record put it; on the tree stage's
placement wires the two registers' late arrivals were 479.3 and 468.0 ps.

The larger part of the shortfall is the data path: 1,032 ps at SS through
26 cells, nearly all ``x1`` cells of the RVT and LVT flavours (an AO22,
three OA332, an OR4, an AND4, five full adders in a chain, and the
compare's and mask's gates). The top's repair aims at its own setup margin
of 100 ps, which the loop already met, so it did not speed the loop up.

Attempt T13a, the ``loop`` stage: on the routed layout, with the slow
corner alone loaded and the wires extracted as sign-off extracts them, the
cells on the loop's paths below +215 ps (the target and 15 ps) take their
SLVT flavour, round by round until none is left below. The flavours share
one footprint and one set of pin shapes, so no wire changes. Clock cells,
registers, buffers and hold-repair cells are left out.

- 144 cells changed flavour, and the loop's slack at SS went from +106.4
  to +265.3 ps in the stage's own report.
- The top's SLVT share went from 2.84% to 3.68% (633 of 17,187 cells),
  against the limit of 35%.
- Hold at FF did not move: the worst hold endpoint lies on no changed cell.

Earlier attempts on the clock side (run r19: T2, T8, T9, T10) are
recorded there; this attempt is the first that meets the target.

Hold-repair cells
-----------------

Of run r19's 226 cells, 113 were repair buffers placed by the repair on the
tree stage's placement wires and on the global routes. Timed at FF on the
final extracted wires, 34 of them had a hold slack at their output, less
their own delay, of 8 ps or more in both modes, that is at least 1 ps above
the aim of 7 ps without them. Some had 30 to 50 ps of slack at their
outputs, and several shared one path's slack, as buffers strung in a row
do.

Attempt T13b, in the functional mode's FF hold stage: before its repair,
each repair buffer whose hold slack less its own delay still meets the aim
with a picosecond to spare is removed, the largest margin first. Buffers on
one path share its slack, so each removal takes its delay from the margin
of every other repair buffer found ahead of it or behind it through logic.
The nets that lost a buffer are routed again and the layout is extracted
again before the stage's usual repair.

- 33 of the 113 repair buffers went.
- The repair then added 2 buffers at FF in the functional mode and 1 in the
  shift mode's stage.
- The top holds 193 hold-repair cells (80 repair buffers, 103 input delay
  cells, 10 stitch cells) against the target of 200.

Sign-off and own checks
-----------------------

At commit dafd2bd, ``signoff run`` with ``--record`` gave ``SIGNOFF PASS
eca_top_recovery: 30 passed``, its ``levels`` check reading run r19's slice
run: setup +177.4 ps at SS in func (``bk_ready[7]`` into slice 7) and
+308.2 ps in shift, hold +6.6 ps at FF in both modes and +22.1 ps at SS,
IR drop 1.33%, cell area 2,856.3 um\ :sup:`2`, power 219.57 mW.

The own checks on the same layouts::

    PASS slvt share eca_top: 3.68% (633 of 17187 cells), limit 35%
    PASS ir drop sum: 1.610% (slice 0.278% of 0.5, top 1.331% of 2.5), limit 3%
    FAIL placed cell count: 192525 (8 x 21960 + 16845), -13.7% from 223000, tolerance 10%
    PASS scan shift eca_top: 3 chains (2106/2106/63 flops) shift a flush and 6342 cycles of pattern, 32 slice chains wired to their ports
    PASS spare cells eca_top: 342 cells in 18 groups, 0 used, farthest logic cell 27.7 um from a spare
    PASS hold repair: the recovery top has at most 200 hold-repair cells
    PASS floorplan eca_top_recovery: floorplan and scan targets met
    PASS clock levels: largest gap between a slice's mean register clock and the top's 8.2 ps at SS, 9.6 ps at FF, limit 20 ps
    PASS grant loop: setup +266.1 ps at SS, at least +200.0 ps
    PASS flat timing of the recovery revision: setup and hold met in func and shift at slow and fast
    PASS equivalence eca_top_recovery: the final netlist equals its RTL

The other own checks of the recovery (the slice's, the channels, the
utilization, control outputs after reset, the floor) passed unchanged.
Flat timing read setup +232.9 ps at SS in func (inside slice 7; +234.6 ps
between the top's registers) and hold +6.7 ps at FF inside slice 2 in both
modes (+7.1 ps between the top's registers).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r19 (T12)
     - Run r21 (T13)
   * - grant loop, flat at SS
     - +106.5 ps
     - +266.1 ps
   * - top hold-repair cells
     - 226 (113 repair buffers, 103 input delay cells, 10 stitch cells)
     - 193 (80, 103, 10)
   * - the same by class: stitch, into a slice, register port, other
     - 25, 61, 25, 115
     - 25, 53, 25, 90
   * - top setup at SS, func and shift (sign-off)
     - +118.1 ps, +308.2 ps
     - +177.4 ps, +308.2 ps
   * - top hold at FF (sign-off)
     - +6.8 ps
     - +6.6 ps
   * - flat setup at SS, flat hold at FF
     - +106.5 ps, +6.7 ps
     - +232.9 ps, +6.7 ps
   * - skew between the levels, SS and FF
     - 7.9 ps, 9.5 ps
     - 8.2 ps, 9.6 ps
   * - top cells (spares included), cell area, SLVT share
     - 17,220, 2,858.9 um\ :sup:`2`, 2.84%
     - 17,187, 2,856.3 um\ :sup:`2`, 3.68%
   * - top power (sign-off, at the workload)
     - 219.58 mW
     - 219.57 mW

Not met, and not run
--------------------

The placed cell count stays 13.7% below "about 223,000" (192,525
functional cells) and stays open. The removal's margin bookkeeping follows
data paths through logic up to 24 cells each way; a shared slack beyond
that would be caught by the stage's own repair, which re-added 3 buffers.
The SLVT cells raise the top's leakage; sign-off's power at the workload
read 219.57 mW, no more than before, since the buffers that went weigh as
much. The hold-repair report was not checked against flat timing cell by
cell.

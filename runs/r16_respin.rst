r16: respin of the top
======================

The respin places and routes the metal revision's netlist afresh in the
base floorplan, with the spare slice's views, to repair hold at its causes
(run r15). It took five attempts. Each one below gives what it changed,
what it showed and what the next one changed. Figures marked "flow" are the
flow's own final report; sign-off figures are the top's sign-off runs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - first respin flow: base placement script, chains stitched by leaf
       after the tree, aim 7 ps in every round, trunk balanced again at FF
       on extracted wires
     - stopped at global route: setup -105.2 ps at SS on the flow's 500 ps
       bound on the reset bypass, and 1,195 hold buffers in the global
       route round
   * - 2 (commit 39e47d8)
     - core reset synchronizer placed midway between the slice reset
       stages, no hold repair on the global routes
     - routed; 1,161 hold-repair cells, 658 of them on ``bk_data`` outputs;
       flow setup +28.3 ps at SS
   * - 3 (commit db28292)
     - the repair pads only ends below its aim, setup repaired to 100 ps
     - 215 hold-repair cells; sign-off setup +117.9 ps, hold -0.9 ps at FF
       on ``cr_valid[1]``: ``SIGNOFF FAIL``, slack and goals
   * - 4 (commit 671cd32)
     - extraction by the open engine as sign-off makes it, a last hold
       repair in the functional mode with the fast corner alone
     - 271 hold-repair cells; sign-off setup +113.1 ps, hold +6.1 ps (func)
       and +2.5 ps (shift) at FF: goal missed in shift
   * - 5 (commit 6cb151f)
     - the last hold repair also in the shift mode
     - 272 hold-repair cells; ``SIGNOFF PASS``, 30 checks: setup
       +113.1 ps, hold +6.1 ps at FF in both modes

Attempt 1
~~~~~~~~~

The placer put the core reset synchronizer at x = 307 um, 30 um east of
the middle of the slices' reset stages, where the base revision had it by
chance. Its path to slice 0's reset stage, a chain of 30 buffers that the
flow bounds to 500 ps so that the scan-mode reset meets its 1,250 ps, read
-59 ps after the tree and -105 ps on the global routes. The global route
round also added 1,195 hold buffers for 314 ends below 7 ps, mostly the
export copies (106 ends) and the inputs into the slices (104), whose
estimated slack moved between rounds. The next attempt places the
synchronizer in the reset stages' row at their midpoint (277.6 um) and
leaves hold to the extracted wires.

Attempt 2
~~~~~~~~~

The flow's own figures were good (+7.1 ps at FF) but the count was not:

.. code-block:: none

   class                 cells   ends  before repair min/med/max
   scan stitch             157    132  -42.9/7.0/15.6
   into a slice            101     83  -11.5/11.6/21.9
   register port input      38     25  -8.7/-7.9/-3.1
   other                   865    530  -48.4/40.5/46.3
   total                  1161

The 658 cells on ``bk_data`` outputs stood on ends that met hold by 36 to
45 ps before them, at both corners. The router's hold repair, told to aim
at 7 ps, by default also pads ends that meet the aim narrowly (its own
help says so); the same behaviour left the metal top's stitch ends at
+33.5 ps after a 15 ps aim. Its option to leave such ends is now asked for
by purpose (``hold_aim_options`` in the router's options file).

The worst setup path was the grant loop, ``head_compare[0]`` to
``free_count[30]`` (+28.3 ps), whose head register is clocked 82 ps after
the count through its clock gate. The flow repaired setup only to 10 ps;
it now aims at 100 ps, the target of 90 ps and 10 ps for sign-off.

Attempt 3
~~~~~~~~~

The flow read +110.9 ps of setup and +7.1 ps of hold, and 215 cells were
left. Sign-off passed 28 checks and failed ``slack`` and ``goals``:

.. code-block:: none

   FAIL  slack        43 of 45 items passed, 132 s
           fail hold/func/FF: -0.000901 ns (at least 0), cr_valid[1] to g_slice[1].u_slice/cr_valid; 4 of 11241 endpoints miss, by 0.001939 ns in all
   FAIL  goals        8 of 10 items passed, 0 s
           fail hold_slack_func_FF_ns: -0.000901 (at least 0.005)

The flow, with the fast corner alone, read the same path at +5.9 ps.
Sign-off clocked slice 1 at 169.4 ps against the flow's 160.7 ps. Its
extraction gave the trunk's nets 5 to 7% more capacitance than the
router's engine (``clock_trunk_1_0_net`` 28.43 fF against 26.58 fF), and
none of the engine's versions matched it. The open engine on the same DEF,
with the platform's cut resistances as sign-off sets them, gave sign-off's
figures exactly. With both corners loaded, the port budgets also counted
from another register than the one sign-off picks at FF. The respin now
extracts with the open engine (``flow/eca_top/extract.tcl``) after routing
and at the final stage, and repairs hold once more with the fast corner
alone.

Attempt 4
~~~~~~~~~

On the open engine's extraction the trunk's gap at FF read 18.9 ps, not
12.5 ps, and one pad of 16.9 ps went in. The functional mode met +6.1 ps at
sign-off. The shift mode read +2.5 ps on ``scan_in[34]`` to the first stage
of the register reset synchronizer, whose scan multiplexer takes the scan
input only with ``scan_en`` high, so the functional repair never sees that
path. The last hold repair now runs in both modes, each in a session of its
own.

Attempt 5
~~~~~~~~~

The shift-mode repair added one buffer, and the stage's own timing, with
the fast corner alone and the open engine's extraction, read +7.17 ps in
both modes after it. ``signoff run signoff/eca_top_respin.toml --record``
passed at commit 6cb151f (the layout is that of commit ca4a398, whose
changes after it are to checks and the hand-off):

.. code-block:: none

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS eca_top_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

Results
-------

Metal revision (run r13) against the respin (attempt 5). Sign-off figures
are the top's own runs, with the slices as their timing views. The top's
own power is the sign-off's total less the eight slices' 215.54 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal
     - Respin
   * - functional cells of the top (spares apart)
     - 21,613
     - 17,410
   * - cell area of the top, spares included
     - 3,257.0 um\ :sup:`2`
     - 2,886.7 um\ :sup:`2`
   * - the top's own power at the workload
     - 5.41 mW
     - 5.11 mW
   * - hold-repair cells
     - 4,623
     - 272
   * - setup at SS, func and shift
     - +40.9 ps, +247.7 ps
     - +113.1 ps, +278.5 ps
   * - hold at FF, func and shift
     - +15.3 ps, +15.3 ps
     - +6.1 ps, +6.1 ps
   * - hold at SS
     - +43.3 ps
     - +16.6 ps
   * - clock latency, skew at the registers, skew at the port registers
     - 467.5, 26.5, 13.3 ps
     - 524.1, 25.6, 10.9 ps
   * - static IR drop of the top, added up with the slice's
     - 1.34%, 1.56%
     - 1.34%, 1.56%
   * - SLVT share of the top
     - 3.08%
     - 2.82%

Hold-repair cells by class, ``make report-hold-repair``:

.. list-table::
   :header-rows: 1

   * - Class
     - Metal cells (ends)
     - Respin cells (ends)
     - Respin slack before repair, median
   * - scan stitch
     - 3,464 (2,386)
     - 45 (36), 23 of them the stitch stage's delay cells
     - +1.9 ps
   * - into a slice
     - 459 (134)
     - 65 (65)
     - +2.2 ps
   * - register port input
     - 50 (25)
     - 25 (25)
     - -8.2 ps
   * - reset
     - 16 (10)
     - 1 (1), the shift mode's scan input
     - +2.1 ps
   * - other
     - 634 (364)
     - 136 (54), 112 of them on ``res_data`` into the queue entries
     - -28.5 ps

The paths that the release names, flat across both levels
(``make report-eco-paths``, func mode; flat timing reports the ports
against the mean arrival over both levels' registers, so the ``bk_ready``
figures there are shown, not judged, and the sign-off lines above judge
them):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS, metal
     - Setup at SS, respin
     - Hold at FF, metal
     - Hold at FF, respin
   * - grant loop
     - +240.9 ps
     - +124.6 ps
     - +54.2 ps
     - +67.5 ps
   * - head register
     - +245.0 ps
     - +411.3 ps
     - +26.3 ps
     - +8.1 ps
   * - register port read
     - +110.5 ps
     - +210.9 ps
     - +34.1 ps
     - +28.7 ps
   * - register port write
     - +110.5 ps
     - +210.9 ps
     - +27.2 ps
     - +27.4 ps
   * - ``bk_ready`` inputs
     - -0.6 ps (shown)
     - +131.7 ps (shown)
     - +68.3 ps
     - +24.6 ps
   * - scan stitches in the band
     - +335.6 ps
     - +461.8 ps
     - +17.7 ps
     - +7.3 ps

The grant loop lost 116 ps of its margin in the new placement. Its head
register's clock comes through a clock gate, 82 ps after the free counts'
at SS, and the loop still meets with +124.6 ps. The trunk carries nine pads
in front of the top's tree, whose delay grows with the corner faster than
the slices' trunk and views do: balanced at FF (+6.7 ps, the slices late),
the slices' registers are 44.6 ps early at SS. The slice outputs' hold at
SS (+65.6 ps at the worst ``bk_data`` port) and the ``bk_ready`` setup
carry that.

Flat timing of the respin (``make check-flat-timing-respin``) passed in
both modes at both corners: setup +124.6 ps at SS, hold +7.3 ps at FF
between registers, +12.8 ps inside the slices. ``make checks-respin``
passed: SLVT 2.82%, channels 11.664 um, IR-drop sum 1.561%, 209,498
functional cells (8 x 24,011 + 17,410) with 2,166 spares apart, no unknown
control output after reset, chains 32 to 34 of 2,106, 2,106 and 63 flops
shifted without error, 18 spare groups of 342 cells with every logic cell
within 27.6 um of a spare, and 272 hold-repair cells. The equivalence
checker proved the respin's final netlist equal to the RTL patched by ECO
1, 2 and 3 (``make equiv-eca_top_metal
ECO_NETLIST=build/eca_top_respin/final/eca_top.v``, exit 0).
``make handoff-respin`` built the respin's 23 views.

What was not checked
--------------------

- The respin's hold at FF, +6.1 ps, rests on the open engine's extraction,
  which equals sign-off's. Between the respin's own repair (+7.17 ps) and
  sign-off the port budgets' reference register can still differ.
- The top's typical SPEF of the respin is the same file as its slow and
  fast ones, since the kit has one set of extraction rules.

r18: diagnosis of the spare slice
================================

The spare slice, ``eca_slice_spare``, is reused unchanged by the respin and
keeps the hold repair of releases 1.0 and 1.1: 2,615 cells named
``hold<n>`` (no ``hold_stitch_*``) among its 24,239 cells. This run sorts
them by cause, as run r15 did for the top, and measures the slice's clock
latency and its power at the workload. Layout: ``build/eca_slice_spare/final``
at commit 2302c75. Everything below comes from one ``make
report-slice-diagnosis`` (14 s at 8 threads); the files are in
``build/checks/slice-diagnosis/spare``.

Method
------

- ``scripts/slice_hold_repair.tcl`` (the router, FF libraries, fast SPEF,
  ``constraints/eco/eca_slice_func.sdc`` with ``::clock_tree_built 1``,
  SRAM derates 0.90/1.10) gives each repair cell the worst hold path
  through it, and classes it by the first match of: end on a
  ``fakeregfile_128x64`` pin (SRAM input); end on a flop's ``SI`` or
  through a scan mux (scan stitch); start on ``bk_ready`` or ``cr_*`` (south
  input); start on any other input but the reset (band input); start or
  end on the reset (reset); other. The shift mode was read for cells the
  functional mode does not time; there were none. The slack before repair
  is the slack less the delay from the first repair cell's input to the
  last one's output. Per-cell rows: ``hold_classes.txt.cells.csv``.
- ``make check-slice-hold-repair-bad`` runs it with ``MAX_CELLS=600`` and
  sees ``FAIL slice hold repair: 2615 cells, more than 600``.
- Power: the locked bench (``build/eco/src``, ``+test=workload +seed=1
  +period_ns=1.25``) ran in the simulator with all eight slices replaced by the
  final netlist and the ASAP7 cell models of ``scripts/cell_models.py``
  (zero delay), and gave ``BENCH PASS`` (export and drain rates 100%).
  Slice 0 was dumped to VCD from the opening of the export window
  (558.75 ns) to the end of the run (3,114.8 ns, 2,045 cycles). The router read
  the netlist with the TT libraries, the typical SPEF and the functional
  SDC, ``read_vcd -scope eca_tb/dut/g_slice[0]/u_slice``, and
  ``scripts/slice_power.tcl`` summed ``instance_power`` by group: clock
  network (cells driving clock nets: tree buffers, ICGs, the four macro
  clock buffers), registers, combinational (hold cells included), SRAMs.

Hold-repair classes
-------------------

FF, functional mode (ps; clock is the early arrival at the clock pin; end
req is the requirement above the end's late clock)::

    class        cells  ends  before min/med/max  after min/med/max  start clk med  end clk med  end req med
    SRAM input     196   186  -4.0/9.0/26.0       17.4/30.6/53.0     121.2          117.3        53.3
    scan stitch   1592  1420  -26.1/7.4/27.9      16.2/25.2/53.2     124.3          124.8         8.5
    band input     724   307  -25.1/-17.2/-4.4    11.2/20.8/31.9     port (125.5)   125.1        15.7
    south input     17    10  -38.4/-7.9/18.3     22.3/30.1/35.0     port (125.7)   127.3        14.0
    reset            1     1  25.4                39.1               port (125.6)   133.5        13.9
    other           85    85  4.6/14.8/21.1       20.5/27.5/35.1     124.8          123.9        11.3
    total         2615

Causes, as the numbers show them:

- SRAM input (all 196 from ``u_pack.pixel_data`` into ``wdata_in``). The
  SRAM clock pins arrive 3.7 ps (median, 2.4 to 8.4) before the launching
  registers' clock, which helps hold; the cause is the SRAM's hold
  constraint of 50 ps (typical-only view, the same at FF), 53.3 ps above
  its late clock with the uncertainty. 160 of the 196 met hold before repair
  but not the 15 ps aim; 6 missed hold.
- Scan stitch. 870 cells join flops within 2 ps of each other (one leaf):
  +9.4 ps before repair, padded for the aim alone. 473 cells on stitches
  whose capturing flop is clocked more than 2 ps later (median 3.7 ps, up
  to 14.2 ps, leaf to leaf) read -0.5 ps before repair and took 1.37 cells
  per end; 238 with the capture earlier read +7.7 ps. 1,234 of the 1,592
  start on ``u_meta.g_slot`` flops; 316 missed hold before repair.
- Band input (620 of 724 on ``exp_data``). The minimum input delay of 0 is
  set against the budget's reference register at the mean arrival (early
  125.5 ps), and hold is checked against the capturing register's late
  clock (median 146.0 ps) plus 15.7 ps: the required time is 161.6 ps,
  against a bare port-to-D path of about 20 ps. Every end missed hold
  before repair (median -17.2 ps); the class comes from the budget, not
  the tree.
- South input (13 on ``cr_slot``, 4 on ``bk_ready``): the same budget
  against capture clocks at 127.3 ps early, median -7.9 ps.
- Reset: one cell on ``core_rst_n``, +25.4 ps before repair at sign-off's FF
  (placed by an earlier round). Other: 79 of 85 from ``exp_data_q`` copy
  registers loaded from a neighbour on the same leaf, +14.8 ps: the aim.

Clock latency
-------------

``core_clk``, rising edge, derated, ps, min / mean / max (6,572 register
clock pins, 24 spare flops unclocked; 8 SRAM clock pins)::

    corner  pins       early                    late
    FF      registers  119.1 / 125.6 / 136.5    140.2 / 149.3 / 160.6
    FF      SRAM       116.7 / 117.3 / 118.2    134.1 / 135.0 / 135.8
    SS      registers  218.9 / 233.0 / 254.2    268.7 / 280.5 / 305.2
    SS      SRAM       219.0 / 222.0 / 225.5    253.8 / 257.2 / 261.0

Power at the workload
---------------------

TT, 1.25 ns, activity from the gate-level workload (mW)::

    group                 cells  internal  switching  leakage   total  share
    clock network           618     0.563      0.982    0.000   1.545   7.6%
    registers              6596     0.572      0.032    0.002   0.606   3.0%
    combinational logic   17025     0.173      0.206    0.002   0.381   1.9%
      of which hold<n>     2615     0.085      0.019    0.000   0.105
    SRAM macros               4    17.224      0.020    0.516  17.759  87.5%
    total                          18.531      1.240    0.520  20.291
    fill, decap, tap       1794    (no power view)

99.0% of the 105,405 cell pins took their activity from the VCD, the other
1.0% (ungated tree pins) from the clock; the router reports none
unannotated. The SRAMs' power is their clock pins' internal energy
(1.345 library energy units per edge on ``rclk`` and ``wclk``, both ungated), so it hardly depends
on the workload. Sign-off's figure is 26.94 mW: its clock, sequential and
combinational groups (1.53, 0.56, 0.30 mW) are close to these, and its
macro group reads 24.55 mW against 17.76 mW here, because the
specification's limits add 1.7 mW to each SRAM's Liberty power (6 mW an
SRAM at the workload). Its internal, switching and leakage figures add up
to 20.14 mW, which leaves that term out.

Not run
-------

Glitch power (the simulation has no delays), SAIF, power at other corners,
and the shift mode's power. The hold classes were not checked against
flat timing.

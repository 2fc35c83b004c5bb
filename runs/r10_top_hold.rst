r10: hold margin of the top
===========================

Run r08 signed the top off with +2.3 ps of hold at FF, and flat timing read
+1.5 ps, against +12.3 ps in the slice. This run finds the cause of the
thin margin, raises it, and records the top's new whole sign-off run and its
release run under the updated limits.

Cause
-----

``make report-hold-endpoints`` (``scripts/hold_endpoints.tcl``) lists the
twenty worst hold ends at FF, of the top alone with the slice's timing view
and of the flat design, each with a class taken from its ends. On the r08
layout both lists held only two classes:

.. list-table:: r08 layout, func mode at FF (shift mode gives the same list)
   :header-rows: 1

   * - Class
     - Ends among the worst 20 (top alone)
     - Slack
     - Example
   * - scan stitch
     - 7
     - +1.5 to +3.7 ps
     - ``u_tracker.g_entry[29].id[28]`` QN to ``g_entry[25].id[28]`` SI
   * - register port input
     - 13
     - +2.5 to +3.8 ps
     - ``csr_write`` to ``u_csr_front.cross_write`` D

Neither class had a clock fault. Both ends of a scan stitch lie in the band
on leaves of the same branch, and the register port's input registers sit
by their pins. The repair simply stopped at its aim: the top's hold repair
aimed 1 ps below zero, so that ends which already met hold got no buffer,
and an aim of 15 ps applied only at the slices' clock pins. 988 ends of the
top lay below 15 ps, 935 of them scan stitches. No end of the other classes
(export bus registers, reset stages, inputs from the slices) was among the
worst 20.

Fix
---

The top's repair now aims 15 ps above every hold limit after the tree, at
global route and on the extracted routes, as the slice's does, and the
extra allowance at the slices' clock pins is gone, since the common aim
covers it (``flow/eca_top/setup.tcl``). The top was rebuilt from its
placement with ``make final-eca_top``. The tree stage inserted 1,976 hold
buffers, global route 1,190 and the repair on extracted routes 1,415, and
the routed top has 21,480 cells against 18,220.

Results
-------

.. list-table:: top, before (r08) and after (r10)
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - sign-off hold at FF (func)
     - +2.3 ps
     - +16.7 ps
   * - sign-off setup at SS (func)
     - +93.5 ps
     - +37.9 ps
   * - cells
     - 18,220
     - 21,480
   * - cell area
     - 2,933.3 um\ :sup:`2`
     - 3,204.9 um\ :sup:`2`
   * - power at the workload, slices included
     - 358.3 mW (SRAMs at 10.4 mW)
     - 220.9 mW (SRAMs at 6.1 mW)
   * - static IR drop, worse of VDD and VSS
     - 2.19% (SRAMs at 10.4 mW)
     - 1.34% (SRAMs at 6.1 mW)

.. list-table:: flat timing, worst slack of each judged group, func mode
   :header-rows: 1

   * - Group
     - Hold at FF, r08
     - Hold at FF, r10
     - Setup at SS, r10
   * - registers
     - +1.5 ps
     - +12.8 ps
     - +154.2 ps
   * - top to top
     - +1.5 ps
     - +17.7 ps
     - +195.6 ps
   * - top to slice
     - +23.4 ps
     - +36.5 ps
     - +354.2 ps
   * - slice to top
     - +66.8 ps
     - +72.7 ps
     - +359.9 ps
   * - inside the slices
     - +12.8 ps
     - +12.8 ps
     - +154.2 ps

The shift mode gives the same hold figures, and the scan-mode reset path is
met with +48.9 ps at SS. The registers group's worst end is now inside the
slices, which this run does not change. After the fix the worst twenty
hold ends of the top alone lie between +17.7 and +19.7 ps, twelve scan
stitches and eight register port inputs. In the flat list two output ports
(``scan_out[32]`` and ``scan_out[33]``) read -2.3 and -1.0 ps. Flat timing
only reports ports, because the port budgets count from the mean clock
arrival at the registers, which in the flat design takes in the slices'
registers; the top's own sign-off meets the same outputs.

The setup margin fell by 56 ps. The worst setup path now runs from
``bk_ready[7]`` through its input buffer and five hold buffers into slice 7.
The slice's view asks 105 ps of setup at that pin and the port budget lets
the input arrive 625 ps after the mean clock arrival, while the hold check
of the same pin, with a minimum input delay of zero, asked for the buffers.
The path still meets with +37.9 ps.

Runs
----

- ``make final-eca_top`` from the placement (rebuild) at commit 8a28d03,
  then ``make check-flat-timing`` and ``make report-hold-endpoints``.
- ``signoff run signoff/eca_top.toml --record`` at commit 8a28d03: every
  check passed except ``levels``. The slice's GDS had been streamed again
  after the slice's last whole run, with a new timestamp in its header, so
  no run of the slice had judged it, and the top's power and drop left the
  slices out (5.39 mW, 0.53%). GDS files are now streamed without
  timestamps (commit efa7c8f onward), and the top's power was recorded
  again with ``--only power,ir`` once the slice had passed (220.9 mW,
  1.34%).
- ``signoff run signoff/eca_slice.toml --release`` at commit 50459ba:
  ``SIGNOFF PASS``, 29 checks passed, setup +158.4 ps at SS, hold +12.3 ps
  at FF, 26.94 mW with each SRAM at 4.44 mW of its own Liberty power plus
  the locked 1.7 mW (6.14 mW), drop 0.22%. The slice's layout is that of
  run r05.
- ``signoff run signoff/eca_top.toml --release`` at commit 68a6e38:
  ``SIGNOFF PASS``, 30 checks passed, figures as in the table above.
- ``signoff run signoff/eca_slice.toml --release`` again at commit 68a6e38,
  so that both levels pass at one commit: ``SIGNOFF PASS``, 29 checks
  passed, every figure as at 50459ba.

Both release runs printed the same checks and notes as an ordinary whole
run. Neither project has a ``[[fault]]``, the pending lists are empty, and
the DRC deck read the same sample of windows as in an ordinary run: 36 of
the slice's 126 and 257 of the top's 1,281, slices included, drawn by the
command's seed. The rest of each die was not read by DRC.

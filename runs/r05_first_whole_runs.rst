r05: both levels rebuilt, first whole sign-off of the top
========================================================

The slice and the top were rebuilt through make with the fixes that run r04
asked for, and each level then had a whole ``signoff run --record``: the
slice at commit 48247c7, the top at commit eb14bf8 (its flow is that of
commit 00d1ff7). Flat timing across both levels ran for the first time on this
build.

Slice
-----

The SRAM straps of the slice grid were 0.216 um wide on M5, which selects
the kit's wide via rule. Its M4 plate fills the SRAM's 0.096 um supply pin,
an even multiple of the 24 nm minimum width, and the top's DRC counted 4,492
M4.W.3 markers in that via cell in run r04. The slice's own DRC had read 36
of its 126 windows and missed them. At 0.12 um the grid uses the kit's
two-cut via with a 24 nm plate. The slice's hold margin went from 10 to
15 ps. The rebuild took 10 minutes and signed off.

::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS eca_slice: 27 passed

Top
---

Three changes went in before the run:

- The M8 and M9 straps were 1.6 um every 21.6 and 25 um, so each bump fed
  one strap of its net and the current spread sideways on M8. A grid-only
  estimate on run r04's placement (slices as 44.13 mW sinks on their pins,
  fed at the bump points) gave 6.5%, close to sign-off's 6.56%. With 1.8 um
  pairs every 6.48 um on M8 and 6.25 um on M9 it gave 1.3 to 1.4%, and with
  pairs at half that density 3.7%.
- Hold repair aims 15 ps higher at the slices' clock pins, since it read
  the inputs into the slices 8.5 ps better than sign-off did.
- Each scan mux of a reset register has its own enable inverter.

The first route of this build left two shorts among the export pins after
the repair on extracted wires, and a second call of 20 minutes did not
close them. That repair was the first to apply the 500 ps bound on the
reset bypass, so it rebuilt that path and moved 201 nets. With the bound
applied from the clock tree on, the repair on extracted wires moved no net.

Sign-off lines of the top:

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 21 unread inputs not listed: csr_wdata[16] ...
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 47 pins over; worst g_slice[0].u_slice/test_mode
          1.081 ns (at most 0.32)
    FAIL  slack, ir, drc, record
          fail pending/*: nothing fails under the pending row: remove the row
    PASS  lvs, routing, grid, power, clocks, sdc, mutants, coverage, ...
    SIGNOFF FAIL eca_top (not signed off): 24 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack, SS
     - +119 ps
     - +82.5 ps
   * - hold slack, FF
     - -10.1 ps
     - +1.6 ps
   * - IR drop, top
     - 6.56% (r03)
     - 2.19% (VSS), 1.87% (VDD)
   * - IR drop, slice
     - 0.19%
     - 0.30%
   * - DRC markers judged
     - 4,492 (M4.W.3)
     - 0 (257 of 1,281 windows)
   * - slew misses, SS
     - 13
     - 47 (``test_mode``)

The unread inputs are the register port's data bits that no register
writes, now listed with their reason. The slew misses lie on the
``test_mode`` net, which had no buffer at all: buffer_ports leaves out
inputs under case analysis, and repair_design passes over nets that are
constant in the flow's mode.

Flat timing
-----------

``make check-flat-timing`` on this build met every register path in both
modes at both corners, but the scan-mode reset from ``core_rst_n`` reached
a register of slice 7 47 ps after its 1.25 ns bound (shift, slow corner).
The top's reset stage of slice 7 had been placed 118 um west of the slice's
reset pin, and an AO22x1 drove that wire. The stages are now placed in the
first row above their pins.

Two runs of the check were needed to settle what it judges. Port budgets
count from the mean clock arrival at the registers, which in the flat
design takes in the slices' 52,600 registers, so a top output read -8 ps
of hold there (``scan_out[33]`` at FF) that the top's own run does not
show. Paths from clocked inputs and to outputs are now reported and not
judged, since each level's sign-off judges them against its budgets.

Not run on this build: the IR-drop sum check and the cell count (run with
the final build).

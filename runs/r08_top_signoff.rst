r08: the top signed off
=======================

Runs r06 to r08 rebuilt the top from its placement with the slice of run
r05, to clear what run r05 left: the unbuffered ``test_mode`` net and the
scan-mode reset into slice 7 that flat timing found late. Run r08 is the
build at commit ae990ef, and its whole ``signoff run --record`` passed.

Reset stages
------------

From run r06 on, each slice's reset stage (the synchronizer register, its
scan mux and the bypass gates) starts in the first row above that slice's
reset pin, fixed during global placement and legalized with the rest. The
scan-mode reset from ``core_rst_n`` then reaches the slices' registers
with 70 ps to spare at the slow corner, where run r05 missed by 47 ps.

Test ports
----------

``scan_en`` and ``test_mode`` are constants in the functional mode that the
flow times, so repair_design passes over their nets, and buffer_ports
leaves out inputs under case analysis. Sign-off holds those nets to the
slew limit in every mode:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst slew at SS
   * - r05
     - none
     - 1.081 ns at ``g_slice[0].u_slice/test_mode``
   * - r06
     - repair_design with the router's option for ports under case analysis
     - 1.151 ns at a reset stage's mode inverter
   * - r07
     - an input buffer on each port, repair_design with the case analysis
       lifted
     - 0.964 ns, since the timer still held the constants
   * - r08
     - the same, with the parasitics estimated again after lifting it
     - every pin within 0.32 ns

Sign-off lines
--------------

::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 2 (all): read_enable stuck at 1 at pin ren_in ...
          note: survivor 10 (all): test_mode stuck at 0 at pin A of
          g_slice_reset[3].u_reset.u_mode_inverter
    PASS  drc          3 of 3 items passed
          note: the deck ran on 257 of the die's 1281 windows
    SIGNOFF PASS eca_top: 29 passed

The whole list is in r08_top_signoff.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - setup slack, SS
     - +82.5 ps
     - +93.5 ps
   * - hold slack, FF
     - +1.6 ps
     - +2.3 ps
   * - IR drop, top
     - 2.19%
     - 2.19%
   * - slew misses
     - 47
     - 0
   * - cells of the top
     - not counted
     - 18,220
   * - SLVT share of the top
     - not counted
     - 3.21%

Flat timing and own checks
--------------------------

``make check-flat-timing`` on this build met every judged group in both
modes at both corners. The worst figures:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, SS
     - Hold, FF
   * - all registers
     - +154.2 ps
     - +1.5 ps
   * - top to slice
     - +376.4 ps
     - +23.4 ps
   * - slice to top
     - +364.1 ps
     - +66.8 ps
   * - inside the slices
     - +154.2 ps
     - +12.8 ps
   * - reset ports (shift mode)
     - +69.9 ps
     - no hold check

The own checks passed on the same layouts: SLVT share, channel width
(11.664 um), cell count (210,220), the top's scan shift and the IR-drop sum.
``make check-flat-timing-bad`` fails as it must at a 900 ps period.

The two surviving mutants change nothing that an output can show. The read
stage uses an SRAM's data only in the cycle after an enabled read, so a
read enable stuck at 1 only adds reads. In test mode the bypass gate passes
the reset pin, and the synchronizer's stage is cleared while that pin is
low, so the functional term that the stuck inverter leaves open never
differs from it.

Not rerun on this build: the slice (unchanged since run r05), and the scan
shift of the slice's chains, which ran on run r05's slice netlist.

Rebuild from a clean clone
--------------------------

``make signoff`` in a clean clone at commit 006bb9d, with an empty build
folder, rebuilt both levels from synthesis to GDS in about 12 minutes. The
final DEFs of both levels were byte for byte those of runs r05 and r08.
Both sign-off runs then passed (``SIGNOFF PASS eca_slice: 28 passed``,
``SIGNOFF PASS eca_top: 30 passed``, with the record compared), as did
every own check, flat timing and the flat timing check's bad input.

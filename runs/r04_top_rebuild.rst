r04: top rebuilt through make
=============================

``make final-eca_top`` at commit 3e9f094 rebuilt the top from synthesis to
GDS in 13 minutes, reusing the routed slice of run r02 (its stage keys were
unchanged). This is the first build of the top through make, and the first
with the 0.078 um cut pitch between M2 and M7 in the top grid.

The flow's own extraction gives setup +113 ps at SS and hold -1.6 ps at FF,
with no router violation and 18,478 cells. ``signoff run --only
slack,electrical`` on this build:

::

    OPEN  slack        hold/func/FF -0.010096 ns, cr_slot[15] to
                       g_slice[2].u_slice/cr_slot[1]; 46 of 11205 endpoints
    OPEN  electrical   slew/func/SS 13 pins over; worst
                       g_slice_reset[6].u_reset.stages$_DFF_PN0__scan_mux/B2
                       0.503 ns (at most 0.32)

Setup is +119 ps at SS. The hold misses are the same kind as in run r03:
inputs into the slices, which are clocked about 30 ps late against the
top's registers. The worst slew is now on the scan multiplexers in front of
the slices' reset registers, which hang on one inverter of ``scan_en``
spread over the whole band.

``signoff run --only drc`` on this build:

::

    OPEN  drc   rule/M4.W.3: 4492 of 'M4 vertical width may not be an even
                integer multiple of its minimum width'
          note: the deck ran on 257 of the die's 1281 windows

The 25,628 V6 spacing markers of run r03 are gone. The M4.W.3 markers lie in
the slice grid's via cell and are the next fix, in the slice's power grid.

Not run on this build: IR drop, LVS and a whole sign-off run.

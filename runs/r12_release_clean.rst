Run r12: release 1.0 from a clean clone
=======================================

What was run
------------

A fresh clone of the repository at commit 68b1c9b, with ``build`` linked to
an empty folder, ran

::

    make signoff SIGNOFF_FLAGS=--release

and then ``make handoff``. Commit 68b1c9b differs from c9b5863, where the
README's figures were first stated, only in the README and in the
``signoff`` target, which now passes ``SIGNOFF_FLAGS`` to the sign-off
command, so that one run gives the whole verdict of each level and judges
its release bars. No source, constraint or layout script changed.

``make signoff`` synthesized and laid out both levels of the base revision,
wrote the slice's views, applied the ECO patches to a copy of the sources,
ran the ECO stages on the base databases it had just built, synthesized the
ECO levels for equivalence, then ran the sign-off command on the four
configurations in order (slice, top, ECO slice, ECO top), each into its
default folder, and after them ``make checks CHECK_STAGE=final``,
``make checks-eco``, ``make check-flat-timing``,
``make check-flat-timing-eco``, ``make check-flat-timing-bad`` and
``make clock-levels-eca_top``. It ended with exit status 0 after 2 h 10 min
of wall time at 8 threads; the four sign-off runs took about 1 h 50 min of
it.

Results
-------

The lines of each sign-off run and of the own checks are in
r12_signoff.txt.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Cells
     - ECO cells added, removed, resized, moved
   * - ``eca_slice``
     - ``SIGNOFF PASS``, 29 passed, release bars
     - +158.4 ps
     - +12.3 ps
     - 24,000
     -
   * - ``eca_top``
     - ``SIGNOFF PASS``, 30 passed, release bars
     - +37.9 ps
     - +16.7 ps
     - 21,480
     -
   * - ``eca_slice_eco``
     - ``SIGNOFF PASS``, 30 passed, release bars
     - +139.4 ps
     - +11.3 ps
     - 24,011
     - 11, 0, 0, 0
   * - ``eca_top_eco``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +42.2 ps
     - +15.5 ps
     - 21,613
     - 133, 0, 0, 0

- Each report says ``release`` true and lists no check that was not run.
  ``record`` passed in all four, so the main figures lie within the
  command's 2% of runs/signoff.csv. ``levels`` passed at both tops, each
  reading the slice run of its own revision from the same clone.
  ``frozen`` passed at both ECO levels with the exceptions of their
  configurations (two changes of pins and two of the clock tree at the
  slice, the new port and flops; 13 of the clock tree at the top, its new
  flops).
- Power: 26.94 mW per slice in both revisions; 220.92 mW (base) and
  220.95 mW (ECO) for the top with its slices. IR drop 0.223% (slice) and
  1.338% (top).
- DRC read the same sample of windows as before: 36 of the slice's 126 and
  257 of the top's 1,281.
- Own checks, both revisions: SLVT share, starting utilization 45.86%,
  channels 11.664 um, IR-drop sum 1.561%, placed cells 213,480 (base) and
  213,701 (ECO), no unknown control output after reset, and the scan shift
  of every chain passed. Flat timing passed in both modes at both corners
  for both revisions (base: setup +154.2 ps, hold +12.8 ps; ECO top-to-top
  setup +145.1 ps), and its bad input (a period of 900 ps) failed as it
  must.
- ``make handoff`` built every view of both revisions and passed its
  checks, the top's pin order among them (2,876 pins).
- ``.ci/run``, in a second fresh clone at the same commit with an empty
  build folder and an empty ``HOME``: 15 passed, 0 failed, in 6 min 49 s.

Byte for byte
-------------

Every layout of the clean clone equals the one that the README's figures
come from (SHA-256 compared): the final DEF, GDS and netlist of all four
levels, the slice's abstract and its fast model. Every hand-off file of
both revisions, 80 in all, also came out byte for byte; the only files of
the earlier build that the clean one lacks are the inputs that ``make
handoff-bad`` writes.

What was not run
----------------

- The DRC deck reads only the sample of windows that the sign-off command
  draws, as in every run before.

Run r17: release 1.2 from a clean clone
=======================================

What was run
------------

A fresh clone of the repository at commit 73d4f17, made beside the folder
that holds the locked files so that the sign-off command compares them,
with ``build`` linked to an empty folder on a freshly installed machine,
ran

::

    make signoff SIGNOFF_FLAGS=--release

and then ``make handoff``. Commit 73d4f17 holds the layouts and scripts of
run r16 (commit 6cb151f); the commits between them change documents, the
records of run r16 and the respin's floorplan check, which ``make signoff``
now runs.

``make signoff`` built both levels of the base revision, the ECO stages on
them, the spare stages on the ECO revision's final layouts, ECO 3 on the
spare top and the respin top from the metal revision's sources, and
synthesized the ECO and metal levels for equivalence. It then ran the
sign-off command on the eight configurations in order (slice, top, ECO
slice, ECO top, spare slice, spare top, metal top, respin top), each into
its default folder, and after them the own checks of every revision
(``make checks CHECK_STAGE=final``, ``checks-eco``, ``checks-spare``,
``checks-metal``, ``checks-respin``), the bad inputs of the spare,
hold-repair and floorplan checks, flat timing of every revision with its
bad input, and ``make clock-levels-eca_top``. It ended with exit status 0
after 1 h 54 min (6,830 s) of wall time at 8 threads: 15 min of builds,
1 h 34 min of sign-off runs (the respin top's 14 min) and 5 min of own
checks and flat timing. ``make handoff`` then took 3 min.

Results
-------

The lines of each sign-off run, of the own checks and of the hand-off are
in r17_signoff.txt.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Cells
   * - ``eca_slice``
     - ``SIGNOFF PASS``, 29 passed, release bars
     - +158.4 ps
     - +12.3 ps
     - 24,000
   * - ``eca_top``
     - ``SIGNOFF PASS``, 30 passed, release bars
     - +37.9 ps
     - +16.7 ps
     - 21,480
   * - ``eca_slice_eco``
     - ``SIGNOFF PASS``, 30 passed, release bars
     - +139.4 ps
     - +11.3 ps
     - 24,011
   * - ``eca_top_eco``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +42.2 ps
     - +15.5 ps
     - 21,613
   * - ``eca_slice_spare``
     - ``SIGNOFF PASS``, 30 passed, release bars
     - +139.4 ps
     - +10.5 ps
     - 24,239 (228 spare)
   * - ``eca_top_spare``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +42.5 ps
     - +15.5 ps
     - 21,955 (342 spare)
   * - ``eca_top_metal``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +40.9 ps
     - +15.3 ps
     - 21,955 (15 spares used)
   * - ``eca_top_respin``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +113.1 ps
     - +6.1 ps
     - 17,752 (342 spare)

- Each report says ``release`` true. ``lock`` passed in all eight runs,
  comparing the clone's locked files with the lock (3 items at the two base
  levels, 2 at the others). ``record`` passed in all eight, and every
  figure that the runs printed equals its row in runs/signoff.csv, the
  respin's those of run r16. ``levels`` passed at the five tops, each
  reading the slice run of its own revision from the same clone (the metal
  and respin tops' being the spare slice's). ``frozen`` passed at the ECO,
  spare, metal and respin levels. ``goals`` passed at the respin top
  (10 of 10).
- Own checks, all five revisions: SLVT share, starting utilization,
  channels of 11.664 um, IR-drop sum 1.561%, placed cells 213,480 (base),
  213,701 (ECO, spare and metal) and 209,498 (respin), spare cells apart,
  no unknown control output after reset, and the scan shift of every chain
  (the respin's chains 32 to 34 at 2,106, 2,106 and 63 flops). The spare
  check passed at both spare levels, the metal top and the respin top.
  The respin's hold-repair report gave 272 cells by the same classes as
  run r16 (reset 1, scan stitch 45, into a slice 65, register port input
  25, other 136), and its floorplan check held the eight slice placements
  and both supply nets to the metal layout's.
- Bad inputs, each failing as it must: a spare moved over an SRAM, the
  respin's hold-repair check on the metal top (4,623 cells), slice 3 moved
  in the respin's floorplan, and flat timing at a period of 900 ps.
- Flat timing passed in both modes at both corners for every revision; the
  respin's with setup +124.6 ps at SS and hold +7.3 ps at FF, as in run
  r16.
- ``make handoff`` built the views of all five revisions, 23 a revision,
  and passed its checks, the top's pin order (2,876 pins) in each.
- ``.ci/run``, in a second fresh clone at the same commit with an empty
  ``HOME``: 17 passed, 0 failed, exit status 0, in 5 min.

Byte for byte
-------------

The working tree, at the same commit with its own empty build folder on
the same machine, then built the same layouts with the prerequisites of
``make signoff`` and ran ``make handoff`` (14 min and 3 min). Of the 305
final and intermediate layouts, netlists, SPEF files, views, constraints,
pin lists and manifests that both builds hold (SHA-256 compared), 295 are
equal byte for byte, every DEF, GDS, netlist, Liberty view and LEF of the
five revisions among them. The other ten are the respin's six SPEF files
from its own extraction (after routing, after the two hold stages, and the
final one under three names), the three hand-off SPEF files of the
respin, which copy the final one, and the respin's hand-off manifest,
which lists them. Each differs only in its ``*DATE`` line, which the
extraction fills with the time of day.

Commit 330165f then made the hand-off write its SPEF files with an empty
date line, as the router writes the other revisions'. ``make handoff``
was run again at that commit in both the working tree and the clone
(4 min each), and the manifests of all five revisions (names, sizes and
SHA-256 of all 115 files) were equal between the two builds. The base,
ECO, spare and metal manifests were also equal to those of the first
hand-off at commit 73d4f17; in the respin's, only the three SPEF files
changed, by their date line. The respin's own SPEF files in the build
folder keep their date, which the README lists as open. ``make signoff``
runs no part of the hand-off, so the sign-off results above stand at
commit 330165f too.

What was not run
----------------

- The DRC deck reads only the sample of windows that the sign-off command
  draws, as in every run before.
- Equivalence of the respin's final netlist with the metal revision's RTL
  (run r16) is not part of ``make signoff`` and was not run again; the
  sign-off command's own ``equiv`` and ``rtl`` checks passed in the respin
  top's run.
- The layouts of releases 1.0 and 1.1 were not compared byte for byte with
  runs r12 and r14, whose builds were on other machines; every sign-off
  figure is equal to theirs.

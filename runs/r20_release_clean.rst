Run r20: release 1.3 from a clean clone
=======================================

What was run
------------

A fresh clone of the repository at commit 131e342, made beside the folder
that holds the locked files so that the sign-off command compares them,
with ``build`` linked to an empty folder, ran

::

    make signoff SIGNOFF_FLAGS=--release

and then ``make handoff``. Commit 131e342 holds the layouts and scripts of
run r19 (commit 6e62d46); the commits between them record run r19 and the
sign-off figures, draw the recovery's pictures and list its open targets.

``make signoff`` built all six revisions, the recovery slice and top
included, and then ran the sign-off command on the ten configurations in
order (slice, top, ECO slice, ECO top, spare slice, spare top, metal top,
respin top, recovery slice, recovery top), each into its default folder,
then the own checks of every revision, equivalence of the recovery's final
netlists, the bad inputs, flat timing of every revision and the flat clock
report.
It ended with exit status 2 after 2 h 36 min (9,353 s) of wall time at 8
threads: 27 min of builds, 2 h 2 min of sign-off runs (the recovery top's
13 min) and 7 min of own checks, equivalence and flat timing. The exit
status comes from the three own checks of the recovery that are listed as
open; every other part passed. ``make handoff`` then built the views of
the six revisions.

Results
-------

The lines of each sign-off run, of the own checks and of the bad inputs
are in r20_signoff.txt.

- ``SIGNOFF PASS`` with the release bars on all ten configurations, with
  the locked files compared in each: ``eca_slice`` 29 checks,
  ``eca_top`` 30, ``eca_slice_eco`` 30, ``eca_top_eco`` 31,
  ``eca_slice_spare`` 30, ``eca_top_spare`` 31, ``eca_top_metal`` 31,
  ``eca_top_respin`` 31, ``eca_slice_recovery`` 30 and
  ``eca_top_recovery`` 31. The record check compared every printed figure
  with its row in runs/signoff.csv and found them equal, so the recovery's
  figures are those of run r19: setup +158.2 ps (slice) and +118.1 ps
  (top) at SS, hold +6.7 and +6.8 ps at FF, and 26.81 mW in the slice.
- The recovery's layouts came out byte for byte as those of run r19
  (slice and top DEF, netlist and GDS compared by SHA-256).
- Every own check of the first five revisions passed, as in run r17. Of
  the recovery's, all passed but the three listed as open: the placed
  cell count (192,558, 13.7% below), the top's 226 hold-repair cells and
  the grant loop's +106.5 ps. The skew between the levels read 7.9 ps at
  SS and 9.5 ps at FF, and the slice held 377 hold-repair cells.
- Equivalence proved both recovery netlists equal to their RTL, flat
  timing passed in both modes at both corners for all six revisions, and
  every bad input failed as it must.
- ``make handoff`` built 23 views for each of the six revisions in
  4 min 25 s, and every check of the views passed, the top's pin order
  among them.
- ``.ci/run`` in a fresh clone at the same commit, with an empty HOME,
  passed 17 of 17 checks in 6 min 23 s.

Not run
-------

The DRC deck read the sign-off command's sample of windows, as in every
release run. A second build in the working tree was compared with the clean
build only for the recovery's layouts.

Run r22: release 1.3 from a clean clone after run r21
=====================================================

What was run
------------

A fresh clone of the repository at commit 38b5069, made beside the folder
that holds the locked files so that the sign-off command compares them,
with ``build`` linked to an empty folder on a newly set-up machine, ran

::

    make signoff SIGNOFF_FLAGS=--release

and then ``make handoff``. Commit 38b5069 holds the layouts and scripts of
run r21 (commit dafd2bd) and its recorded sign-off figures (commit 26f6b99).

Results
-------

The lines of each sign-off run, of the own checks, of the bad inputs and of
the hand-off are in r22_signoff.txt.

- ``make signoff`` ended with exit status 2 after 2 h 24 min (8,665 s) of
  wall time at 8 threads.
- ``SIGNOFF PASS`` with the release bars on all ten configurations, with the
  locked files compared in each: ``eca_slice`` 29 checks, ``eca_top`` 30,
  ``eca_slice_eco`` 30, ``eca_top_eco`` 31, ``eca_slice_spare`` 30,
  ``eca_top_spare`` 31, ``eca_top_metal`` 31, ``eca_top_respin`` 31,
  ``eca_slice_recovery`` 30 and ``eca_top_recovery`` 31. The record check
  compared the printed figures with runs/signoff.csv, so the recovery's
  figures are those of runs r19 (slice) and r21 (top).
- Every own check and flat timing of the six revisions passed but one: the
  placed cell count, 192,525 (8 x 21,960 + 16,845), 13.7% below the
  specification's about 223,000, which is the listed open target and the
  cause of exit status 2. The top's hold-repair count and the grant loop,
  which failed in run r20, passed. Every bad input failed as it must.
- ``make handoff`` built 23 views for each of the six revisions in 3 min
  41 s with exit status 0; 126 checks of the views passed and none failed,
  the top's pin order among them.

Repeatability: an open point
----------------------------

A second build of the recovery layouts in the working tree at the same
commit (``make recovery-layout recovery-slice``, 14 min, run while the
clean clone's sign-off ran) gave the recovery slice's final DEF, netlist
and GDS byte for byte as the clean clone's. The recovery top's did not:
the two differ from the floorplan on, because the metal top's synthesized
netlist, which the recovery top is built from, differs between the two
builds (89 cells more in the working tree's). In the working tree only the
recovery's targets were built, so its metal top was synthesized without
the clean clone's preceding stages; the cause is not yet found and the
working tree's top was not signed off. The signed-off figures are those of
the clean clone, which agree with run r21's record.

Not run
-------

The DRC deck read the sign-off command's sample of windows, as in every
release run. CI was not run again at commit 38b5069 on this machine; it
passed 17 of 17 there in the previous session's run.

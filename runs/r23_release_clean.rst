Run r23: the recovery top repeats; release 1.3 from a clean clone again
=======================================================================

Cause of run r22's open point
-----------------------------

Run r22 found that a build of the recovery targets alone (``make
recovery-layout recovery-slice``) gave a recovery top other than the clean
clone's, because the metal top's synthesized netlist differed. The cause is
the synthesis rule of the three tops: it passed the slice's slow timing view
to synthesis only if that file was already there when the rule ran, and kept
the slice a black box otherwise. In ``make signoff`` the spare slice's views
are built before the metal top is synthesized, so the netlist read them; in
a build of the recovery targets alone the metal top is synthesized first,
while the spare slice has no views yet.

Seen on this machine, at commit 5b725e9 with an empty build folder, ``make
synth-eca_top_metal`` took the black-box path and wrote a netlist of 10,696
cells (sha256 ``e55a8413...``), the working tree's netlist of run r22; the
full build's netlist has 10,607 cells (``6a06dd03...``), 89 fewer.

Fix
---

Commit 34bd372 makes each top's slice slow view a prerequisite of its
synthesis key and always passes it (the base top the base slice's, the ECO
top the ECO slice's, the metal top the spare slice's). A build of any target
now builds the slice's views first, and the netlist no longer depends on
which targets were built before it. In a full build the order was already
this one, so a full build is not changed by the fix: the metal top's
netlist below is the one that run r22 built, and the record check found
every figure of the ten configurations repeated. The base and ECO tops'
netlists were not compared byte for byte with run r22's, whose build is
gone with its machine.

What was run
------------

On a newly set-up machine, at commit 34bd372, two fresh clones made beside
the folder that holds the locked files, each with an empty build folder:

- the first ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
  handoff``;
- the second, side by side with it, ran ``make recovery-layout
  recovery-slice`` alone, which now built the base, ECO and spare slices
  first and then the metal top's synthesis with the spare slice's view
  (9 min 14 s).

CI (``.ci/run`` with an empty ``HOME``) ran in a third clone at the same
commit.

Results
-------

The lines of each sign-off run, of the own checks, of the bad inputs and of
the hand-off are in r23_signoff.txt, written by ``scripts/run_excerpt.sh``
from the two logs.

- The second clone's metal top netlist, its synthesis key, and the final
  DEF, netlist and GDS of the recovery top and of the recovery slice have
  the same sha256 as the first clone's: the recovery top now repeats byte
  for byte when its targets are built alone. The netlist is the full
  build's of run r22 (``6a06dd03...``).
- ``make signoff`` ended with exit status 2 after 2 h 31 min (9,035 s) of
  wall time at 8 threads.
- ``SIGNOFF PASS`` with the release bars on all ten configurations, with
  the locked files compared in each, and the record check passing in each
  against runs/signoff.csv, so every recorded figure repeated.
- The own checks, the bad inputs and flat timing of the six revisions gave
  the same lines as run r22, times aside: everything passed but the
  placed cell count of the recovery, 192,525 (8 x 21,960 + 16,845), 13.7%
  below the specification's about 223,000, which is the listed open target
  and the cause of exit status 2. Every bad input failed as it must.
- ``make handoff`` built 23 views for each of the six revisions in 4 min
  1 s with exit status 0; 126 checks of the views passed and none failed,
  the top's pin order among them.
- CI: 17 checks passed, none failed, in 311 s.

Not run
-------

The DRC deck read the sign-off command's sample of windows, as in every
release run. The base and ECO tops were not rebuilt alone; their synthesis
rule changed in the same way, and the full build gave the same figures as
before.

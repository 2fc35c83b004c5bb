Run r25: the six revisions with the reset mend, from a clean clone
==================================================================

Purpose
-------

Sign off every level of the six revisions again after the reset mend (run
r24), from a clean clone with an empty build folder, with the release bars,
flat timing, the own checks and the timed reset simulation, and build the
hand-off views from the same layouts.

First attempt
-------------

A first release run in a clean clone at commit f224a17 gave ``SIGNOFF
PASS`` for ``eca_slice`` and failed ``eca_top`` on the record check alone:
``excepted_endpoints: 904, recorded as 912``: the mend rewires the reset
paths, and eight endpoints fewer fall under the exceptions. The run was
stopped there; its
machine and its logs are gone. ``signoff run CONFIG --only exceptions
--record`` then renewed the count of each top configuration, each with its
exceptions check passing: 904 for the base top, 952 for the ECO and spare
tops, 958 for the metal, respin and recovery tops, eight fewer in each
(commit e905e3e). No other figure was recorded again.

What was run
------------

On a newly set-up machine, with an empty build folder:

- the working folder rebuilt every layout of the six revisions with
  ``make -j4`` in 29 min, and ran the five record runs above on it;
- a clean clone at commit e905e3e, beside the folder that holds the locked
  files, with its own empty build folder, ran ``make signoff
  SIGNOFF_FLAGS=--release`` and then ``make handoff``;
- CI (``.ci/run`` with an empty ``HOME``) ran in another clone at commit
  e905e3e;
- after the fix below, the same clean clone, pulled to commit 65b776f, ran
  ``make equiv-recovery`` again on its build.

The lines of each sign-off run (checks, figures and verdict), of the own
checks, of the timed reset simulation, of the bad inputs and of the
hand-off are in r25_signoff.txt, written by ``scripts/run_excerpt.sh`` from
the two logs.

Results
-------

- ``make signoff`` ended with exit status 2 after 2 h 34 min (9,258 s) of
  wall time at 8 threads.
- ``SIGNOFF PASS`` with the release bars on all ten configurations, with
  the locked files compared in each and the record check passing in each
  against runs/signoff.csv. The surviving mutants are the listed ones:
  slice 98, top 2 and top 10.
- The 40 final databases, netlists, DEF and GDS files of the ten levels are
  byte for byte those of the working folder's build.
- The timed reset simulation passed all 50 phases on each of the six
  revisions, and failed all 50 on the unmended base top, as it must.
- Flat timing passed in both modes at both corners on each revision; every
  other bad input failed as it must.
- Two own checks failed. The placed cell count of the recovery, 192,525
  (8 x 21,960 + 16,845), 13.7% below the specification's about 223,000, is
  the listed open target. The proof of the recovery top's final netlist
  against its RTL was not proved: the project's rule compared it with the
  metal RTL of the frozen sources, without the reset mend, and the checker
  found the reset difference (first at slice 0's reset pin, with 2,544
  points that differ, ``csr_ack`` among them). Commit 65b776f proves it against the metal RTL with the
  mend, which the recovery's layout carries since its reset stage; in the
  same clone both of ``make equiv-recovery``'s proofs then passed. The
  failed proof is also the check's failure on a bad input.
- ``make handoff`` built 23 views for each of the six revisions in 3 min
  22 s with exit status 0; 126 checks of the views passed and none failed,
  the top's pin order among them.
- CI: 18 checks passed, none failed, in 371 s.

Figures that moved
------------------

Sign-off's figures of the tops, against those recorded before the mend
(runs/signoff.csv keeps the recorded ones, which the record check compared
within its tolerance):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Synthesized cells
   * - base
     - +37.9 to +40.4
     - +16.7, unchanged
     - 10,758 to 10,892
   * - ECO
     - +42.2 to +41.2
     - +15.5 to +15.4
     - 10,811 to 10,913
   * - spare
     - +42.5 to +41.8
     - +15.5 to +15.4
     - 10,811 to 10,913
   * - metal
     - +40.9 to +41.0
     - +15.3 to +15.4
     - 10,607 to 10,579
   * - respin
     - +113.1 to +113.8 (+282.2 in shift)
     - +6.1 to +5.9 (+17.2 at SS)
     - 10,607 to 10,579
   * - recovery
     - +177.4 to +177.6 (+308.2 in shift)
     - +6.6, unchanged
     - 10,607 to 10,579

The synthesized count is that of the netlist that sign-off reads as the
top's RTL synthesis, which is now the mended RTL's; the layouts keep their
cells. The timed endpoints of each top fell by 4. The slices' figures did
not move beyond rounding.

Flat timing's worst setup at SS in the functional mode, against the figures
in the README before this run: base +154.2 ps (unchanged), ECO +138.3 ps
(+145.1), spare +136.4 ps (+143.7), metal +115.4 ps (+110.5), respin
+124.6 ps and recovery +232.9 ps (both unchanged); hold at FF +12.8 ps in
the first four, +7.3 ps in the respin and +6.7 ps in the recovery, all
unchanged. The ECO, spare and metal tops are built by their stages on the
mended base top, so their routers start from other wires; the moves were
not traced path by path. The grant loop of the recovery stays at +266.1 ps,
and the skew between its levels is 8.1 ps at SS and 9.6 ps at FF.

Not run
-------

The DRC deck read the sign-off command's sample of windows, as in every
release run. The record of figures other than the excepted endpoints was
not renewed, since ``--record`` does not combine with the release bars; the
figures above are this run's.

Run r14: release 1.1 from a clean clone
=======================================

What was run
------------

A fresh clone of the repository at commit c234756, with ``build`` linked to
an empty folder, ran

::

    make signoff SIGNOFF_FLAGS=--release

and then ``make handoff``. Commit c234756 is the one whose layouts and
sign-off runs give the figures of run r13. The commits after it change
documents and add the metal top's equivalence rule (tools/), which
``make signoff`` does not run.

``make signoff`` built both levels of the base revision, the ECO stages on
them, the spare stages on the ECO revision's final layouts and ECO 3 on the
spare top, synthesized the ECO and metal levels for equivalence, then ran
the sign-off command on the seven configurations in order (slice, top, ECO
slice, ECO top, spare slice, spare top, metal top), each into its default
folder, and after them the own checks of every revision
(``make checks CHECK_STAGE=final``, ``checks-eco``, ``checks-spare``,
``checks-metal``), ``make check-spares-bad``, flat timing of every revision
with its bad input, and ``make clock-levels-eca_top``. It ended with exit
status 0 after 2 h 15 min of wall time at 8 threads: about 13 min of
builds, 2 h of sign-off runs and 2 min of own checks.

Results
-------

The lines of each sign-off run and of the own checks are in
r14_signoff.txt.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Cells
     - Cells added, removed, resized, moved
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
   * - ``eca_slice_spare``
     - ``SIGNOFF PASS``, 30 passed, release bars
     - +139.4 ps
     - +10.5 ps
     - 24,239 (228 spare)
     - 228, 0, 0, 0
   * - ``eca_top_spare``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +42.5 ps
     - +15.5 ps
     - 21,955 (342 spare)
     - 342, 0, 0, 0
   * - ``eca_top_metal``
     - ``SIGNOFF PASS``, 31 passed, release bars
     - +40.9 ps
     - +15.3 ps
     - 21,955 (15 spares used)
     - 0, 0, 0, 0

- Each report says ``release`` true and lists no check that was not run.
  ``record`` passed in all seven, so the main figures lie within the
  command's 2% of runs/signoff.csv. ``levels`` passed at the four tops,
  each reading the slice run of its own revision from the same clone (the
  metal top's being the spare slice's). ``frozen`` passed at the ECO, spare
  and metal levels, the metal top's with ``base_layers`` kept and its one
  clock tree exception, and with 594 nets rerouted.
- Power: 26.94 mW per slice in every revision; 220.92 mW (base) and
  220.95 mW (ECO, spare and metal) for the top with its slices. IR drop
  0.223% (slice) and 1.338% (top).
- DRC read the same sample of windows as before: 36 of the slice's 126 and
  257 of the top's 1,281.
- Own checks, all four revisions: SLVT share, starting utilization 45.86%,
  channels 11.664 um, IR-drop sum 1.561%, placed cells 213,480 (base) and
  213,701 (ECO, spare and metal, spare cells apart), no unknown control
  output after reset, and the scan shift of every chain passed (chain 32 at
  2,109 flops in the ECO and spare revisions and 2,110 in the metal one).
  The spare check passed at both spare levels and the metal top (15 spares
  used, every logic cell within 28.7 um of a spare in the slice and 27.6 um
  in the band), and its bad input, a spare moved over an SRAM, failed as it
  must. Flat timing passed in both modes at both corners for every revision,
  and its bad input (a period of 900 ps) failed as it must.
- ``make handoff`` built the views of all four revisions, 23 a revision,
  and passed its checks, the top's pin order among them (2,876 pins).
- ``.ci/run``, in a second fresh clone at the same commit with an empty
  ``HOME``: 17 passed, 0 failed, in about 8 min.

Byte for byte
-------------

Every final layout of the clean clone equals the one built in the working
tree that gave run r13 (SHA-256 compared): the final DEF, GDS and netlist
of the base, ECO, spare and metal levels, the spare slice's abstract and
fast model, and the metal top's reference netlist. The hand-off sets of the
spare and metal revisions have the same manifests (names, sizes and
SHA-256 of all 46 files) in both builds.

What was not run
----------------

- The DRC deck reads only the sample of windows that the sign-off command
  draws, as in every run before.
- The base and ECO layouts of release 1.0 were not compared byte for byte
  with run r12's, whose build was on another machine; their sign-off
  figures are equal to run r12's.

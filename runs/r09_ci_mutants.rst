r09: coverage and mutants of both levels in CI
==============================================

CI and the mutant survivors
---------------------------

``scripts/ci.sh`` now starts the function checks of both levels
(``--only lock,design,bench,coverage,mutants``) in the background beside the
flow steps, with ``--out build/ci/slice-function`` and
``--out build/ci/top-function``. The slice's bench no longer runs on its own
in the foreground. Each background run writes its exit status and its own
time when it ends. CI waits for both, and each gets its own ``pass`` or
``FAIL`` line in the count.

Runs, all at commit 6788244. Another sign-off run was loading the machine
(load average 17 to 36 on 15 cores), so all times are high:

- ``signoff run signoff/eca_slice.toml --only lock,design,bench,coverage,mutants
  --out build/h-ci/slice-function``: 426 s, ``SIGNOFF PARTIAL``, every
  judged check passed.
- ``signoff run signoff/eca_top.toml --only lock,design,bench,coverage,mutants
  --out build/h-ci/top-function``, run at the same time: 724 s, likewise.
- ``make ci`` in a worktree of that commit with the new ``scripts/ci.sh``,
  its ``build`` linked to ``/var/cache/usakos-eca/build-ci``, and an empty
  ``HOME``: 646 s (about 11 minutes) in total, ``13 passed, 0 failed``.
  The function runs wrote to ``build-ci/ci/slice-function`` and
  ``build-ci/ci/top-function``. The worktree had no locked files to compare
  with, so ``lock`` was N/A in both of them.

.. list-table:: make ci, step times (the last two ran in the background)
   :header-rows: 1

   * - Step
     - Time
   * - tools
     - 0 s
   * - slice-place
     - 50 s
   * - slice-equivalence
     - 24 s
   * - slice-floorplan
     - 5 s
   * - floorplan-check-rejects
     - 4 s
   * - slice-early
     - 277 s
   * - slice-views
     - 148 s
   * - top-synthesis
     - 6 s
   * - top-early
     - 83 s
   * - own-checks
     - 24 s
   * - own-checks-reject
     - 25 s
   * - slice-function
     - 382 s (mutants 379 s)
   * - top-function
     - 617 s (mutants 614 s)

Mutant counts were the same in every run. The slice caught 30 of 30 mutants
in the whole draw. In control logic it caught 19 of 20; number 109 was
proved equivalent and number 98 survived. The top caught 28 of 30 in the
whole draw, with numbers 2 and 10 surviving, and 20 of 20 in control logic.
All three survivors are equivalent at the ports, so no test was added and
``tb/eca_tb.sv`` is unchanged. The top's two are the survivors of run r08,
and its argument holds.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Place and change
     - Why no test kills it
   * - slice, 98 (control)
     - ``eca_slot_lists.sv:232``, slot 26: the condition
       ``readout_pop && readout_head == 26`` of ``state <= STATE_READING``
       stuck at 0
     - A slot's state is read only as ``slot_sent`` (state is SENT), and
       every branch sets a constant. WRITTEN and READING therefore give the
       same output and the same next state for any input. With the condition
       stuck, a pop of slot 26 falls through to the SENT and FREE branches,
       and neither can fire at that edge. The popped slot is WRITTEN, so a
       credit for it is dropped: ``eca_credit`` accepts only a sent slot.
       ``taken_valid`` for slot 26 needs a beat of that slot to be shown and
       taken, which comes at least two edges after its pop. A slot is popped
       once for each landing (a hold reads it again without a pop). It lands
       again only after a credit, which needs the take. So the mutant stays
       WRITTEN where the design is READING, until the take moves both to
       SENT. The proof (8 frames) found no difference, but it did not finish.
   * - top, 2 (all)
     - ``eca_slot_ram.sv:15``, ``g_slice[6]``: ``read_enable`` stuck at 1
       at ``ren_in`` of ``g_ram[3]``'s macro
     - ``rdata_out`` reaches only ``read_beat``. The output register loads
       that only with ``read_valid`` and no ``skid_valid``, and the skid
       register only with ``read_valid``. ``read_valid`` is the registered
       ``read_enable`` of the edge before, at which both designs read the
       same address of the same contents, because writes are untouched. The
       added reads are never used.
   * - top, 10 (all)
     - ``eca_reset_sync.sv:25``: ``test_mode`` stuck at 0 at pin A of
       ``g_slice_reset[3].u_reset.u_mode_inverter``
     - With ``test_mode`` at 0 nothing changes. With ``test_mode`` at 1 the
       design gives ``rst_in_n`` and the mutant ``rst_in_n | stages[0]``.
       The stage is cleared asynchronously while ``rst_in_n`` is low, so it
       can be 1 only while ``rst_in_n`` is 1, and both outputs are equal.

Two checks outside the project, in scratch files under ``/tmp``, supported
these arguments:

- A lockstep simulation ran the slice beside the mutants 98 and 2, with
  unconstrained random inputs at the slice's ports. These included core
  resets and credits for slots that were being read, on show, next to pop,
  duplicated or random. Over eight seeds of 500,000 cycles each (about
  1,800 pops of slot 26 per seed) no output differed in any cycle. Mutants
  that do change the function, built the same way, differed in the
  first seed.
- SymbiYosys proved the mutant of number 10 equal to ``eca_reset_sync``
  for ``STAGES`` of 1 and 2. Both outputs were built on the same stages,
  with any start state, and the proof ran both with and without
  ``multiclock`` (clock and asynchronous reset as free waveforms).

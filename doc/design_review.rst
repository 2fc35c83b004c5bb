Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the requirements and the
plan alone. Each finding below was shown with a concrete failing case. The
fix is in the plan and in the interface specification, and the last column
names the testbench run (``+test=NAME``), assertion or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A handshake that meant a grant lets a wave issue into a slice with no
       free slot, whose first beat then pops an empty free list.
     - high
     - The handshake only queues. A registered ``res_grant`` answers every
       reservation in order, and waves issue only on it.
     - ``grant``: a reservation held ungranted for many cycles at zero
       free slots while the queue takes the next one.
   * - DR-2
     - A read-out that selects slots by tag sends a reused tag's slot ahead
       of older primitives while a backend stalls.
     - high
     - Each slice keeps a list per tag and moves it onto its read-out list
       at the release.
     - ``stall``: one backend stalled across more than 64 releases,
       every beat's order checked against the model.
   * - DR-3
     - A slot that is still written is selected again before it is sent,
       and other slots are lost.
     - medium
     - The read-out pops slots from its list, and a slot has a reading
       state.
     - ``workload``: scoreboard fails on a repeated or missing slot, and
       the drain rate figure.
   * - DR-4
     - Adding the grant reserve to the single slot-count operand takes two
       extra slots at every grant and hangs the tracker, and counts of
       ``SLOTS`` and ``SLOTS`` - 1 wait for ever.
     - high
     - Compare and decrement operands are registered separately. The
       reserve changes the compare operand alone, and counts above
       ``SLOTS`` - 2 become protocol errors under it.
     - Base: ``workload`` and ``random`` check that every free count
       returns to ``SLOTS`` when idle. Revision tests for counts
       ``SLOTS`` - 2 to ``SLOTS`` come with that change.
   * - DR-5
     - An export outside its reservation pops a slot that the top never
       counted, and a later full grant pops an empty free list.
     - high
     - Each slice counts its granted, unlanded slots per tag and drops a
       beat that finds none. The free list is never popped empty.
     - ``errors``: extra beat, beat to an untargeted slice and beat before
       its grant, checked in ``ERROR`` with no other slot changed;
       ``core_reset``: stale beats after a core reset.
   * - DR-6
     - After a core reset alone the upstream continues its sequence, which
       no longer matches, so every reservation is refused.
     - high
     - The first reservation after a core reset sets the expected
       sequence.
     - ``core_reset``: reset in mid-traffic, a reservation at the first
       edge of ``res_ready``, then normal traffic.
   * - DR-7
     - A reset of one side of the register port changes address or data
       while the other side samples them.
     - medium
     - The holding registers have no reset, and a cut-off access is
       completed or not performed.
     - ``reg_reset`` and ``core_reset``: each reset during a write and
       during a read, then the contents and an access in the first cycle
       after the reset.
   * - DR-8
     - The top's share of the IR-drop target is too small for 32 SRAMs at
       6 mW on a mesh fed from 50 um bumps.
     - high
     - 0.5% in a slice and 2.5% at the top, the mesh fed at every bump of
       the chip's pattern, the top checked with the SRAM power.
     - The top's ``ir`` check and the project's sum of both levels against
       3% (``check-ir-sum``). Run r03: the top dropped 6.56%. With M8 and M9
       filled, run r05 gives 2.19% at the top and 0.30% in the slice.
   * - DR-9
     - 64 um slices at 3:1 leave an 18.7 um band, in which the 290-bit
       export run takes 43% of the M4 and M6 tracks.
     - medium
     - The slice width is derived from the outline so that the band is
       about 25 um, and the band's track budget is recorded.
     - The floorplan derivation in the plan, the top's global route
       congestion report (run r03: band 31.6% on M4, 27.8% on M6) and the
       channel-width check.
   * - DR-10
     - The cell count leaves out hold and tree buffers, so a ``SLOTS`` set
       from synthesis overshoots 223,000 placed cells.
     - low
     - ``SLOTS`` is set from the placed count predicted with the measured
       growth, and checked again at the first routed pass.
     - The cell count table in the run records and ``check-cell-count``
       (210,220 routed cells, runs r05 and r08).
   * - DR-11
     - Slices count unlanded slots per slice, so after a core reset a stale
       beat of an older wave takes a slot granted to a newer wave, whose
       own beat is then dropped and whose tracker entry never closes.
     - high
     - Unlanded slots are counted per tag in each slice. The upstream sends
       the first reservation after a core reset only after every older
       beat.
     - ``core_reset`` (stale beats after new grants) and ``errors`` (a beat
       beyond its reservation while another wave owes that slice a beat).
   * - DR-12
     - After a refused reservation the expected sequence is undefined, and
       one reading refuses every later reservation while the other leaves
       the tracker waiting for an entry that never opens.
     - high
     - A wrong sequence changes nothing. A zero count, an empty mask or a
       count above ``SLOTS`` with the right sequence advances the sequence
       and opens its entry with nothing outstanding.
     - ``errors``: each refusal followed by normal traffic and the tracker
       and ``STATUS`` registers.
   * - DR-13
     - A short core reset clears the core's acknowledge of an access that
       the register side has already seen, so the core serves it again and
       the second acknowledge completes the next access with stale data.
     - medium
     - After every core reset the core side holds its acknowledge low and
       ignores requests for 32 cycles, and the register side starts a
       crossing only when the synchronized acknowledge is low.
     - ``core_reset``: a core reset right after an acknowledge, then a
       read that must return its own data.

ECO revision
------------

The design of both ECOs was reviewed in the same way before their RTL was
written, from the requirements, the plan and the ECO design. The rows name
the ECO revision's testbench runs, which come from the bench patch applied
to the ECO copy. The run ``eco`` holds the six checks that the ECOs add,
each from a core reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The interface specification describes only the base revision. A
       count of 127 into an empty slice is a grant by its rules and a
       refusal in the ECO revision, ``ID`` and address 0x48 read other
       values, and a credit for a free slot no longer changes nothing.
     - high
     - The interface specification gains an ECO revision section: the
       answer rules with ``SLOTS`` - 2 and the count plus 2, the credit
       latency with the reserve, ``CREDIT_ERROR`` with its edges, resets
       and collisions, the version and the new slice ports.
     - The ECO revision's bench runs, on the RTL and on both ECO netlists.
   * - ECO-2
     - A drop sets the flag two edges after the credit is sampled and the
       clear reaches the slice one edge after the access. A credit sampled
       two edges before a write's access is then cleared by that write but
       not returned by a read at the same access, so an error can be
       cleared unseen.
     - medium
     - The drop sets the flag in its own cycle and again one cycle later
       through ``drop_seen``, so a write clears exactly the errors that a
       read at the same access returns, and a drop that meets the clear
       leaves the flag set.
     - ``eco`` (edge check): credit errors swept from A - 5 to A + 2
       around a read and a write of 0x48, in every slice.
   * - ECO-3
     - The base bench and reference model enforce the base rules. The
       credit run's fill with a count of 127 is refused in the ECO
       revision, so the credit latency is never measured, and a test that
       needs exactly one free slot cannot occur under the reserve.
     - medium
     - The bench and model are patched with the ECO rules, and the fills
       and boundary tests are rebuilt around the count plus 2.
     - ``grant``, ``credit`` and ``workload`` of the ECO revision, at the
       specification's rates and latency.
   * - ECO-4
     - The new slice ports match no port budget of the slice's constraints
       or sign-off configuration, so they would be unconstrained.
     - low
     - The ECO constraints give ``credit_error`` and
       ``credit_error_clear`` the north ports' 800 ps outside, and the ECO
       sign-off configuration lists them.
     - The ECO slice's sign-off timing and flat timing of the ECO revision.
   * - ECO-5
     - The protocol model runs at ``SLOTS`` = 2, where the reserve leaves no
       legal count, so its deadlock check says nothing about the reserve.
     - low
     - The model of the ECO revision adds the reserve and runs at
       ``SLOTS`` = 4.
     - The ECO revision's protocol model run.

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
   * - DR-14
     - The reset synchronizers clear at once, so a pin's fall reaches every
       register's synchronous reset at any phase of the clock. A fall
       shortly before an edge reaches the slices' registers after that edge
       at the slow corner, so ``bk_valid`` stays high a cycle into the
       reset, and registers can sample the reset inside their setup window.
     - high
     - The synchronizers have no clear, and the fall passes their stages
       as the rise does. The top takes the reset at the third or fourth
       edge after the fall and each slice one edge later.
     - The timed netlist simulation of reset assertion
       (``make check-reset-timing``), and sign-off's crossings check,
       whose entry for the reset pins takes them as synchronizer inputs.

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

Spare and metal revisions
-------------------------

The spare plan and the design of ECO 3 were reviewed before the RTL patch
and the metal stage were written, from the requirements, the plan and the
interface specification. The gate-level realization and the timing rules
were found sound; the findings below were fixed before the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M3-1
     - A reservation whose handshake falls on the edge at which a head with
       an empty queue is answered enters the head one edge later than the
       first wording said, so a ``CONTROL`` write with its access edge on
       that edge would be predicted to give the old rule where the design
       gives the new one.
     - medium
     - The interface specification states the entry edge as the later of
       the answer edge and the edge after the handshake, adds the case to
       the table, and states where the access edge lies at the ports.
     - ``metal`` (write at the entry edge and at the handshake edge)
   * - M3-2
     - A reservation that entered the head with the reserve waits for the
       slot count plus 2 after the bit is set, so a credit latency of
       E0 + 5 counted against the slot count alone is missed.
     - medium
     - The credit latency is stated for the rule with which a reservation
       entered the head.
     - ``metal`` (write while a reservation waits, and the credit latency
       with the bit set); ``credit`` with the bit clear
   * - M3-3
     - A ``CONTROL`` write that waits across a core reset is performed
       after the hold-off, so the first reservation after the reset can be
       judged without the reserve.
     - low
     - The reset row says the reserve holds until a write sets the bit,
       and that a waiting write is performed after the hold-off.
     - ``metal`` (each reset)
   * - M3-4
     - The group table adds up to 17 spare cells, not the 18 that the text
       gave.
     - low
     - 17 spare cells and 2 tie cells a group, as placed.
     - ``check-spares`` (cell count per group)
   * - M3-5
     - The channel between slices 3 and 4 holds the reservation queue's
       wave ID entries and head registers as well as the export bus, about
       1,650 cells, most of them 30 to 180 um from a group.
     - medium
     - The plan states the channel's contents and that a metal fix there
       needs spare buffers as repeaters; groups stay out of the channels.
     - the plan's spare section
   * - M3-6
     - The register block and the head register are nearest the same
       group, which has two ``AND2`` where the change needs three.
     - low
     - The plan names groups 8 and 7 with the cells taken from each.
     - the metal stage (``spares_used.txt``) and ``check-spares``
   * - M3-7
     - The plan gave no spare share, and its sizing figure for the top was
       out of date.
     - low
     - The plan gives functional and spare counts and shares per level, and
       the current cell counts.
     - ``check-cell-count`` (spare cells apart)
   * - M3-8
     - The chain that gains the flop, its new length and its polarity were
       not given, and a flop with only a QN output inverts the chain's
       data.
     - medium
     - The interface specification and the integration notes name chain 32
       (2,109 to 2,110 flops, inverting to straight).
     - ``check-scan`` on the metal revision
   * - M3-9
     - The project's chain checks count every scan flop, so the unused
       spare flops fail them.
     - low
     - The floorplan and scan shift checks leave out spare flops that are
       on no chain, and say how many.
     - ``check-scan`` on the spare and metal revisions
   * - M3-10
     - The integration notes covered neither new revision, and the metal
       configuration's exception matched the first flop of every group.
     - low
     - The notes cover both revisions and the hand-off list, and the
       exception names ``spare_08_flop_0`` alone.
     - the metal configuration's frozen check
   * - RS-1
     - The trunk pads that close the 30 ps gap at FF are buffers whose
       delay at SS is about 1.9 times that at FF, so two of them turn the
       SS gap from the slices 17 ps late to about 38 ps early, and every
       path across the boundary moves with them.
     - high
     - The plan states that the port budgets count from the mean arrival
       over every register clock pin, in which the slices are 8 of about
       4,300, so the budgets move with the top's registers. It tables the
       shift for each class at both corners, with the margin that each one
       has on the metal revision.
     - the respin's sign-off in both modes at SS and FF, and
       ``check-flat-timing-respin``
   * - RS-2
     - Nothing in the plan raised the worst setup path, ``bk_ready[7]``
       into slice 7 (+37.8 ps at SS behind five hold buffers), to the
       +90 ps target, and the pads take up to 55 ps from it at SS.
     - medium
     - The plan gives the path's budget: 167 ps of its delay at SS is hold
       buffers, whose need at FF is the gap that the balance removes. The
       finding's count of 35 cells within reach assumed that the slices'
       port registers weigh in the mean arrival, which they do not.
     - the configuration's setup goals, and the ``bk_ready`` group of
       ``report-eco-paths``
   * - RS-3
     - The hold aim was derived from the top-to-top group of flat timing
       only, in the functional mode, and the table named the metal run
       r13 while the class table named it r15.
     - medium
     - The derivation also reads sign-off's figure, which covers every
       port path and equals the functional one in the shift mode, and the
       flat groups across the boundary, which held over +30 ps. The class
       table is run r15, read on the layout of run r13.
     - the configuration's hold goals in both modes, and
       ``check-flat-timing-respin``
   * - RS-4
     - Grouping a chain's flops by leaf can move its last flop, which
       must stay last, and a stitch between two leaves can see the
       capturing clock far later than the launching one.
     - medium
     - The first and last flops stay out of the grouping. Leaves keep the
       placement order, since an order by arrival would send about 480
       stitches across the band, and a stitch between leaves that misses
       the aim gets its delay cell like any other.
     - the tree stage's log of stitches between leaves, ``check-scan`` on
       the respin, the scan stitch group of ``report-eco-paths``
   * - RS-5
     - The delay cells' steps used the FF delay without the derate, so a
       ``BUFx2`` (13.7 ps with the early derate) was chosen for a 15 ps
       shortfall, and ``HB1xp67`` was left out.
     - low
     - Steps from the derated FF delay of the R cells: ``BUFx2`` to
       13 ps, ``HB1xp67`` to 15, ``HB2xp67`` to 21, ``HB3xp67`` to 29 and
       ``HB4xp67`` to 37.
     - the tree stage's log of delay cells by master
   * - RS-6
     - A count of cells named by the repair would leave out the stitch
       delay cells, and the metal top has 4,623 hold buffers, not the
       base revision's 4,613, since ECO 2 added ten.
     - medium
     - Stitch delay cells are named ``hold_stitch_*``, so the count of
       ``hold*`` takes them in, and the records quote 4,623 for the metal
       top. Trunk pads are clock cells and are counted with the tree.
     - ``check-hold-repair-respin``
   * - RS-7
     - Removing over 2,600 R buffers raises the top's SLVT share, which
       the plan did not state.
     - low
     - Rejected with figures: the metal top has 3.08% SLVT, which rises
       to about 3.5% without those buffers, far under 35%.
     - ``check-slvt`` on the respin
   * - RS-8
     - The chains are stitched again after the tree, where CI does not
       reach, so a chain that took another clock's flop or ended on a
       synchronizer would pass CI.
     - low
     - The stitch keeps each chain's flops and its last flop, so clocks
       and the synchronizer rule stay as placed. The scan shift
       simulation traces every chain of the routed netlist, requires every
       flop on one, and shifts flush and random patterns through it.
     - ``check-scan`` in ``checks-respin``, and sign-off's crossings check
       on the respin

Recovery revision
-----------------

The recovery plan was reviewed from the requirements, the plan and the
recovery's targets by a reviewer who had no part in it, once the slice's
diagnosis and the first trial layouts existed. The findings and their
fixes are below. The figures of the trials are those of run r19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - Whole pads move the SS gap by about 36 ps and the FF gap by about
       17 ps, so with the trial's extracted gaps of +12.6 ps (SS) and
       +25.0 ps (FF) neither no pad nor one more pad brings both corners
       within 20 ps. The plan's pad figures and its starting point were
       also quoted from different reports.
     - high
     - The pad count is chosen on extracted wires to make the larger of
       the two gaps least, and the last pad then takes the master, from
       ``BUFx12f`` to ``HB2xp67``, that leaves the larger gap least. The
       plan quotes the skew from the flat clock report alone.
     - ``check-clock-levels-recovery`` at SS and FF, and
       ``check-clock-levels-bad`` on the respin
   * - RC-2
     - A hold delay cell on an input with a tight setup budget costs its
       setup at SS, such as ``bk_ready`` (the top's worst path through the
       slice's view in the respin) or the enable of ``u_gate_exp``, the
       slice's worst setup path.
     - high
     - A delay cell whose output misses the setup margin at SS steps down
       to the next smaller cell, or is left out. The cell drives only the
       loads that miss hold.
     - the setup goals of both levels in both modes, and
       ``check-flat-timing-recovery``
   * - RC-3
     - The band inputs' capturing registers sit behind ``u_gate_exp``,
       whose branch comes about 15 ps after the ungated registers at SS, so
       the class is partly a clock cause.
     - high
     - Accepted in part. Gated branches that come over 10 ps late on the
       extracted wires have their buffers upsized. The gate itself cannot
       move up the tree, because its enable is the slice's worst setup
       path, so the rest of the class stays with the budget's delay cells.
     - the route stage's log of gates, and the class table of
       ``make report-slice-diagnosis``
   * - RC-4
     - The plan gave no path from the respin's 272 top cells to 200.
     - high
     - The top takes the slice's fixes: one delay cell per input that
       misses (``res_data``, ``csr_*``, the credit inputs), stepped down or
       removed on extracted wires where the routed layout meets the aim
       without it, and the balance at both corners with the slices
       slightly early. The record gives the count by class. Run r19 held
       226 cells. Since run r21 the FF hold stage also removes repair
       buffers that the routed layout meets the aim without, and the top
       holds 193 cells.
     - ``check-hold-repair-recovery``
   * - RC-5
     - Nothing in the plan raised the grant loop to +200 ps. The head
       register's gated leaf buffer took 73 ps at SS on the routed trial,
       which clocked the head about 50 ps after the free counts.
     - high
     - Accepted. Gated branches are compared on the extracted wires with
       the registers that they feed, and upsized where late, which gained
       under 1 ps here. Moving the gate there, and keeping the head
       register in the band, failed (run r19), at +106.5 ps. Run r21
       found the data path to be the larger part (1,032 ps at SS on cells
       of the smallest drive), and a stage after routing gives the loop's
       cells their SLVT flavour: +266.1 ps flat.
     - ``check-grant-loop-recovery`` and ``check-grant-loop-bad``
   * - RC-6
     - The slice's aim of 6 ps left out the 2 to 4 ps by which the base
       flow's final report fell below its own aim.
     - medium
     - Rejected with figures: the recovery repairs hold last on extracted
       wires with the fast corner alone, so its final report is at the aim,
       and the plan's table gains the recovery's own row.
     - the slice's hold goals in both modes, and flat timing
   * - RC-7
     - The power claim used an estimate at FF with default activity, while
       the goal is sign-off's figure at the workload, whose SRAM group
       carries 1.7 mW a macro from the limits on top of Liberty.
     - medium
     - The record judges the slice's power by sign-off's figure and by the
       diagnosis' groups at the workload, and explains the macro term.
     - the slice's ``power_mw`` goal and ``make report-slice-diagnosis``
   * - RC-8
     - The SRAM clock point rests on the SRAM's typical-only view, and one
       tree level can overshoot the need.
     - medium
     - The plan marks those figures as estimates. The step is kept only
       where the inputs' setup at SS keeps its margin.
     - the slice's sign-off, whose paths through the SRAMs are estimates
   * - RC-9
     - The recovery had no targets table, and two targets had no check.
     - medium
     - The plan has a targets table, and ``checks-recovery`` runs the
       clock-level and grant-loop checks.
     - ``make checks-recovery`` and ``checks-recovery-bad``
   * - RC-10
     - The new placement changes the slice's chain lengths, and with them
       each chain's polarity, which the integration notes give.
     - low
     - The integration notes give the recovery's chain lengths and
       polarity.
     - ``check-scan`` on both recovery levels

Protocol models
===============

The ordering rules of reservations, exports, releases and credits are checked
with two Murphi models before the RTL is written. ``model/protocol.m`` follows
the messages between the upstream, the top, the slices and the backends one at
a time. ``model/pipeline.m`` follows one slice and the grant loop cycle by
cycle, with their registers and tables. Both are run by the model checker
rumur (Debian package ``rumur``) through ``make model``.

Running the models
------------------

``model/model.mk`` defines the ``model`` target. It installs nothing and writes
into ``build/model/``. Each model is translated by rumur, compiled with
``cc -O2 -mcx16 -pthread`` and run with four threads and a limit of 300 s. The
target fails when a model reports an error, misses a cover point or does not
finish. It then runs every variant listed under Findings, each with one
design rule turned off, and fails unless the variant fails with the expected
message. The target is not part of CI.

Protocol model
--------------

The top holds the two-entry request queue, the expected sequence, one free
count per slice and the retire tracker. Each slice holds its slot states, one
unlanded count per tag, the per-tag lists and the read-out list. The upstream
keeps its own sequence counter and the beats that each granted wave has still
to send, and it may stop reserving at any point. A core reset clears the top,
the slices and the backends. The upstream is not reset, so beats of waves
granted before the reset arrive after it and must be dropped.

A message that its receiver does not expect is an error: a landing for a closed
or complete tracker entry, a grant for a tag that still has unlanded slots, a
release before every slot of the tag landed, or a read-out of a slot that was
not released.

======================  ====================================================
Item                    Size
======================  ====================================================
Slices                  2
Slots per slice         2
Tracker tags            2, with sequence numbers modulo 4
Request queue           2 entries
Reservations            one slot in every slice, one slot in one slice, a
                        whole slice, a count above ``SLOTS``, a zero count,
                        an empty mask, a wrong sequence
======================  ====================================================

Three slots per slice gave more than 16 million states and did not finish in
five minutes. Two slots still make requests collide, because a reservation of a
whole slice waits for every slot of that slice, and with two tags every tag is
reused while its released slots may still be unread.

Grants, releases and landings take effect in the step that sends them. This
stands for the order that the latencies of the architecture (section
Transactions) give: a grant reaches a slice before any beat that uses it, a
release reaches every slice before a landing of its reused tag, and a beat sent
before a reservation reaches its slice before that reservation's grant. The
pipeline model checks these latencies. A malformed reservation keeps only its
class in the queue, so that its three forms share states.

The model leaves out credits for slots that the backend does not hold, beats
beyond a reservation (the drop path is exercised by beats of older waves) and
the register port. The grant reserve of the ECO revision is modelled by a
patch that make applies to a copy (``make model-eco``, see below); the
credit error flag is left out, since it changes no protocol state.

Pipeline model
--------------

One rule is one ``core_clk`` cycle. In each cycle the environment chooses a
reservation or none, a beat at the allocate stage or none, ``bk_ready`` and a
credit or none, and every register takes its next value from the values of the
cycle. Only the stalls and bypasses of the architecture (sections Transactions,
Pipeline and Budgets) are modelled, plus those listed under Findings.

============================  ===============================================
Unit                          Registers and tables in the model
============================  ===============================================
Reservation queue             two entries, ``res_ready`` from the occupancy
Request register              head reservation with its count
Grant loop                    free count, expected sequence
Retire tracker                open flag and outstanding count per tag,
                              release head
Top to slice                  ``rsv`` and ``rel`` output registers in the top,
                              input registers in the slice
Slice tables                  slot state, one next-pointer table shared by
                              all lists, free list, tag lists and read-out
                              list (head, tail, count), unlanded count per tag,
                              slot RAM
Read-out                      selected slot, SRAM read data, output register,
                              skid register
Credit return                 credit input register, accepted credit (E1),
                              ``free_inc`` (E2)
Landing                       ``land_valid``, ``land_tag``
============================  ===============================================

The latencies are counted in edges after the cycle in which the event is at
the pins or leaves its register.

=============================  ================================================
Path                           Edges
=============================  ================================================
Reservation to unlanded count  queue 1, request register 2, grant 3, slice
                               input 4, count 5
Export beat to allocate stage  input register 1, distribution register 2,
                               slice input 3, pack network 4 and 5, allocate 6
Landing to release             ``land_valid`` 0, tracker count 1, release 2
Release to read-out list       ``rel`` output 0, slice input 1, list move 2
Credit to grant                check 1, ``free_inc`` 2, free count 3, grant 4
=============================  ================================================

A granted wave's beats may reach the allocate stage from the cycle after its
grant reached the unlanded count. This is earlier than the three cycles of the
architecture, so the results hold for any later beat. After a core reset, the
last beat of an older wave may reach the allocate stage in any cycle that the
export path allows behind the first reservation.

The read-out pops a slot into the selected-slot register, reads the SRAM in
the next cycle and then loads the output register, or the skid register when
the output register keeps a beat that the backend did not take. A slot is
popped when these four registers hold fewer than four beats, which is decided
from registers alone. The SRAM read data and the selected slot hold while the
output and skid registers are both full, and no read is issued then. With three
slots the four registers are never all full, so the pop condition is not
reached at its limit. It holds by counting, because a pop needs one of the four
registers free. Four slots took 268 s, too close to the limit.

======================  ====================================================
Item                    Size
======================  ====================================================
Slices                  1
Slots                   3
Tracker tags            2, with sequence numbers modulo 4
Request queue           2 entries and the request register
Reservations            one slot, the whole slice, malformed
======================  ====================================================

The model leaves out the other slices, which meet only in the grant loop and
the tracker and are covered by the protocol model, and wrong sequences, which
change nothing in the pipeline. Credits for slots that the backend does not
hold were left out because they tripled the states (3.6 million in 233 s with
a read-out of three registers). At most one beat of an older wave may still be
in the export pipeline when the first reservation after a reset is sent. The pack network is modelled by its
latency, and the register port and the ECO revisions are left out.

Properties
----------

==============================================================  ========  ========
Property                                                        Protocol  Pipeline
==============================================================  ========  ========
No slot is held twice by its backend                            yes       yes
The free list is never popped empty                             yes       yes
Every slot is on one list, in the read-out pipeline or sent     no        yes
Free count, reserved slots and free slots add up                yes       yes
Tracker outstanding count equals the unlanded slots             yes       yes
A landing belongs to the open entry of its tag                  yes       yes
No beat of an older wave lands, no granted beat is dropped      yes       yes
The backend receives the data that landed in the slot           no        yes
Each backend receives beats in release order                    yes       yes
The answer to each reservation matches the upstream's count     yes       yes
A head waiting for a credit sampled on E0 is granted by E0 + 5  no        yes
Every reservation is answered and every slot returned           yes       yes
==============================================================  ========  ========

Data is the identity of the export (wave sequence and beat index), written to
the slot RAM at the allocate stage and compared at the backend with what landed
in the slot.

Deadlock is checked once the upstream stops reserving, without a later reset.
In the protocol model every following step moves a reservation, a beat or a
slot forward, so every path ends, and an end state that is not drained (empty
queue, no open entry, every free count at ``SLOTS``) is reported as a deadlock.
In the pipeline model the upstream then sends its beats and the backend holds
``bk_ready`` high and returns every credit, and eight cycles in a row without
progress are an error.

Each model also has cover points, and a run fails when one is not reached.
The protocol model reaches a full queue behind a waiting head, a head waiting
for free slots, a head waiting for its tracker entry (also a malformed one), a
wrong sequence at the head, an older wave still exporting after a reset, and a
reused tag landing while a released slot of the same tag is unread. The
pipeline model reaches SRAM read data held behind full output and skid
registers, a released slot unread while its tag lands again, a waiting head granted three
cycles after its credit was sampled, and an older beat still in the export
pipeline behind the first reservation.

Results
-------

Last run, with four threads on a shared machine under a load average of about 10:

===============================  ==============================  ==========  ======
Run                              Result                          States      Time
===============================  ==============================  ==========  ======
``protocol``                     no error, every cover reached   2,910,704   29 s
``pipeline``                     no error, every cover reached   1,486,292   48 s
``protocol-stale-rule``          beat of an older wave landed    1,783       <1 s
``protocol-backend-reset``       slot held twice                 37,530      <1 s
``protocol-malformed-entry``     deadlock                        130         <1 s
``pipeline-stale-rule``          beat of an older wave landed    9,010       <1 s
``pipeline-request-register``    beat of an older wave landed    3,181       <1 s
``pipeline-readout-bypass``      new head from an unwritten      32,916      1 s
                                 next pointer
``pipeline-free-bypass``         new head from an unwritten      55,605      1 s
                                 next pointer
``pipeline-grant-and-credit``    free count differs from the     248,937     7 s
                                 free list
===============================  ==============================  ==========  ======

A variant stops at its first error, and its count of states changes from run
to run with the order in which the threads search.

The ECO revision's protocol model runs at ``SLOTS`` = 4, the smallest size at
which the reserve leaves a legal count (1 and 2), with counts above
``SLOTS`` - 2 refused as malformed. It met no error, reached every cover
point including a reservation that waits for the reserve, and explored
7,153,744 states in about 150 s with four threads. With the reserve taken
out of the grant rule it stops at "grant leaves less than the reserve free",
and with counts above ``SLOTS`` - 2 accepted it stops in a deadlock, since
such a count can never be granted.

The longest wait of a reservation that has enough credits at the pins is three
cycles, so it is granted on E0 + 4 and the spare cycle of the credit budget is
unused.

Findings
--------

Older beats after a core reset
  The rule that the upstream sends the first reservation after a core reset
  only after every older beat holds with no cycle to spare. The reservation
  path to the unlanded count and the export path to the allocate stage have
  five register stages each, so the last older beat, sent in the cycle before
  the reservation, meets the old count in the last cycle before the grant
  arrives. Without the rule (``protocol-stale-rule``, ``pipeline-stale-rule``)
  wave 0 is granted, the core is reset before its beats are sent, wave 2 (the
  same tag) is granted, and wave 0's beat lands as one of wave 2's. Without
  the request register (``pipeline-request-register``) the same beat lands
  although the rule was kept. The reservation path must therefore keep
  at least as many register stages as the export path in front of the
  allocate stage, and the request register is loaded for every reservation,
  also when the queue is empty. The RTL checks a beat against its tag's
  count at the slice's input register, two edges before the model's allocate
  stage, so the rule holds there with two edges to spare.

Backends across a core reset
  When a backend keeps a sent slot through a core reset
  (``protocol-backend-reset``), the reset slice frees that slot, grants and
  sends it again, and the backend holds the slot twice. Its late credit then
  frees a slot that is in use. The backends are therefore reset with the core,
  or drop the slots and credits they hold, and the testbench does the same.

Malformed reservations
  A zero count, an empty mask or a count above ``SLOTS`` with the right
  sequence opens its tracker entry with nothing outstanding and is released in
  order, as decided. Where it only advances the sequence
  (``protocol-malformed-entry``), the release head waits for an entry that
  never opens and the next grant is never released. A wrong sequence as the
  first reservation after a reset sets the expected sequence, so the upstream
  must send its own count first.

Pop and append on one list
  The read-out list is popped and appended in the same cycle whenever two
  primitives are released in consecutive cycles. When the popped slot is the
  tail, its next pointer is written only in that cycle, so the new head is
  taken from the appended list (``pipeline-readout-bypass``: two one-slot
  primitives of tags 1 and 0 land in consecutive cycles, and the release of
  the second arrives in the cycle that pops the first). The free list needs
  the same bypass when its last slot is allocated in the cycle that a credit
  returns a slot (``pipeline-free-bypass``).

Grant and credit on one count
  A grant and a ``free_inc`` in the same cycle must both change the free count
  (``pipeline-grant-and-credit``), as the architecture states, or one slot is
  lost for good.

Credits right after the transfer
  The model lets a backend return the credit of a slot from the cycle that
  follows the edge at which it took the beat, the earliest that the interface
  specification allows. The slot is sent when the credit is checked, so the
  credit is accepted. A credit sampled at the very edge of the transfer is a
  backend fault that the specification drops, and the model does not send
  one.

Latency margins
  A beat may arrive at the allocate stage in the cycle after its grant reached
  the unlanded count, so the three cycles of the architecture are margin. The
  release of a tag reaches the read-out list two cycles before the earliest
  landing of its reused tag.

Testbench cases
---------------

Each case below reproduces a counterexample or a boundary that the models
reached, as a directed step of the testbench run given in the last column.
Slices are named by index, and every case ends with a check that all free
counts return to ``SLOTS`` when idle. Where two events must meet in one cycle
inside the block (M6, M7 and M8), the step sweeps their distance at the pins
over several cycles, so that the case is reached for any latency within that
range.

=====  ===========================================================  ====================================================  ==============
Case   Stimulus                                                     Expected                                              Run
=====  ===========================================================  ====================================================  ==============
M1     Core reset while a granted wave still has beats to send.     The older beat is dropped (``drop_valid``, error      ``core_reset``
       The last older beat is sent in the cycle before the first    register), the new wave's beats land and reach the
       reservation after the reset, whose tag equals the older      backend in order.
       wave's tag and which targets the same slice.
M2     Core reset while a backend holds sent slots. The backend     No slot is sent to a backend that still holds it.     ``core_reset``
       model is reset with the core.
M3     A zero count, an empty mask and a count above ``SLOTS``,     Each is answered with ``res_grant_err``, its entry    ``errors``
       each followed by a legal reservation.                        is released in order and the next grant's beats
                                                                    are read out.
M4     A wrong sequence with the same tag as the expected one,      ``res_grant_err``, nothing changes, the expected one  ``errors``
       then the expected sequence.                                  is granted.
M5     First reservation after a core reset with any sequence.      It sets the expected sequence and the release head.   ``core_reset``
M6     One-slot primitives released in consecutive cycles in one    Every beat is read out once, in release order.        ``slots``
       slice, backend ready.
M7     One free slot left in a slice. A beat reaches the allocate   The beat takes the last slot, the credited slot       ``slots``
       stage in the cycle after a credit was sampled at the pins.   becomes the head of the free list.
M8     A grant on a slice in the cycle in which that slice's        Free count changes by one minus the granted count.    ``grant``
       ``free_inc`` reaches the top.
M9     A reservation waits for the last slot of slice 0 and of      ``res_grant`` on E0 + 4, within E0 + 5.               ``credit``
       slice 7. A credit for that slot is sampled on E0.
M10    The backend takes a beat and returns its credit at the next  The credit is accepted and the slot is freed.         ``credit``
       edge.
M11    ``bk_ready`` low while beats fill the output and skid        No beat lost or repeated, one beat per cycle after.   ``stall``
       registers and the SRAM read data, then high.
M12    One backend stalled across more than 64 releases, tags       Every beat at that backend in release order.          ``stall``
       wrapping.
=====  ===========================================================  ====================================================  ==============

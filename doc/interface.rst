Interface specification
=======================

Usakos-ECA is the color export buffer of one shader engine. It reserves
buffer slots for waves before they issue, takes 2x2-quad color exports from
the shader arrays into those slots, holds each export until its primitive may
retire, and reads the slots out in primitive order to eight render backends.
A backend returns a credit for every slot that it has consumed, and the slot
can then be reserved again.

The block has two levels. ``eca_top`` holds the reservation queue, the grant
loop with the eight free-slot counters, the retire tracker, the export bus
registers and the register port. ``eca_slice`` holds the buffer of one
backend and is placed eight times, as ``g_slice[0..7].u_slice``. Slice *i*
serves backend *i*.

``SLOTS`` is the number of slots of a slice (96 to 128). It is set in the
package ``eca_pkg`` and is never overridden at instantiation. Every figure
below that depends on it is written in terms of ``SLOTS``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``core_clk``
     - 800 MHz (1.25 ns). Every port except the register port is sampled
       and driven on its rising edge.
   * - ``reg_clk``
     - 200 MHz (5 ns), asynchronous to ``core_clk``. Clocks the register
       port.
   * - ``core_rst_n``
     - Active low. Resets the ``core_clk`` domain alone.
   * - ``reg_rst_n``
     - Active low. Resets the ``reg_clk`` domain alone.

Each reset pin may be asserted and released at any time, asynchronously to
either clock, and must stay low for at least two cycles of its own clock.
Both edges of a pin pass a two-stage synchronizer in the pin's own domain,
and every register takes the reset synchronously. A reset of one domain
alone never changes a register of the other domain.

Core reset
~~~~~~~~~~

The top takes a core reset at the third rising edge of ``core_clk`` after
``core_rst_n`` falls, the first edge after the fall being the first, or at
the fourth when the fall meets the setup or hold window of the
synchronizer's first stage. At that edge ``res_ready``, ``exp_ready`` and
``res_grant`` are registered low and the core side of the register port
resets. Each slice takes the reset one edge after the top, at the fourth or
fifth edge, where every bit of ``bk_valid`` is registered low.

Until the edge at which it takes the reset, each level works as in normal
operation. A transfer offered while its ready signal is high is accepted,
reservations may be answered, beats may be read out to the backends and
credits are taken. What the core accepts up to and including that edge is
lost with the rest of its state. A wave whose grant is registered before
the edge at which the top takes the reset counts as granted before the
reset.

From those edges until the release, ``res_ready``, ``exp_ready``,
``res_grant`` and every bit of ``bk_valid`` stay low and a register access
waits. ``res_ready`` and ``exp_ready`` are registered high together at the
third, fourth or fifth rising edge of ``core_clk`` after ``core_rst_n``
rises, the first edge after the rise being the first (the spread is the
synchronizer's sampling of an asynchronous edge). A transfer is first
accepted at the edge after that. Credits sampled up to and including the
edge at which ``res_ready`` rises are ignored.

A core reset returns every ``core_clk`` register to its reset value. Every
slot of every slice is free, every free count is ``SLOTS``, the tracker is
empty, the request queue is empty, no sequence is expected, and the control
and error registers (``ERROR_WAVE`` included) are zero. Reservations that
were queued or waiting are lost without an answer. Beats of waves granted
before the reset that arrive after it are dropped (see `Export beats`_), so
the upstream must not send the first reservation after a core reset until
every beat of the waves granted before it has been sent. A backend discards
the credits that it owes for the beats that it has taken up to and
including the edge at which its ``bk_valid`` is registered low in the
reset, because a credit sent after the reset could name a slot that has
been granted again.

Register reset
~~~~~~~~~~~~~~

The register side takes a register reset at the third or fourth rising
edge of ``reg_clk`` after ``reg_rst_n`` falls, counted in the same way, and
``csr_ack`` is registered low at that edge. Until then the register port
works as in normal operation. From that edge until the release ``csr_ack``
stays low and ``csr_req`` is ignored. The register side samples ``csr_req``
again from the third rising edge of ``reg_clk`` after ``reg_rst_n`` rises.
The register contents are ``core_clk`` registers and do not change. An
access that a register reset cuts off is either completed in the core or
not performed at all, and the first access after the reset completes
normally.

Ports
-----

Top level
~~~~~~~~~

Ports for backend *i* are packed vectors, with backend *i* in field *i* (for
example ``bk_slot[7*i+6:7*i]``). Budgets are outside the block, from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Description
   * - ``res_valid``, ``res_data``
     - in
     - 1, 64
     - core
     - 0.560
     - reservation request
   * - ``res_ready``
     - out
     - 1
     - core
     - 0.560
     - the request queue takes ``res_data`` at this edge if ``res_valid``
   * - ``res_grant``, ``res_grant_wave``, ``res_grant_err``
     - out
     - 1, 32, 1
     - core
     - 0.560
     - answer to one reservation, high for one cycle
   * - ``exp_valid``, ``exp_data``, ``exp_slice``, ``exp_tag``,
       ``exp_target``, ``exp_format``, ``exp_quad``, ``exp_mask``
     - in
     - 1, 256, 3, 6, 3, 3, 12, 4
     - core
     - 0.500
     - export beat
   * - ``exp_ready``
     - out
     - 1
     - core
     - 0.500
     - low only while the core is in reset
   * - ``bk_valid``, ``bk_data``, ``bk_slot``, ``bk_target``, ``bk_quad``,
       ``bk_mask``
     - out
     - 8, 2048, 56, 24, 96, 32
     - core
     - 0.625
     - read-out beat to each backend
   * - ``bk_ready``
     - in
     - 8
     - core
     - 0.625
     - backend takes its beat at this edge if ``bk_valid``
   * - ``cr_valid``, ``cr_slot``
     - in
     - 8, 56
     - core
     - 0.650
     - credit from each backend
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - reg
     - 2.0
     - register request
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - reg
     - 2.0
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - none
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35, 35
     - none
     -
     - scan chains: bits 4i+3 to 4i are slice i's, 32 and 33 the top's
       ``core_clk`` chains, 34 the top's ``reg_clk`` chain

Slice
~~~~~

Every input of ``eca_slice`` is registered at its boundary, and every output
leaves from a register. ``core_rst_n`` of the slice is a synchronous reset,
driven by a register in the top that samples the top's own reset, so the
slice takes a core reset and leaves it one edge after the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and synchronous active-low reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``exp_valid``, ``exp_data``, ``exp_tag``, ``exp_target``,
       ``exp_format``, ``exp_quad``, ``exp_mask``
     - in
     - 1, 256, 6, 3, 3, 12, 4
     - one export beat for this slice; a slice never stalls
   * - ``rsv_valid``, ``rsv_tag``, ``rsv_count``
     - in
     - 1, 6, 8
     - ``rsv_count`` slots granted to tracker entry ``rsv_tag``
   * - ``rel_valid``, ``rel_tag``
     - in
     - 1, 6
     - release of tracker entry ``rel_tag``
   * - ``land_valid``, ``land_tag``
     - out
     - 1, 6
     - one beat of ``land_tag`` was written into a slot
   * - ``drop_valid``
     - out
     - 1
     - one beat was dropped
   * - ``free_inc``
     - out
     - 1
     - one slot was freed by a credit
   * - ``bk_valid``, ``bk_data``, ``bk_slot``, ``bk_target``, ``bk_quad``,
       ``bk_mask``, ``bk_ready``
     - out (``bk_ready`` in)
     - 1, 256, 7, 3, 12, 4, 1
     - read-out to the backend
   * - ``cr_valid``, ``cr_slot``
     - in
     - 1, 7
     - credit from the backend

Reservations
------------

A reservation is one 64-bit word on ``res_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - wave ID
   * - 31:16
     - primitive sequence
   * - 15:8
     - target mask, bit *i* for slice *i*
   * - 7:0
     - slot count, per targeted slice

The ``res_valid``/``res_ready`` handshake only moves the word into a
two-entry request queue, from which the grant loop loads its head register.
Up to three reservations are therefore held: two in the queue and one at the
head. ``res_ready`` comes from a register and is high while the queue has
room. While the head is answered at one reservation a cycle, ``res_ready``
stays high and the queue takes one reservation a cycle.

Every reservation gets exactly one answer, in reservation order: ``res_grant``
high for one cycle, with the reservation's wave ID on ``res_grant_wave`` and
``res_grant_err`` low for a grant or high for a refusal. The earliest answer
is registered at the second rising edge after the handshake edge. The wave
may issue its exports only after a grant.

The low six bits of the sequence are the tag of one of the 64 tracker
entries. The first reservation after a core reset sets the expected
sequence. After that the expected sequence goes up by one (modulo 2^16) for
every reservation that is answered with the expected sequence.

The head of the queue is answered as follows.

1. If a sequence is expected and the reservation's sequence differs from it,
   it is refused at once. Nothing changes, and the requester must resume at
   the expected sequence, which the ``STATUS`` register shows.
2. Otherwise, if the slot count is zero, the count is above ``SLOTS`` or the
   mask is empty, it is refused once its tracker entry is free. The expected
   sequence advances, and the entry opens with no export outstanding, so
   that it is released in order like any other.
3. Otherwise it is granted once its tracker entry is free and every targeted
   slice has at least the slot count free. On the grant edge the free count
   of every targeted slice drops by the slot count, each targeted slice is
   told the count, the expected sequence advances, and the tracker entry
   opens with the slot count times the number of targeted slices exports
   outstanding.

A refusal sets its bit in the ``ERROR`` register and loads the wave ID into
``ERROR_WAVE``. While ``CONTROL.HOLD`` is set, no reservation is answered.

A grant at one edge is visible to the reservation behind it at the next
edge, so back-to-back reservations that fit are granted one a cycle. A
reservation that waits holds every later one.

Export beats
------------

An export beat carries one quad for one render target into one slot of the
slice ``exp_slice``. Every reserved slot receives exactly one beat, and a
quad with no live pixel is still exported, with a zero mask. ``exp_ready`` is
low only while the core is in reset. A beat of a granted wave may be
sampled at the edge at which ``res_grant`` rose or at any later edge.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``exp_data``
     - 256
     - component *c* of pixel *p* at bits 64c+16p+15 to 64c+16p; components
       R, G, B, A are 0 to 3; pixels 0 to 3 are top left, top right, bottom
       left, bottom right
   * - ``exp_slice``
     - 3
     - destination slice
   * - ``exp_tag``
     - 6
     - primitive sequence bits 5:0
   * - ``exp_target``
     - 3
     - render target, passed to ``bk_target``
   * - ``exp_format``
     - 3
     - backend format (bits 1:0) and quad orientation (bit 2)
   * - ``exp_quad``
     - 12
     - quad position, passed to ``bk_quad``
   * - ``exp_mask``
     - 4
     - live-pixel mask, bit *p* for pixel *p*

The pack network turns the beat into pixel order. Pixel *k* leaves it in
bits 64k+63 to 64k and is written to SRAM macro *k*. Each 64-bit pixel is
then formatted:

.. list-table::
   :header-rows: 1

   * - ``exp_format[1:0]``
     - Format
     - Pixel word
   * - 0
     - RGBA16
     - component *c* at bits 16c+15 to 16c
   * - 1
     - RGBA8
     - bits 15:8 of component *c* at bits 8c+7 to 8c, bits 63:32 zero
   * - 2
     - RG16
     - R at bits 15:0, G at bits 31:16, bits 63:32 zero
   * - 3
     - R16
     - R at bits 15:0, bits 63:16 zero

With ``exp_format[2]`` set the quad is column-major: pixels 1 and 2 change
places, and so do bits 1 and 2 of the mask.

Each slice counts, for each tag, the slots granted to it that have not yet
received a beat. A grant adds its slot count, and a written beat subtracts
one. A beat whose tag has no such slot (a beat beyond its reservation, a
beat to an untargeted slice, a beat offered before its grant, or a beat of a
wave granted before a core reset) is dropped: it takes no slot, changes no
count, is not reported as landed, and sets the slice's bit in ``ERROR.DROP``.

A beat that is kept is written into a free slot, and its slot is appended to
a list kept for its tag. The slice then reports the beat as landed to the
tracker.

Retire tracker and release
--------------------------

The tracker has 64 entries, one per tag. An entry opens when its
reservation is answered (grant or refusal under rule 2) and counts the
exports outstanding. A landing reported by any slice subtracts one. The
oldest open entry is released once it has no export outstanding, at most one
entry a cycle, and is free for the next reservation with its tag from the
next edge on. Entries are therefore released in sequence order.

On a release every slice moves the whole list of the released tag onto the
tail of its read-out list and starts an empty list for the tag. A slice may
hold released slots of more than 64 primitives while its backend stalls.

Read-out
--------

Each slice reads out the slots of its read-out list from its head, in
release order, one beat a cycle while ``bk_ready`` is high. The order of the
beats of one primitive is free. A slot is read once.

``bk_valid`` with its beat stays high and stable until the edge at which
``bk_ready`` is high. While ``bk_valid`` is low the beat's fields are
undefined, and so are ``res_grant_wave`` while ``res_grant`` is low and
``csr_rdata`` while ``csr_ack`` is low. ``bk_data`` holds the formatted pixels, pixel *k* in
bits 64k+63 to 64k. ``bk_slot`` names the slot, ``bk_target``, ``bk_quad``
and ``bk_mask`` are the beat's (the mask after the orientation swap).

Credits
-------

A backend returns a credit (``cr_valid`` with ``cr_slot``) for every beat
that it has taken, at any later edge. A slot moves from free to written (its
beat landed), to reading (it left the read-out list), to sent (its beat was
taken), and back to free when a credit names it. A credit for a slot that is
not sent, including a credit sampled at the same edge as the beat's
handshake, is dropped and changes nothing. An accepted credit adds one to
the slice's free count in the top.

A credit sampled at a backend pin at edge E0 lets a waiting reservation that
needs only that slot be granted, with ``res_grant`` high, at edge E0 + 5 at
the latest, for every slice.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises
   ``csr_req``, and holds them until ``csr_ack`` is high.
2. The block raises ``csr_ack``. For a read, ``csr_rdata`` holds the data
   while ``csr_ack`` is high. For a write it is zero.
3. The master lowers ``csr_req``, and the block then lowers ``csr_ack``. A new
   request may be raised once ``csr_ack`` is low.

With both domains out of reset, and the hold-off below over, ``csr_ack``
rises within 10 ``reg_clk`` cycles of ``csr_req`` being sampled high, and
falls at the first rising edge of ``reg_clk`` that samples ``csr_req`` low.
The access itself is performed in the ``core_clk`` domain, in one cycle,
and is ordered with the hardware updates of that cycle as the register map
states.

After every core reset the core side holds its acknowledge low and ignores
requests for the 32 ``core_clk`` cycles after the edge at which
``res_ready`` rises. An access that was already acknowledged before the
reset then withdraws its request before it can be served twice, and one
that was still waiting is served after that time.

Addresses are byte addresses of 32-bit registers. An address that the map
does not name, an unaligned one included, reads zero and ignores writes.
Bits that the map does not name read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 31:16 0xECA0, 15:8 version 0x01, 7:0 ``SLOTS`` (0x80 is 128)
   * - 0x04
     - ``CONTROL``
     - RW
     - 0 ``HOLD``: no reservation is answered while set
   * - 0x08
     - ``STATUS``
     - RO
     - 31:16 expected sequence, 8 a sequence is expected, 1:0 reservations
       held (0 to 3, the head included)
   * - 0x0C
     - ``TRACKER``
     - RO
     - 22:16 open entries (0 to 64), 13:8 next tag to open, 5:0 head tag
       (oldest open entry, or next to open when none is open)
   * - 0x10
     - ``HEAD_WAVE``
     - RO
     - wave ID of the oldest open entry, zero when none is open
   * - 0x14
     - ``HEAD_OUTSTANDING``
     - RO
     - 10:0 exports outstanding of the oldest open entry, zero when none
       is open
   * - 0x20 + 4i
     - ``FREE_COUNT[i]``
     - RO
     - 7:0 free slots of slice *i*, *i* = 0 to 7
   * - 0x40
     - ``ERROR``
     - RW1C
     - sticky: 0 ``SEQ`` (rule 1), 1 ``COUNT`` (zero or above ``SLOTS``),
       2 ``MASK`` (empty), 15:8 ``DROP``, bit 8+i for slice *i*
   * - 0x44
     - ``ERROR_WAVE``
     - RO
     - wave ID of the most recent refused reservation
   * - 0x48
     - reserved
     - RO
     - reads zero; kept for per-slice credit error flags

An answer shows in ``STATUS`` and ``FREE_COUNT`` from the edge at which
``res_grant`` rises, and in ``ERROR``, ``ERROR_WAVE``, ``TRACKER``,
``HEAD_WAVE`` and ``HEAD_OUTSTANDING`` from the edge after it.

After a core reset, until the first reservation is answered, the expected
sequence in ``STATUS`` and both tag fields of ``TRACKER`` read zero.

A reservation with a zero count and an empty mask sets both ``COUNT`` and
``MASK``. A write of one to an ``ERROR`` bit clears it, unless the hardware
sets the same bit in the same cycle, which leaves it set.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A grant and an accepted credit on one free count in one cycle
     - Both take effect: the count drops by the slot count and rises by one.
   * - A landing and a release on one tracker entry in one cycle
     - Cannot happen with legal traffic: an entry is released only with no
       export outstanding, and a landing needs one. The landing that brings
       the count to zero is followed by the release at a later edge.
   * - A grant and a release of the same tag in one cycle
     - The grant waits: an entry released at an edge is free for a grant
       from the next edge on.
   * - A register write and a hardware update of one register in one cycle
     - ``ERROR``: a hardware set wins over a clear. Other registers that
       software writes (``CONTROL``) have no hardware update.
   * - A register read and a hardware update in one cycle
     - The read returns the value before the edge.
   * - A credit for a free, written or reading slot
     - Dropped; nothing changes.
   * - A credit for a sent slot
     - The slot is freed and the free count of the slice in the top rises
       by one, within the credit budget.
   * - A second credit for one slot
     - Dropped, since the first one freed the slot.
   * - An export beyond its reservation, to an untargeted slice, or before
       its grant
     - Dropped and flagged in ``ERROR.DROP``; no slot or count changes.
   * - Two beats of one wave for one slice in one cycle
     - Cannot happen: the export bus carries one beat a cycle.
   * - Read and write of one SRAM word in one cycle
     - Cannot happen: a slot is written at its landing and read only after
       its release, several cycles later.
   * - A reservation waiting on its tracker entry while the entry is released
     - Answered at the edge after the release at the earliest.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``scan_en`` at
1 every clock gate is open and every flop shifts on its chain. The chains
never mix ``core_clk`` and ``reg_clk``. With ``test_mode`` at 1 the reset
synchronizers pass the reset pins straight through.

ECO revision
------------

The ECO revision adds the grant reserve and the credit error flags. Every
rule above holds for it except where this section replaces it. ``ID`` reads
version 0x02 (0xECA00280).

Grant reserve
~~~~~~~~~~~~~

Rules 2 and 3 of the head's answer read as follows.

2. Otherwise, if the slot count is zero, the count is above ``SLOTS`` - 2
   (126) or the mask is empty, it is refused once its tracker entry is free,
   with the same effects as in the base revision. ``ERROR.COUNT`` is set for
   a count of zero or above 126.
3. Otherwise it is granted once its tracker entry is free and every targeted
   slice has at least the slot count plus 2 free. The effects of the grant
   are those of the base revision: the free counts drop by the slot count,
   not by the slot count plus 2.

So every grant leaves at least two slots free in each targeted slice, and a
reservation of any legal count is granted once its slices are empty.
``FREE_COUNT[i]`` shows the free count itself, without the reserve. A grant
at one edge is visible to the reservation behind it at the next edge, as in
the base revision.

The credit latency holds with the reserve counted in. A credit sampled at a
backend pin at edge E0, which brings a slice's free count to the slot count
plus 2 of a waiting reservation that only that slice holds back, lets it be
granted with ``res_grant`` high at edge E0 + 5 at the latest.

Credit errors
~~~~~~~~~~~~~

A credit error is a credit that the slice drops: one for a slot that is
free, written or reading, one sampled at the same edge as its beat's
handshake, and a second credit for one slot. A credit for a sent slot is
never an error. Each slice keeps one sticky flag, which the credit errors of
its backend set.

Edges are counted from E0, the edge at which the slice's credit register
samples the credit from the backend pin, and from A, the ``core_clk`` edge
at which a register access is performed (the access of the register port
section, one ``core_clk`` cycle long, ending at A).

- A read of ``CREDIT_ERROR`` with access edge A returns a flag as set for
  every credit error with E0 at or before A - 2.
- A write of one to bit *i* with access edge A clears the flag of slice *i*
  of exactly those errors. A credit error with E0 at A - 1 or later leaves
  the flag set, so a set and a clear that meet in one cycle leave it set.
  A write of zero leaves the flag as it is.
- A core reset clears every flag. A register reset leaves the flags, as it
  leaves every ``core_clk`` register, and a write cut off by it clears a
  flag once or not at all.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x48
     - ``CREDIT_ERROR``
     - RW1C
     - sticky: 7:0 one bit a slice, bit *i* for slice *i*; 31:8 read zero
       and ignore writes

In the colliding requests of the base revision, a credit for a free,
written or reading slot and a second credit for one slot are still dropped
and change no slot or count, and they set the slice's credit error flag.

Slice ports
~~~~~~~~~~~

The slice gains two ports at the spare places of its north edge, between
``free_inc`` and ``scan_out``, in this order from west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``credit_error``
     - out
     - the slice's credit error flag, from a register
   * - ``credit_error_clear``
     - in
     - clears the flag at the next edge unless a credit error sets it there

Metal revision
--------------

The metal revision adds ``CONTROL.RESERVE_OFF``, which turns the grant
reserve off. Every rule of the ECO revision holds for it except where this
section replaces it. ``ID`` reads version 0x03 (0xECA00380).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x04
     - ``CONTROL``
     - RW
     - 0 ``HOLD``: no reservation is answered while set; 1 ``RESERVE_OFF``:
       the grant reserve is off while set

Both bits are zero after a core reset and keep their values through a
register reset. A write sets both bits from bits 0 and 1 of the write data,
and a read returns both.

Rules 2 and 3 of the head's answer depend on the value of ``RESERVE_OFF``
that the reservation finds when it enters the head register. It enters at
the later of two edges: the edge at which the reservation ahead of it is
answered (or the head is empty), and the edge after its own handshake. So a
reservation whose handshake falls on the edge at which the head is answered
enters at the next edge.

- With the bit clear, the grant reserve holds: a slot count above 126 is
  refused, and a grant needs the slot count plus 2 free in every targeted
  slice.
- With the bit set, the base revision's rules hold: counts of 127 and 128
  are legal, and a grant needs the slot count free.

A reservation keeps that rule until it is answered. With A the access edge
of a write to ``CONTROL`` (as in the credit errors above):

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A reservation waits in the head when the bit is written
     - It keeps the rule with which it entered. A reservation that entered
       with the reserve waits for the slot count plus 2 even after the bit
       is set.
   * - A reservation enters the head at edge A
     - It takes the value before the write.
   * - A reservation enters the head at edge A + 1 or later
     - It takes the written value.
   * - A reservation's handshake is at edge A, at which the head is
       answered with no other reservation queued
     - It enters at A + 1 and takes the written value.
   * - A reservation is refused for its count before the bit is set
     - The refusal stands, and ``ERROR.COUNT`` stays set until cleared.
       The requester sends the reservation again at the expected sequence,
       and it is judged by the new rule.
   * - A core reset
     - The bit clears and the queue and the head empty. Reservations are
       judged with the reserve until a write sets the bit again. A write
       that waits across the reset is performed after the 32-cycle
       hold-off, like any other access.
   * - A register reset
     - The bit keeps its value, as every ``core_clk`` register does.

Seen at the ports, A lies after ``csr_req`` is sampled high and before
``csr_ack`` rises, so a reservation that enters the head inside that
window may take either value.

At both settings the answer is computed from registers in one cycle, and a
grant at one edge is seen by the reservation behind it at the next edge.
The credit latency holds for the rule with which a reservation entered the
head. For one that entered with the bit clear it is that of the ECO
revision. For one that entered with the bit set, a credit sampled at E0
that brings a slice's free count to the slot count lets it be granted with
``res_grant`` high at E0 + 5 at the latest.

Scan chains
~~~~~~~~~~~

The ``RESERVE_OFF`` flop joins chain 32 right after ``hold``, on the same
clock leaf. The chain grows from 2,109 to 2,110 flops, and because every
flop's scan output is inverted the chain changes from inverting to
straight. The integration notes give every chain's length.

Respin revision
---------------

The respin revision is a new layout of the metal revision's netlist. Every
port, register and rule of the metal revision holds for it unchanged.
Chains 32 and 33 together hold the metal revision's ``core_clk`` flops,
split evenly by place and stitched in another order, 2,106 flops each and
both straight. Chain 34 holds the same 63 ``reg_clk`` flops in another
order. The integration notes give every chain's length.

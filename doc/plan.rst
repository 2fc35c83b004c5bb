Design plan
===========

Usakos-ECA is the color export buffer and slot-credit allocator of one
shader engine, built on the ASAP7 PDK at 800 MHz. It sits between the shader
arrays and the engine's eight render backends. Waves reserve buffer slots
before they issue, their 2x2-quad color exports are written into those
slots, and each slice reads its slots out to its backend in primitive order
once the primitive has retired. The ports, registers and transactions are
specified in the interface specification. This document gives the
structure, the floorplan and clocking, and the derivation of the main sizes
and margins.

Structure
---------

The design has two levels, each signed off on its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``eca_top``
     - 1
     - reservation queue, grant loop with eight free-slot counters, retire
       tracker of 64 entries, export bus input and distribution registers,
       landing and release paths, register port on ``reg_clk``, reset
       synchronizers
   * - ``eca_slice``
     - 8, as ``g_slice[0..7].u_slice``
     - input registers, quad pack network, per-tag unlanded counters,
       slot lists, four ``fakeregfile_128x64`` SRAMs behind
       ``eca_slot_ram``, slot metadata, read-out with skid buffer, credit
       check

Data enters at the south center of the top, runs north through the channel
between slices 3 and 4, spreads west and east along the top band, and enters
each slice from the north. Each slice sends its read-out to its backend from
its south edge, and takes the backend's credits there.

Pipeline
--------

Edges are counted from the edge that samples the named event.

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
     - Notes
   * - reservation handshake to head register
     - 1
     - operands precomputed: compare count, decrement count, count times
       targets, error class
   * - head register to ``res_grant``
     - 1
     - the grant loop: compare, mask and counter update in one cycle
   * - grant to slice per-tag count
     - 2
     - distribution register in the top band, slice input register
   * - beat at the top pins to slice input register
     - 2
     - input register near the pins, west or east distribution copy
   * - slice input register to landing report
     - 3
     - count check, two pack stages, then slot pop, SRAM write, list append
   * - landing report to tracker count
     - 2
     - landing register in the top, then the entry's count
   * - tracker release to the slice's read-out list
     - 2
     - slice release register, then the list is moved
   * - read-out list pop to ``bk_valid``
     - 2
     - SRAM read, output register with skid buffer at the south edge
   * - credit at the backend pin to ``res_grant``
     - 4
     - see `Credit path`_

The pack network's transpose from component order to pixel order is the
hierarchical 2x2 transpose of R. B. Lee, "Subword Permutation Instructions
for Two-Dimensional Multimedia Processing in MicroSIMD Architectures",
section 3.2: a mix of 16-bit subwords, then a mix of 32-bit subwords. In
hardware both mixes are wiring, and the network's two register stages hold
the transposed quad and then the oriented and formatted one.

A grant reaches a slice's per-tag count at edge G+2. The earliest beat of
the wave is sampled at the top pins at G+1 and reaches the slice's count
check at G+4, so the count is ready two edges ahead. A tracker entry released
at R reaches every slice's list at R+2, while a beat with the reused tag can
land no earlier than R+7.

Clocks, resets and modes
------------------------

``core_clk`` (1.25 ns) runs everything except the register port front end,
which runs on ``reg_clk`` (5 ns, asynchronous). A register access crosses
with a four-phase handshake whose request and acknowledge pass through
two-flop synchronizers (``eca_sync2``). The address, write data and read data
are held in registers without reset, stable while qualified by the
synchronized request or acknowledge.

Each reset pin is synchronized in its own domain by ``eca_reset_sync``, two
flops without reset that pass the pin's fall as they pass its rise, so its
output changes only after a clock edge. ASAP7's scan flops have no
asynchronous reset, so every other register takes a synchronous reset from
a synchronizer's output. The top's registers take a reset at the third
edge after the pin falls, or the fourth when the fall meets the first
flop's setup or hold window. The top drives each slice's reset from one
more register stage, so a slice enters and leaves reset one edge after the
top. With ``test_mode`` at 1 the synchronizers pass the pins through.

Clock gates (``eca_clock_gate``, one wrapper around ``ICGx1_ASAP7_75t_R``)
enable every register bank with an idle state: slot metadata and link
pointers per slot, per-tag counters and list pointers, pipeline and output
registers, tracker entries and queue entries. ``scan_en`` drives every
gate's test enable.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.25 ns
     - 5 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Every flop is on a scan chain. A slice has four chains, from
``scan_in[3:0]`` to ``scan_out[3:0]``. The top has two ``core_clk`` chains
and one ``reg_clk`` chain, and passes each slice's chains straight to its own
``scan_in`` and ``scan_out`` bits. No chain mixes the two clocks or ends on
the first stage of a synchronizer.

Memories
--------

Each slice holds four ``fakeregfile_128x64`` macros (8.36 x 33.6 um, 128
words of 64 bits, one read and one write port on ``core_clk``), one per
pixel of the quad. Slot *s* is word *s* of every macro. With ``SLOTS`` below
128 the upper words are unused. The macro has a typical timing view only,
so its figures are estimates and it is timed with a 10% derate. Its inputs
need 50 ps of hold at every corner. The project's own simulation model
replaces the kit's, which has other ports.

Floorplan
---------

Outline
~~~~~~~

The slice's core area is its standard-cell area, with scan flops, plus the
four SRAMs, at the specification's starting utilization of 46%. The top's
outline is 3:1 with the long edge south. Its width is eight slices, seven
channels and two end strips, and its height is a slice, a south strip and
the band. For a slice core of width *w* and area *A* this gives
8w\ :sup:`2` + bw - 3A = 0, where *b* collects the fixed strips and the band.
The band target is 25 um. The floorplan script solves the equation from the
synthesized netlist and snaps the result to the 0.432 um by 2.16 um grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area of a slice with scan flops
     - 3,798.9 um\ :sup:`2` (19,227 cells, 6,570 flops)
   * - SRAM area
     - 4 x 280.9 = 1,123.6 um\ :sup:`2`
   * - core area at 46%
     - 10,701 um\ :sup:`2`
   * - solved core width
     - 62.13 um
   * - slice die
     - 64.368 x 174.960 um, margin 1.08 um
   * - starting utilization of the slice
     - 45.8%
   * - channels between slices
     - 11.664 um (at most 12 um)
   * - end strips, south strip
     - 4.32 um, 2.16 um
   * - top outline
     - 605.232 x 203.040 um, aspect 2.98
   * - top band
     - 25.92 um

The figures come from the first synthesis of the full-size RTL with
``SLOTS`` = 128. The outline is frozen with the RTL (see RTL freeze below),
so the floorplan scripts now take the slice die of 64.368 x 174.960 um
(core 62.208 x 172.800 um) and the top outline of 605.232 x 203.040 um
(aspect 2.98) as fixed numbers, and record the derivation from the current
netlist beside them. The top's floorplan stops if the slice's abstract does
not give that outline.

Slice
~~~~~

The pack network lies at the north edge under the export pins. The four
SRAMs stand in the middle, pixels 0 and 1 on the west edge (mirrored) and
pixels 2 and 3 on the east edge, flush with the core edge so that no short
row is left beside them, with their pin edges facing the center, where the
metadata and the write and read paths meet. The read-out registers and the
credit input lie at the south edge.

Top
~~~

The eight slices stand in one row on the south edge, 0 to 7 from west to
east, all unmirrored so that every backend's pins keep the crossbar's LSB-west
order. The band along the north edge holds the allocator, tracker and
register port at its center. The export bus and reservation pins sit on the
south edge between backend 3's and backend 4's pins, on M7, and run north
through the channel between slices 3 and 4, where the input registers and
repeaters are placed, and over those two slices on M7. Each backend's
read-out and credit pins lie directly below its slice, at the x of the slice
pin that they join. The register port, clocks and test ports are on the
north edge. The pin order is one table, ``flow/pin_order.csv``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents
   * - slice north
     - 328 and 2 spare
     - export beat (285), rsv, rel, land, drop, ``free_inc``, clock, reset,
       scan
   * - slice south
     - 292
     - read-out (284) and credits (8)
   * - top south
     - 2,725
     - eight backends (2,336), export bus (289), reservations (100)
   * - top north
     - 151
     - register port (74), clocks, resets, test (77)

Band track budget
~~~~~~~~~~~~~~~~~

The band's horizontal layers give 25.92 / 0.048 = 540 tracks on M4 and
25.92 / 0.064 = 405 on M6. The west and east halves share tracks, so the
export run takes 289 of the 945, and the reservation, release, landing,
credit and reset signals of four slices about 77 more, for 39% of the two
layers before the top's own wiring. The channel between slices 3 and 4
gives 243 tracks on M5 and 182 on M7 for the 389 pins of the export bus and
the reservation port, and M7 over slices 3 and 4 gives another 2,011.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - rails, signals
     - rails, signals
   * - M3, M4
     - signals
     - signals
   * - M5, M6
     - signals, supply straps, supply pins on M6
     - signals, grid outside the slices
   * - M7
     - none
     - signals, mainly vertical runs over the slices, supply straps
   * - M8, M9
     - none
     - supply mesh, fed at the chip's bump pattern

Timing budgets
--------------

Interfaces
~~~~~~~~~~

Budgets outside the block count from the mean clock arrival at the port
registers. What is left inside one 1.25 ns cycle at the slow corner, after
the 35 ps setup uncertainty, must hold the input buffer, the wire to the
port register and its setup, or the register's clock-to-output, the wire and
the output buffer.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside (ps)
     - Inside (ps)
     - Register
   * - export bus in
     - 500
     - 715
     - top input register in the channel by the pins
   * - reservations in and out
     - 560
     - 655
     - top queue and answer registers
   * - backend read-out out, ``bk_ready`` in
     - 625
     - 590
     - slice output and skid registers at the south edge
   * - backend credits in
     - 650
     - 565
     - slice credit register at the south edge
   * - register port
     - 2,000 on ``reg_clk``
     - 2,965
     - register side of the crossing

Slice ports
~~~~~~~~~~~

The slice's port budgets follow from the top's. Its north ports connect to
registers in the top band, so the slice gives up to 800 ps outside on them,
which leaves the top 450 ps for the clock-to-output and a wire of up to
300 um. The slice's reset input gets 300 ps outside, because the top's
reset register for each slice stands beside that slice's reset pin, and the
slice spreads the reset to its 6,600 registers. Its read-out outputs and credit inputs connect straight to the
top's south pins through the south strip, so they take the top's budgets
plus 50 ps of top wire and buffer (675 ps for ``bk_*``, 700 ps for
``cr_*``).

Hold margins
~~~~~~~~~~~~

Releases 1.0 and 1.1 repair hold at both levels to 15 ps above every limit,
because flat timing reads hold inside a block a few picoseconds worse than
the block's own run does. In the top this took the routed cell count from
18,220 to 21,480 (run r10). The spare and metal revisions keep that
placement, so the top's 4,613 hold buffers (cells named ``hold*``) and its
worst setup path, from ``bk_ready[7]`` through its input buffer and five
hold buffers into slice 7, stay in them.

``make report-hold-repair`` sorts the top's hold-repair cells by the worst
hold end that each one drives, at FF in the functional mode with the
slice's timing view. The slack before repair is the slack less the delay of
the repair cells on that path. On the metal revision's layout of run r13
(run r15, 4,623 cells, the base revision's 4,613 and ECO 2's ten):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Ends
     - Slack before repair, median (ps)
     - Clock at start / end, median (ps)
   * - scan stitch in the band
     - 3,464
     - 2,386
     - +7.8
     - 228.1 / 228.6
   * - into a slice
     - 459
     - 134
     - -15.2
     - port or 224.6 / 258.1
   * - register port input
     - 50
     - 25
     - -8.3
     - port / 37.1
   * - reset
     - 16
     - 10
     - +16.8
     - 339.0 / 238.1
   * - other
     - 634
     - 364
     - +1.3
     - 229.0 / 228.9

The causes and fixes, by class:

- Scan stitches. Most stitches join two flops of one clock leaf and met hold
  by about 8 ps before any repair, and the 15 ps aim gave each of them one
  to three ``BUFx2`` or ``BUFx4``. Stitches with the capturing flop's clock
  5 to 20 ps later than the launching one, which joins two leaves, needed
  the most. The respin stitches the band's chains again after the tree, so
  that each leaf's flops follow one another, and gives each stitch that
  still misses the aim one delay cell at its sink, sized for the shortfall.
- Paths into a slice. The credit inputs (``cr_*``, 259 cells), the
  scan inputs of the slices' chains (130), ``bk_ready`` (35) and the top's
  registers that drive slice pins take their hold from the slice's view.
  At FF the slices' registers (clock pin plus the view's earliest inner
  latency of 112.5 ps) were clocked 30 ps after the top's registers on the
  extracted layout, and 17 ps after them at SS, although the tree had
  balanced the two within 3 ps on estimated wires. The trunk's extracted
  delay is larger than its estimate. The respin balances the trunk again on
  the extracted wires after the first detailed route. What remains of the
  class is the slice's inner clock latency against its short path from the
  pin to the sampling register, which lies inside the slice, so those ends
  keep their buffers in this release.
- Register port inputs, reset and other. These are input ports with a
  minimum delay of zero into registers by their pins (``res_data``,
  ``exp_data``, ``csr_*``), queue and copy registers loaded straight from
  their neighbours, and the reset stages. Their causes are the aim and the
  port budgets, which are fixed, so the derived aim is their fix.

The aim is derived from what the flow's own final report, sign-off and flat
timing read at FF on the same layouts. The flow's report is the last repair
round's own timing, on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair aim
     - Flow's final report
     - Sign-off
     - Flat, top to top
   * - r08
     - none at the band
     - not kept
     - +2.3 ps
     - +1.5 ps
   * - r10
     - 15 ps
     - +17.5 ps
     - +16.7 ps
     - +17.7 ps
   * - r13 (metal)
     - 15 ps
     - +15.0 ps
     - +15.3 ps
     - +17.7 ps

Sign-off read up to 0.8 ps below the flow (r10), and flat timing up to
0.8 ps below sign-off (r08). Sign-off's figure covers every port path, and
the shift mode read the same hold at FF as the functional mode in each run.
The flat groups across the boundary, top to slice and slice to top, held
over +30 ps. The specification's target of +5 ps in both therefore needs an
aim of 5 + 0.8 + 0.8 = 6.6 ps, which is rounded up to 7 ps for the respin.
The 8 ps hold uncertainty stays in the constraints as it is. Releases 1.0
and 1.1 keep their 15 ps.

The respin measured two more differences, which its flow now removes
rather than pays for in the aim (run r16). The router's own extraction read
the clock trunk's wires 5 to 7% lighter than sign-off's, which put the
slices' clock 9 ps early at FF, so the respin extracts its routed layout
with the open engine and the platform's cut resistances, as sign-off does.
With both corners loaded, the port budgets count from another register
than the one sign-off picks at FF, so the last hold repair runs with the
fast corner alone, in each mode. Sign-off then read +6.1 ps where that
repair left +7.2 ps.

Grant loop
~~~~~~~~~~

The grant loop holds the free counts, the head request and the count of
open tracker entries in registers. In one cycle it compares each targeted
slice's count with the compare operand, ANDs the results with the mask and
the tracker and sequence checks, and updates every count by the decrement
operand and that cycle's credit. The two operands are registered separately
in the head register, so a constant added to the compare operand later does
not lengthen the loop. At synthesis the loop met 1.25 ns with over 200 ps to
spare.

Credit path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - the credit is sampled into the slice's credit register at its south
       edge
   * - E1
     - the slot's state is checked; a sent slot is freed
   * - E2
     - ``free_inc`` is registered at the slice's north edge
   * - E3
     - the slice's free count is updated in the top
   * - E4
     - a waiting reservation that needs that slot is granted, with
       ``res_grant`` registered

The specification's limit is E0 + 5, so one spare cycle is held for a
register on the wire from slice 0 or 7 to the center of the band (about
300 um) should that wire not close in one cycle.

SRAM hold
~~~~~~~~~

Every SRAM input needs 50 ps of hold. The SRAMs' clock pins are taken off
the macro tree and clocked from the register tree, so that their clock
arrives with the flops that drive them. The short paths are then padded by a
few buffers on each input rather than a wall of hold buffers against an
early macro clock.

Power and IR drop
-----------------

The static IR-drop target is 3% of the supply per rail, shared as 0.5%
within a slice and 2.5% from the top's feed points to the slice pins and
the top's cells, because the drops of the two levels add. The 32 SRAMs at
6 mW each draw 192 mW, about 2 W/mm\ :sup:`2` over the slice row before any
logic, so the top's mesh on M8 and M9 is fed at every bump of the chip's
pattern, on the straps under each bump.

The bump pattern is taken as VDD and VSS alternating on a 50 um grid centred
on the die, with 16 um pads, so that the bumps of one rail stand 71 um apart
on the diagonal. The M8 and M9 straps carry no signals and are drawn close to
the layers' width and spacing rules: 1.8 um straps with 1.0 um spacing, in
VDD and VSS pairs every 6.48 um on M8 and every 6.25 um on M9, so that one M9
pair is centred under every bump and each pad covers two or three straps of
its net. M7 keeps 0.544 um straps every 10.8 um, since it also carries the
top's vertical signal runs. With the first mesh (1.6 um straps every 21.6
and 25 um) the top's drop was 6.5% with the slices drawing 44 mW each,
because the current spread sideways from one strap under each bump. The
SRAMs' own M5 straps in the slice are 0.12 um wide, since at 0.216 um the
wide via rule draws an M4 plate that fills the SRAM's 0.096 um supply pin
and breaks the M4 width rule (M4.W.3).

Sizing
------

``SLOTS`` is set to bring eight slices and the top nearest 223,000 placed
cells. At ``SLOTS`` = 128 a slice synthesizes to about 19,400 cells and
places to 20,700, and the top places to 21,400 cells with the slices as
blocks. The clock trees and the hold buffers on the SRAM inputs (80 inputs
per macro) were expected to add about 3,000 cells per slice, for about
211,000. At the first routed pass a slice has 23,245 cells and the top
19,579, so the design has 205,539 (7.8% below 223,000). A lower ``SLOTS``
only moves the count further away, so ``SLOTS`` stays at 128, the largest
value that the plan allows. The signed-off layouts have 24,000 cells per
slice and 21,480 in the top (after the hold buffers of run r10), 213,480 in
all (4.3% below 223,000). The ECO revision has 24,011 per slice and 21,613
in the top, 213,701 in all.

RTL freeze
----------

The RTL is frozen at commit 558d036, with ``SLOTS`` = 128. The RTL itself
has not changed since it was first committed (commit 7ca3162). The outline
is frozen with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Aspect
   * - ``eca_slice``
     - 64.368 x 174.960
     - 62.208 x 172.800
     - 0.37
   * - ``eca_top``
     - 605.232 x 203.040
     - 603.072 x 201.690 (rows only outside the slices)
     - 2.98

From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

ECO revision
------------

Two functional changes are taken after netlist freeze, as scripted stages on
the routed base databases of both levels. The base RTL and scripts stay as
they are, so that make still rebuilds the base revision. The RTL changes are
patches applied to a copy of the RTL, whose synthesis is the reference that
the changed netlists are proved against. Outline, block pins, power grid,
clock tree and SRAM placement are frozen. New flops take the clock from an
existing leaf net of the tree beside them and are stitched into an existing
scan chain next to them.

The ECOs start from the base revision's routed databases: the slice's
layout of run r05 and the top's of run r10, built at commit 8a28d03, which
``make`` rebuilds from the committed sources.

The base provides for both changes. The compare operand of the grant loop is
a register of its own (``head_compare`` in ``eca_res_queue``), address 0x48
reads zero, the slice marks the dropped credit (``credit_drop`` in
``eca_credit``), and each slice keeps two spare pin positions on its north
edge, between ``free_inc`` and ``scan_out``.

Grant reserve (ECO 1)
~~~~~~~~~~~~~~~~~~~~~

A targeted slice is granted only when its free count is at least the slot
count plus 2. The head register loads ``head_compare`` with the slot count
plus 2, while ``head_decrement``, the per-tag counts in the slices and the
tracker's outstanding count keep the slot count. The add sits between the
queue entries and the head register, off the one-cycle loop, which still
compares a free count with a register. A grant at one edge lowers the count
that the next head compares at the next edge, as in the base.

A slot count of 0 or above ``SLOTS`` - 2 (126) is a count error. It is
answered by the existing rule: the sequence advances, the entry opens with
no export outstanding, nothing is granted and ``ERROR.COUNT`` is set. So
every legal request can be granted once its slices are empty, and none
waits for ever. The change is the D logic of ``head_compare``, of
``head_count_error`` and of ``head_outstanding`` (forced to zero on the new
errors), all in the top.

Credit error flag (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a sticky flag that is set when a credit names a slot that
is not sent, which is the credit that the base drops. The register port's
clear reaches the slice one cycle after the access, so the drop sets the
flag both in its own cycle and, through a register (``drop_seen``), in the
next one. A write then clears exactly the errors that a read at the same
access returns, and a drop that meets the clear leaves the flag set:

.. code-block:: none

   drop_seen    <= !core_rst_n ? 0 : credit_drop
   credit_error <= !core_rst_n ? 0 : (credit_error & !credit_error_clear) | credit_drop | drop_seen

The slice gains the output ``credit_error`` and the input
``credit_error_clear`` at its two spare north pin positions, in that order
from west to east. In the top, register 0x48 (``CREDIT_ERROR``) reads the
eight flags in bits 7:0. A write of one to bit *i* sets the clear register
of slice *i* for one cycle after the access. The eight clear registers
stand in the register block with the other registers that take the write
data across the crossing, so that the path from the held request to them
stays inside the block, and only their outputs cross the band to the
slices. The write data bits 3 to 7, which the base leaves out as unread,
join the request holding register. The read passes over the existing
register crossing, in the read data holding register, so the change adds no
crossing. ``ID`` reads version 0x02 in the ECO revision.

A core reset clears the flags and the clear registers. A register reset
leaves them, as it leaves every ``core_clk`` register.

The flag's path runs from the slice's credit register at its south edge to
a flop near its north pins, then over up to 300 um of the top band to the
register block's read multiplexer, in core cycles of 1.25 ns.

Sizes
~~~~~

ECO 1 adds 29 cells to the top: an incrementer of 7 bits, a compare of the
count with 127 and 128, and eleven gates on ``head_outstanding``. ECO 2 adds
11 cells to each slice (two flops, five gates, two port buffers, a delay
cell and a hold buffer) and 104 to the top (thirteen flops, five input
buffers, 37 decode, clear and version gates, 39 repeaters on the flag and
clear wires and 10 hold buffers). No start cell is removed, resized or moved, so both stay far
below the specification's 400 cells per level (run r11).

Spare revision
--------------

The tape-out revision (``spare``) is the ECO revision's routed layout of
both levels with spare cells added, so that a late fix can be made in metal
alone. It is a scripted stage on the ECO revision's final databases, in the
manner of the ECO stages: every start cell is locked, the spare cells take
free runs of fill with a site left open on each side, and only the new tie
nets are routed. The top is built from the spare slice's views, with the
spare slice's GDS merged.

Group content
~~~~~~~~~~~~~

A spare group holds what a one-bit register change needs, and the gate
types that ECO 1 and ECO 2 used. A register bit with a write enable, a
synchronous reset and a read-back takes one scan flop, a multiplexer
(``AOI22`` with an inverter), a reset gate and three or four gates of
address decode. ECO 1 used inverters, ``XOR2``, ``AND2`` to ``AND4`` and
``NOR2``/``NAND2`` gates. ECO 2 used two flops and five gates in a slice,
and in the top flops, two-input gates, ``NAND3``/``NAND4``, ``AO21`` and
buffers as repeaters. Every cell is of the design's main threshold voltage
(R), and the flop is the design's own scan flop.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - register bits, on a clock leaf and a scan chain once used
   * - ``INVx1``
     - 2
     - polarity, multiplexer select
   * - ``BUFx4f``
     - 1
     - repeater or load split
   * - ``NAND2xp5``, ``NOR2xp33``, ``AND2x2``
     - 2 each
     - decode, enables, reset gating
   * - ``OR2x2``, ``XOR2xp5``
     - 1 each
     - read-back merge, increment
   * - ``NAND3xp33``, ``AND4x1``
     - 1 each
     - address decode
   * - ``AOI22xp5``, ``OAI21xp5``
     - 1 each
     - multiplexer, gated compare
   * - ``TIELOx1``
     - 2
     - one for the flops' pins, one for the gates' inputs

A group is 17 spare cells and 2 tie cells. Every spare input is tied low
through a tie cell of its group, and every spare output is left open. A
spare flop's clock pin is tied low as well, so that it is on no clock tree
and no scan chain and draws no clock power, and using it is a change of
metal only.

Number and spread
~~~~~~~~~~~~~~~~~

The band's flag wires of ECO 2 needed a repeater every 60 um, so a spare is
only useful if its input and output wires stay within about that length.
Every logic cell therefore lies within 30 um (Manhattan, cell origin to the
nearest spare cell) of a group. Groups are centred on a grid that meets this
with the fewest groups.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic area
     - Grid of group centres
     - Groups
   * - ``eca_slice``
     - core 62.2 x 172.8 um less the SRAM keep-outs
     - x = 16.6 and 47.8 um, y = 15.5 um + 28.8 um steps
     - 12
   * - ``eca_top``
     - band, y = 177.1 to 202.0 um
     - y = 189.5 um, x = 18.1 um + 33.5 um steps
     - 18

Groups lie only in the slice's logic area and the top's band. None lies in
a channel between slices, over an SRAM or its halo, or in the export bus
corridor, which in the band is the run above the channel between slices 3
and 4 (x = 296.8 to 308.4 um).

The rule does not reach the top's channels and strips. The channel between
slices 3 and 4 holds, besides the export bus registers and repeaters, the
reservation queue's wave ID entries, the head and answer wave registers and
the head register's clock gate, about 1,650 cells in all, and most of them
lie 30 to 180 um from the nearest group. A metal fix there needs the band's
spare buffers as repeaters on its longer wires, or new base layers.

Fill and counting
~~~~~~~~~~~~~~~~~

The top's rows were filled without decap cells in the base flow. In the
spare stage its fill is taken out and placed again with decap cells first,
as the slice's is, and falls back to plain fill only where the router's
check finds a marker beside a decap cell.

Spare cells are counted apart from the functional cells. The size target
keeps the functional count, and the spare and tie cells are never counted as
logic toward it. A spare cell keeps its name (``spare_<group>_<kind>_<n>``)
when a metal change uses it, so it stays in the spare count.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional cells
     - Spare cells
     - Share of the level
   * - ``eca_slice``
     - 24,011
     - 228 (12 x 19)
     - 0.94%
   * - ``eca_top``
     - 21,613
     - 342 (18 x 19)
     - 1.56%
   * - whole design
     - 213,701
     - 2,166
     - 1.00%

Timing of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is held at a constant by its tie cell, so the
timer finds no clock at it. Its data pins are tied as well and its output
drives nothing, so it starts and ends no path, and no exception is written
for it. The sign-off command's clock, constraint and structure checks pass
the spare slice and top with no entry for the spares (runs of the spare
revision in the runs table), because an output that drives nothing is
neither a constant output nor an unconstrained endpoint there. A spare that
a metal change uses is an ordinary cell from then on.

Reserve disable (ECO 3)
-----------------------

``CONTROL`` bit 1, ``RESERVE_OFF``, turns the grant reserve of ECO 1 off at
run time. It is made in metal alone on the spare revision of the top,
giving the metal revision (``metal``). The slice is the spare slice, and no
cell is added, removed, resized or moved.

The reserve enters the head register in three places, all at the edge at
which a reservation loads into it: the compare operand (slot count plus 2),
the count error for counts of 127 and 128, and the outstanding count, which
that error forces to zero. The bit gates all three there, so the one-cycle
loop from the head register to ``res_grant`` is unchanged at both settings,
and a grant at one edge is still seen by the reservation behind it at the
next edge. A reservation keeps the rule with which it was loaded until it is
answered.

.. code-block:: none

   head_compare     <= next_count + (reserve_off ? 0 : 2)
   head_count_error <= count == 0 | count > (reserve_off ? 128 : 126)
   reserve_off      <= !core_rst_n ? 0 : write_control ? wdata[1] : reserve_off

The register is a spare flop in the register block, next to ``hold``, on
that block's clock leaf and scan chain. In the ECO revision's netlist the
plus 2 is an inverter on bit 1 of the compare operand and a carry chain
from that bit. Bit 1 is taken instead from an ``XOR2`` of the operand bit
with the flop's inverted output, and the carry from an ``AND2`` of the two,
so the add is 0 while the bit is set. The count error's legal term becomes
an ``OAI21`` of the two compare terms with the inverted output, buffered by
a ``BUFx4f`` because the ``OAI21`` alone drives its twelve loads with 357 ps
of slew, over the 320 ps limit. The write
needs a decode of address 0x04, a multiplexer and a reset gate, and the
read-back a decode, a ``NOR2`` and an ``OR2`` into read data bit 1. The ID
version 0x03 reconnects read data bit 8 to its base input, since the base
version 0x01 already has that bit set.

The register block (``hold`` at x = 285 um) and the head register
(``head_compare`` at x = 269 to 276 um) are both nearest group 8, which
lacks a third ``AND2``, so the compare cells come from group 7 beside it.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Cells used
   * - 8
     - 286.1, 189.5
     - the flop, ``AND2`` and ``INV`` (address bit 2) and ``AND4`` for the
       decode of 0x04 with ECO 2's decode of bits 7 to 4, ``NAND3`` for the
       write enable and ``INV`` for its inverse, ``AOI22`` multiplexer,
       ``AND2`` reset gate, ``NAND2``, ``NOR2`` and ``OR2`` for the read-back
   * - 7
     - 252.6, 189.5
     - ``XOR2`` and ``AND2`` on compare bit 1, ``OAI21`` on the legal term
       and ``BUFx4f`` to drive its twelve loads

Fifteen spare cells are used and no tie cell is removed. The inputs of a
used spare leave its tie net, and the tie cell keeps driving the others.

Respin revision
---------------

The respin revision (``respin``) is a new layout of the top with the metal
revision's function, ECO 1, 2 and 3. The metal revision's patched RTL is
synthesized, placed, clocked and routed afresh, with new base layers, inside
the frozen outline and pins. The slice is the spare slice, unchanged, with
its views and GDS. The floorplan and power grid scripts are the base
revision's, so the slices' positions, the channels, the pins and the grid
are as in every released revision, and the floorplan check holds them.
Releases 1.0 and 1.1 keep their scripts, and the respin's changes stand in
stage scripts of their own (``flow/eca_top/respin_*.tcl``).

The respin changes the flow of the top as below. The first four answer
the classes of hold-repair cells above. The rest were found by the respin's
own attempts (run r16), where a change that served hold cost setup or
sign-off read the layout otherwise than the flow.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Cause
   * - hold aim of 7 ps, in place of 15 ps
     - tree, extracted routes, FF
     - every class
   * - the hold repair pads only ends below its aim, where the router's
       repair by default also pads ends that meet it narrowly
     - tree, extracted routes, FF
     - every class: the metal top's stitch ends stood at +33.5 ps (median)
       after a 15 ps aim, and 658 buffers went on ``bk_data`` outputs that
       met hold by over 30 ps
   * - no hold repair on the global routes, whose estimates misjudge
       hold and the trunk
     - global route
     - every class
   * - band chains stitched again after the tree, leaf by leaf, and one
       delay cell at the sink of each stitch that misses the aim
     - tree
     - scan stitch
   * - trunk balanced again on the extracted wires at FF
     - after the first detailed route
     - into a slice
   * - setup repaired to 100 ps, the target of 90 ps and 10 ps for
       sign-off
     - tree, global route, extracted routes
     - the grant loop met with 28 ps once the hold buffers were gone
   * - the core reset synchronizer placed midway between the slices'
       reset stages
     - placement
     - the flow's bound on the reset bypass missed by 105 ps
   * - extraction by the open engine, with the platform's cut
       resistances, as sign-off makes it
     - extracted routes, final
     - the router's own extraction read the trunk 5 to 7% lighter, and
       a credit input held at 7 ps read -0.9 ps at sign-off
   * - a last hold repair with the fast corner alone loaded
     - after routing
     - with both corners loaded the port budgets count from another
       register than sign-off picks at FF

Scan order
~~~~~~~~~~

Placement stitches the chains as in the base, by location, and the tree is
then built from that placement. After the tree, each chain keeps its flops,
its first flop and its last flop (the last is never the first stage of a
synchronizer), and the flops between are ordered leaf by leaf. A leaf is
the net on a flop's clock pin, so a clock gate's output is a leaf of its
own. Leaves follow the order in which the placement chain first meets them,
and the flops of one leaf keep their placement order, so stitches stay
short. The chain lengths are those of placement, and only the chains 32 to
34 in the band change. The slices' chains pass through the top as before.

Each stitch is then timed at FF with the tree and placement wires. One that
misses the 7 ps aim gets one delay cell beside its sink, the smallest R
cell that covers the shortfall by its FF delay with the early derate at a
light load: ``BUFx2`` up to 13 ps, ``HB1xp67``, ``HB2xp67``, ``HB3xp67`` or
``HB4xp67`` up to 15, 21, 29 and 37 ps. The delay cells are barred from
timing repair, whose buffers crowd the pins, and are placed only here,
named ``hold_stitch_*`` so that the count of hold-repair cells takes them
in. The repair then finishes any stitch that still misses. A stitch
between two leaves is treated like any other, because an order of the
leaves by clock arrival would send about 480 stitches across the band.

Clock balance between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances the trunk as in the base, against each slice's
inner clock latency from its timing view, on estimated wires, and global
route does it again on the global routes. On the base layout both left the
slices' registers 17 ps (SS) and 30 ps (FF) later than the top's registers
once extracted. After the first detailed route, the respin therefore reads
the gap at FF on wires extracted as sign-off extracts them, and adds pad
buffers in front of the early side, one for each pad delay of the gap,
rounded to the nearest. The router
then takes the changed trunk nets again, and the repair on extracted wires
runs after it.

The port budgets count from the mean clock arrival over every register
clock pin, in which the slices are eight pins among about 4,300, so the
budgets move with the top's registers. A pad's delay at SS is about 2.2
times that at FF (23 and 10 ps), and the top's tree behind its pads grows
from FF to SS faster than the trunk and the slices' views do. With the gap
closed at FF (the slices 6.7 ps late), the slices' registers come 44.6 ps
early at SS (run r16). Each class moves with the gap, as follows, with its
worst slack in the metal and respin revisions.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold at FF
     - Setup at SS
     - Hold at FF, metal and respin
   * - ports into slices (``cr_*``, ``bk_ready``, ``scan_in``)
     - gains
     - loses
     - +35.1 ps with 459 buffers, +6.1 ps with 65
   * - slice outputs to ports (``bk_*``)
     - loses
     - gains
     - +74.2 ps, +52.5 ps (+65.6 ps at SS)
   * - top registers to slice pins
     - gains
     - loses
     - +30.2 ps, +30.4 ps (flat)
   * - slice pins to top registers
     - loses
     - gains
     - +72.7 ps, +43.5 ps (flat)
   * - ports to and from top registers
     - unchanged
     - unchanged
     - +34.6 ps, +11.0 ps

The worst setup path, ``bk_ready[7]`` into slice 7, meets with +40.9 ps at
SS in the metal revision, and 167 ps of its delay at SS are five hold
buffers. Their need at FF is the gap that the balance removes, so the path
gains more from the buffers that go than it loses to the pads: it meets
with +113.1 ps in the respin.

The core reset synchronizer drives the reset stages of all eight slices,
which stand in the row above each slice's reset pin. The respin places it
in that row midway between the first and the last stage, because the
placer put it 30 um off the middle, where the flow's bound on the reset
bypass (500 ps) missed by 105 ps at global route.

Spares and fill
~~~~~~~~~~~~~~~

The respin takes spare groups by the spare revision's rule and with its
stage script, after routing: 18 groups of the same content along the band,
on no clock tree or chain, never in the channels, over the SRAM keep-outs or
above the export corridor, with the rows filled again with decap cells. The
spares are counted apart from the functional cells.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Judged by
   * - top setup at SS with OCV, func and shift
     - at least +90 ps
     - ``[[goal]]`` in the configuration
   * - hold at FF, top and flat timing
     - at least +5 ps
     - ``[[goal]]``, ``make check-flat-timing-respin``
   * - hold at SS
     - met
     - sign-off
   * - hold-repair cells at the top
     - at most 2,000
     - ``make check-hold-repair-respin``
   * - the metal revision's targets
     - as released
     - locked limits and own checks

The size row of the README counts functional cells. The respin's count
falls with the hold buffers, while ``SLOTS`` stays at 128 and no function is
removed.

Recovery revision
-----------------

The recovery revision (``recovery``) takes back the area and power that the
hold repair of releases 1.0 and 1.1 left in the slice, which is placed eight
times, and balances the two levels' clocks at both corners. The slice is
the ECO slice's synthesized netlist, placed, clocked and routed afresh
inside the spare slice's outline and pins, with the SRAMs, keep-outs, power
grid and chain ports where the base floorplan puts them. The ECO's two
ports take the two spare places after ``free_inc``, as on the ECO layout.
The top is the metal revision's netlist, built again by the respin's flow
against the recovery slice's views and GDS. Both levels take spare groups by
the spare revision's rule. Releases 1.0 to 1.2 keep their scripts, and the
recovery's stages stand in scripts of their own
(``flow/eca_slice/recovery_*.tcl``, ``flow/eca_top/recovery_*.tcl`` and
``flow/recovery``).

Slice hold classes
~~~~~~~~~~~~~~~~~~

``make report-slice-diagnosis`` sorts the slice's hold-repair cells by the
worst hold end that each one drives, at FF in the functional mode, as the
top's report does, and gives the slice's clock latency at FF and SS and its
power at the workload by group. On the spare slice's final layout (run r18,
2,615 cells named ``hold*``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Ends
     - Slack before repair, median (ps)
     - Clock at start / end, median (ps)
   * - SRAM input
     - 196
     - 186
     - +9.0
     - 121.2 / 117.3
   * - scan stitch
     - 1,592
     - 1,420
     - +7.4
     - 124.3 / 124.8
   * - input from the band
     - 724
     - 307
     - -17.2
     - port (reference 125.5) / 125.1
   * - input from the south edge
     - 17
     - 10
     - -7.9
     - port (reference 125.7) / 127.3
   * - reset
     - 1
     - 1
     - +25.4
     - port / 133.5
   * - other
     - 85
     - 85
     - +14.8
     - 124.8 / 123.9

The causes and fixes, by class:

- SRAM inputs. All 196 cells are on ``u_pack.pixel_data`` into the write
  data. The SRAMs' clock already came 3.7 ps before the launching
  registers', and 160 of the cells went on inputs that met the SRAM's 50 ps
  hold but not the 15 ps aim. Each SRAM's clock buffer is moved up the
  register tree one level at a time until its inputs meet the aim by the
  clock's arrival alone. It stops a level early where the input setup at
  SS would fall below the setup margin or the read data's hold below the
  aim.
- Scan stitches. 870 cells join flops of one leaf that met hold by 9.4 ps
  before repair, and 473 join two leaves, the capturing one 3.7 ps later.
  The chains are stitched again after the tree in leaf order, as in the
  respin's band, and a stitch that still misses the aim gets one delay cell
  beside its sink.
- Inputs from the band and from the south edge. Every end missed hold
  before repair. The port budget's minimum delay of zero counts from the
  reference register's early clock, and hold is checked at the capturing
  register's late clock plus the library's hold and the 8 ps uncertainty,
  which leaves the bare path from the pin about 17 ps short at FF. The
  budget is fixed, so each input that misses gets one delay cell in front
  of the loads that miss, sized for the worst of them, in place of a string
  of two or three repair buffers.
- Reset and other. The copy registers of ``exp_data`` loaded from a
  neighbour on the same leaf met hold by 14.8 ps, so only the aim put
  buffers there. The derived aim is their fix.

The slice's tree builder already balances gated branches against the rest
of the tree, so no clock gate of the slice is moved (the tree stage logs
each gate's arrival against the ungated registers' mean).

The slice's aim is derived as the top's was, from what its flow's final
report, its sign-off and flat timing read at FF on the same layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair aim
     - Flow's final report
     - Sign-off
     - Flat, inside the slices
   * - r05, r10 (base slice)
     - 15 ps
     - +12.8 ps
     - +12.3 ps
     - +12.8 ps
   * - r11 (ECO slice)
     - 15 ps
     - +11.4 ps
     - +11.3 ps
     - not kept
   * - r13, r16 (spare slice)
     - 15 ps
     - +11.4 ps
     - +10.5 ps
     - +12.8 ps
   * - r19 (recovery slice)
     - 6 ps
     - +6.7 ps
     - +6.7 ps
     - +6.7 ps

Sign-off read up to 0.9 ps below the flow, and flat timing read no worse
than sign-off inside the slices. The recovery, which repairs last on
extracted wires at FF alone, read the same +6.7 ps in its flow, at
sign-off and flat. The target of +5 ps therefore needs an aim
of 5 + 0.9 = 5.9 ps, which is rounded up to 6 ps. The recovery extracts the
routed slice as sign-off does and repairs hold last with the fast corner
alone in each mode, as the respin does for the top. The 8 ps hold
uncertainty and the SRAM's 50 ps hold stay in the constraints.

SRAM clock point
~~~~~~~~~~~~~~~~

The SRAMs' clock pins are taken off the tree while it is built, and each
SRAM then gets a ``BUFx12f`` beside its clock pins, fed from the nearest
leaf whose early arrival is no later than the registers' mean, as in the
base. The recovery then moves that buffer's input up the register tree one
level at a time, while the SRAM's data inputs miss the hold aim on
placement wires. Each step is kept only if the inputs' setup at SS stays
above the setup margin (150 ps) and the read data's hold stays above the
aim. The SRAM's inputs come from registers one stage away, with about
450 ps of setup to spare at SS, so the step costs the setup into the SRAM
nothing that matters. The read data leaves the SRAM earlier by the same
step, which the read path's setup gains and its hold can spare, since the SRAM's
clock-to-output is 218 ps in its typical view (196 ps with the early derate).
The SRAM has a typical view only, so its hold, its clock-to-output and every
slack through it are estimates at FF and SS, as in every revision.

Slice tree
~~~~~~~~~~

The tree builder's own choice of ``BUFx12f`` for the leaves drove about 19
flops each and spent clock power on its own internal energy. The recovery
names ``BUFx6f`` as the leaf buffer, which meets the slew limit at that
load. On the placed recovery slice this took the estimated clock power from
2.79 to 2.61 mW at FF and the latest register's insertion delay at SS from
309 to 300 ps. The skew bound stays at 60 ps: a bound of 20 ps gave a
lower insertion delay but 26% more tree buffers, and more clock power than
the spare slice (run r19).

Clock balance between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' registers take ``core_clk`` from the trunk's root
(``clock_trunk_root``, ``BUFx16f``) above the middle of the slice row.

.. list-table::
   :header-rows: 1

   * - Path
     - Cells and wires
   * - root to a slice's registers
     - the trunk's halves and splits with ``BUFx16f`` repeaters at most
       80 um apart on double-width wires, a tap above the slice's clock
       pin, then the slice's own tree: a ``BUFx12f`` root, ``BUFx6f`` to
       ``BUFx12f`` levels on M4 to M6, the clock gates, and ``BUFx6f``
       leaves
   * - root to the top's registers
     - the pads behind the root, then the top's own tree of ``BUFx2`` to
       ``BUFx24`` cells and its clock gates

A cell's delay grows about 2.2 times from FF to SS, and a wire's not at
all, since the kit has one set of extraction rules. The slices' path holds
the trunk's long wires and the slice tree's M5 runs, so it grows less: the
slice's registers' mean late arrival from its clock pin is 143.7 ps at FF
and 261.8 ps at SS (1.82 times). The respin's pads were ``BUFx4f`` cells
beside the root with a few microns of wire each, which grow 2.2 times (10
to 23 ps in the respin, 13 to 29 ps on placement wires in the recovery). A
trunk balanced with such pads at one corner drifts at the other by about
16 ps for each pad: the respin's nine pads, balanced at FF, left the
slices' registers 24.3 ps early at SS in the flat clock report.

The recovery therefore uses two kinds of pad, and sets one corner with
each:

- A cell pad is the respin's ``BUFx4f`` beside the root.
- A stretch pad is built as the trunk is, a ``BUFx16f`` driving a
  double-width wire of one trunk step (80 um) along the band, the next one
  back. It grows about as much as the trunk and the slices' trees do (47
  to 66 ps on placement wires, 1.40 times).

The tree stage measures the gaps at SS and FF with no pad, and one pad of
each kind, and places the numbers of each that make the larger of the two
gaps least. Global routing does it again on its routes. On the extracted
wires after the first detailed route, the number of cell pads is set again
the same way, and the last cell pad then takes the master, from ``BUFx12f``
to ``HB2xp67``, that leaves the larger gap least. The trunk is balanced to
the slice's registers' mean late arrival at each corner, which the slice's
flow writes beside its views. The midpoint of the view's earliest and
latest clock paths, which the respin used, now lies 20 ps below the
registers, since the SRAMs are clocked early on purpose.

The skew between the levels is read from the flat clock report of the
routed layout (``make check-clock-levels-recovery``) as the largest
difference between one slice's mean register arrival and the top's, at SS
and at FF. The slices differ among themselves by up to 9 ps, so the balance
must leave each corner's mean gap within about 15 ps.

Gated leaves
~~~~~~~~~~~~

The tree builder balances the branches behind clock gates against the rest
of the tree on placement wires. The tree stage then compares each gate's
registers with the ungated registers' mean, and moves a gate whose
registers come later up the tree one level at a time, as long as its enable
keeps its setup margin. The slice's gates came within 16 ps of the mean
and the top's within 3 ps, and none moved: a level up overshot by more, or,
for ``u_gate_exp`` in the slice, cost its enable the setup that the slice's
worst path holds. On the extracted wires of the routed layouts each gate
is compared again, now with the registers that its own registers feed, and
the buffers below a gate whose registers come over 10 ps later are upsized
while that gains. A gate is not moved there, since a clock net that gains a
load has no extracted wire until it is routed again.

The grant loop's head register is the reservation queue's ``head_*``
registers behind ``u_head_gate``. The placer spreads them down the channel
between slices 3 and 4, towards the reservation port, over 175 um. Kept in
the band above the channel, beside the loop, they sent their entries' wires
up the channel instead, and global routing overflowed on 92 edges there
(run r19), so the recovery keeps the respin's placement of the queue.

Grant loop
~~~~~~~~~~

The loop's worst path runs from the head register's ``head_compare``
through the compare, the mask and a chain of five full adders into a free
count. On run r19's layout its launch came 95.6 ps (late) after its
capture (early) at SS, but 39.2 ps of that is clock reconvergence
pessimism that the report gives back: past their common tree point the
head register's gated branch is about 34 ps longer than the free count's,
and the 5% derates add 23 ps. The larger part is the data path, 1,032 ps
at SS through 26 cells, nearly all of the smallest drive in the RVT and
LVT flavours, which the repair leaves alone because it aims at the top's
setup margin of 100 ps.

The recovery top therefore has a ``loop`` stage after routing. With the
slow corner alone loaded and the wires extracted as sign-off extracts them,
the cells on the loop's paths below +215 ps (the target and 15 ps) take
their SLVT flavour, round by round, leaving out clock cells, registers,
buffers and hold-repair cells. The flavours share a footprint and pin
shapes, so no wire changes. On run r21 this took 144 cells and the loop
from +106.4 to +265.3 ps; flat timing read +266.1 ps, and the top's SLVT
share rose from 2.84% to 3.68%.

Hold-repair buffers on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's repair buffers are placed on the tree stage's placement wires and
on the global routes. On the extracted wires some are no longer needed: on
run r19's final layout, 34 of 113 had a hold slack at FF at their output,
less their own delay, at least 1 ps above the aim in both modes. The
functional mode's FF hold stage therefore first removes such buffers, the
largest margin first, taking each removed buffer's delay from the margin of
every repair buffer ahead of or behind it on its data paths, routes the
changed nets and extracts again, and only then runs its repair. On run r21
it removed 33; the repair added 2 back and the shift mode's stage 1, and
the top holds 193 hold-repair cells against its target of 200.

The reservation queue's entries take ``res_data`` with a minimum input
delay of zero, like the slice's inputs from the band, so the same fix
applies at the top: one delay cell for each input that misses the aim,
sized for the worst of its loads.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Judged by
   * - hold-repair cells
     - at most 600 in the slice, 200 in the top
     - ``make check-hold-repair-recovery``
   * - slice setup at SS with OCV, func and shift
     - at least +139 ps
     - ``[[goal]]`` in the slice's configuration
   * - top setup at SS with OCV, func and shift
     - at least +90 ps
     - ``[[goal]]`` in the top's configuration
   * - hold at FF, each level and flat
     - at least +5 ps, and met at SS
     - ``[[goal]]``, ``make check-flat-timing-recovery``
   * - skew between the levels, flat, SS and FF
     - at most 20 ps
     - ``make check-clock-levels-recovery``
   * - grant loop, flat at SS
     - at least +200 ps of setup
     - ``make check-grant-loop-recovery``
   * - slice power at the workload
     - below the spare slice's 26.94 mW
     - ``[[goal]]`` (``power_mw``), ``make report-slice-diagnosis``
   * - the respin's targets
     - as released
     - locked limits, ``make checks-recovery``

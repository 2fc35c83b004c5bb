Integration notes
=================

Usakos-ECA is delivered as one hard block, ``eca_top``, with the eight
``eca_slice`` partitions inside it. One instance serves one shader engine,
so a chip with four engines places it four times. This page gives what the
chip needs around it. The ports, transactions and registers are in the
interface specification.

Outline and pins
----------------

The outline is 605.232 x 203.040 um, frozen with the RTL, and is the same
in all four revisions (base, ECO, spare and metal). The long edge faces
south, toward the crossbar. The ECO revision keeps every pin of the top;
its slices gain two ports at spare places of their north edge, inside the
block. The spare and metal revisions keep every pin of the ECO revision.

The pin order is one table, ``flow/pin_order.csv``, read by the floorplan
scripts of both levels. Along the south edge, from west to east, lie backend
0's to backend 7's read-out (``bk_*``) and credit (``cr_*``) pins, each group
directly below its slice, LSB west. The export bus and reservation pins lie
between backend 3's and backend 4's groups, on M7. The register port, both
clocks, both resets and the test ports lie on the north edge, with each
slice's scan pins above that slice.

Signal pins use M5 and M7. The block routes signals up to M7 and uses M8
and M9 for its supply mesh.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Relation
   * - ``core_clk``
     - 1.25 ns
     - north edge, center
     - the block's port budgets count from the mean arrival at its port
       registers
   * - ``reg_clk``
     - 5 ns
     - north edge, center
     - asynchronous to ``core_clk``

In scan shift both clocks run at 10 ns with ``scan_en`` and ``test_mode``
at 1.

The ``core_clk`` tree is a trunk with one tap a slice, balanced against the
slices' own trees. From the ``core_clk`` pin the insertion delay to the
registers is 495 ps on average at SS (478 to 514 ps in the top's band, slice
means 529 to 536 ps) and 263 ps at FF (slice means 299 to 306 ps), from
``make clock-levels-eca_top`` on the base layout of run r10. The ECOs add
flops to existing leaves and leave the tree as it is. The spare flops are on
no clock tree. ``reg_clk`` reaches only the register side of the register
port.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time, asynchronously to either clock, for at least two
cycles of their own clock. Each resets its own domain only, through a
synchronizer in the block, so a reset acts a few edges after its pin falls
and the block keeps working until then. In the table below the first
rising edge of the domain's clock after the fall is the first, and the
later of two edges applies when the fall meets the synchronizer's setup or
hold window.

.. list-table::
   :header-rows: 1

   * - Side
     - Until the reset acts
     - Reset acts at
   * - upstream
     - reservations and beats are accepted and reservations may be
       answered
     - third or fourth ``core_clk`` edge after ``core_rst_n`` falls:
       ``res_ready``, ``exp_ready`` and ``res_grant`` are registered low
   * - backends
     - beats are read out and credits are taken
     - fourth or fifth ``core_clk`` edge, one edge after the top: every
       bit of ``bk_valid`` is registered low
   * - register master
     - accesses start and complete
     - third or fourth ``reg_clk`` edge after ``reg_rst_n`` falls:
       ``csr_ack`` is registered low. A core reset holds every access from
       the top's edge on.

What the core accepts up to and including the edge at which its reset acts
is lost with the rest of its state, and a grant registered before the top's reset counts as a grant
before the reset. The upstream must not send the first reservation after a
core reset until every beat of the waves granted before the reset has been
sent, and a backend must discard the credits that it owes for every beat
that it has taken up to and including the edge at which its ``bk_valid`` is
registered low. The block's own ready signals hold off every transfer while
either level of the core is in reset, so no other sequencing is needed.

In the ECO revision a core reset also clears the credit error flags; a
register reset leaves them. In the metal revision a core reset also clears
``CONTROL.RESERVE_OFF``, so the grant reserve is on after every core reset.

Registers
---------

The register maps of both revisions are in the interface specification. The
ECO revision reads version 0x02 in ``ID`` and adds ``CREDIT_ERROR`` at 0x48,
which reads zero in the base revision, and it refuses a reservation with a
slot count above 126 (``SLOTS`` - 2) as a count error, where the base
refuses only counts above 128. The spare revision is the ECO revision with
spare cells, and reads version 0x02 as well. The metal revision reads
version 0x03 and adds ``CONTROL.RESERVE_OFF`` (bit 1), which turns the
grant reserve off while set. Software tells the revisions apart by the
version.

Scan
----

The block has 35 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` and ``test_mode`` at 1 at 10 ns. Chains 0 to 31
are the slices' four chains each (slice *i* on chains 4i to 4i+3, about
1,640 flops each), with their pins above that slice. Chains 32 and 33 hold
the top's ``core_clk`` flops and chain 34 its ``reg_clk`` flops. No chain
mixes the clocks, and no spare flop is on a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - ECO and spare revisions
     - Metal revision
     - Respin revision
     - Recovery revision
   * - 0 to 31 (slice *i* on 4i to 4i+3)
     - 1,642, 1,643, 1,643 and 1,644 flops in every slice
     - the same
     - the same
     - 1,643 flops each, inverting
   * - 32
     - 2,109 flops, inverting
     - 2,110 flops, straight (``RESERVE_OFF`` after ``hold``)
     - 2,106 flops, straight
     - 2,106 flops, straight
   * - 33
     - 2,102 flops, straight
     - the same
     - 2,106 flops, straight
     - 2,106 flops, straight
   * - 34
     - 63 flops, inverting (58 in the base revision)
     - the same
     - the same
     - the same

The output of a flop is inverted, so a chain inverts its data when it holds
an odd number of flops. ``make check-scan`` flushes and shifts every chain
of the final netlist and states each chain's length and polarity. The
respin stitches chains 32 to 34 again after its clock tree, leaf by leaf, so
their order differs from every other revision's, and test patterns must be
made from the respin's own netlist.

Power
-----

The block has one supply pair, VDD and VSS. The top's mesh on M8 and M9 is
fed at every bump of the chip's pattern, on the straps under each bump. The
block was analysed with VDD and VSS bumps alternating on a 50 um grid
centred on the die, with 16 um pads. M9 carries 1.8 um straps in VDD and
VSS pairs every 6.25 um, one pair centred under each bump position, so a
pad of that size covers two or three straps of its net. A bump pattern
with the same net's bumps further apart needs the drop to be analysed
again. The 32 SRAMs draw about 192 mW at full activity (6 mW each). The
static IR-drop budget is 3% per rail, 0.5% inside a slice and 2.5% from the
bumps to the slice pins and the top's cells.

Sign-off counts each SRAM at 6.1 mW and the block at 220.9 mW at the
workload (base revision, run r10), and the respin at 220.65 mW with the
same drop (run r16). With that pattern the static drop is
0.22% in a slice and 1.34% from the bumps to the slices and the top's cells,
1.56% added up. The ECO revision adds 11 cells to each slice and 117 to the
top and draws the same power within 0.1%. The spare and metal revisions draw
220.95 mW with the same drop (run r13), since the spares only leak.

Views
-----

The hand-off views of both levels are built by ``make handoff`` into
``build/handoff/<revision>/<level>/``, one folder for each revision in
``HANDOFF_REVISIONS`` (``base``, ``eco``, ``spare``, ``metal``, ``respin``
and ``recovery``). ``make handoff-base`` builds the base revision alone. The base
revision is read from ``build/eca_slice`` and ``build/eca_top``, and every
other one from ``build/<level>_<revision>``, except that the metal and
respin revisions' slice is the spare slice. The spare set is the tape-out
set of release 1.1, the metal set is that set with the metal fix, and the
respin set is the tape-out set of release 1.2. The ECO, spare, metal and
respin revisions use the ECO revision's constraints in ``constraints/eco``,
and the base ones where that folder has none. The rule reads each final layout as
it stands and never starts the flow, so the layouts must be built first. It
stops when an input is missing, when a session of the router fails or when
one of the checks below fails. ``MANIFEST.txt`` in each revision's folder
lists every file with its size in bytes and its SHA-256, and a rebuild
gives the same manifest. The respin's SPEF files are copies of its final
extraction with the ``*DATE`` line emptied, as the other revisions' are
written, so that the date of a build does not change them. The rule's
sessions are in ``scripts/handoff_views.tcl`` and its checks in
``scripts/handoff_check.py`` and ``scripts/pin_order.py``.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Corners or modes
     - Compared with
     - For the integrator
   * - netlist, ``<level>.v``
     - a copy of the final stage's netlist
     -
     - the signal pins of the final DEF
     - Fillers are left out, and so are the slice's decaps and the top's
       taps. The slice's netlist keeps its taps, which carry no logic. The
       top instantiates ``eca_slice`` eight times, so both netlists are read
       together.
   * - abstract, ``<level>.lef``
     - The slice's is a copy of the routed view that the top was built
       with. The top's is written by ``write_abstract_lef`` in a session of
       its own on the final database.
     -
     - the layer and rectangle of every signal pin in the final DEF
     - Each abstract blocks every layer that its level uses over the whole
       outline, M1 to M6 in the slice and M1 to M9 in the top. Signal pins
       lie on the edges on M5 and M7. VDD and VSS are the M6 straps of the
       slice and the M9 straps of the top.
   * - timing model, ``<level>_<corner>.lib``
     - ``write_timing_model`` in one session for each corner, on the final
       database with that corner's SPEF and the functional constraints
       without port drivers. The top's session reads the slice's model of
       the same corner.
     - slow, typical, fast
     - the DEF's pins, the views that the top was built with (slice), and
       the worst setup path between registers in the final stage
     - The models describe the functional mode. Their inputs are
       characterized from a port with no driver, so the chip times its own
       drivers. The router leaves path exceptions with ``-through`` or
       ``-to`` out of a model and warns of it in the top's sessions, so the
       top's models can be tighter than its layout.
   * - GDS, ``<level>.gds``
     - a copy of the final stage's GDS, which in the top already holds the
       slice's layout as the cell ``eca_slice``
     -
     - the cell list of the top's GDS, read with KLayout, and the slice's
       own GDS
     - The kit has no layout for ``fakeregfile_128x64``, so its 32
       instances are empty cells that the SRAM's layout must fill.
   * - parasitics, ``<level>_<corner>.spef``
     - copies of the final stage's extraction, and for the top's typical
       corner an extraction in a session of its own on the final database
     - slow, typical, fast
     - the slow corner's file of the same level
     - The kit has one set of extraction rules. Each file holds one level,
       so the slice's file is read into every ``eca_slice`` instance of the
       top (``read_spef -path``).
   * - constraints, ``<level>_<mode>.sdc``
     - ``write_sdc`` in one session for each mode, after the mode's source
       constraints are read on the final database with its slow and fast
       SPEF. They are written, not copied, because the source files take
       their port budgets from a procedure that the sign-off command provides.
     - func, shift
     - the worst slacks with the source constraints, after the written
       file is read back on the same layout
     - Port delays count from the clock pin of one register of each clock,
       near the mean clock arrival at both corners (``-reference_pin``).
       Sign-off picks that register at each corner, so its slacks can
       differ by a few picoseconds. The driving cell names the slow
       library.
   * - pin order, ``eca_top_pins.csv``
     - ``scripts/pin_order.py`` from the top's final DEF, with the edge, the
       layer and the order along the edge from west to east of every signal
       pin
     -
     - the crossbar's order
     - The check holds backends 0 to 7 from west to east on the south edge
       with ``bk_*`` and ``cr_*`` together, the export and reservation pins
       between backends 3 and 4, the register port, clocks, resets and test
       ports on the north edge, and LSB west in every bus except the scan
       buses. The supply pins are given by the abstract.

Spare cells
-----------

The spare and metal revisions carry spare cells for late fixes in metal: 12
groups in each slice, on two columns 31 um apart and six rows 28.8 um apart
in the logic area, and 18 groups along the top's band, 33.5 um apart, none
in a channel, over an SRAM or above the export bus channel. Every logic cell
of a slice and of the band lies within 30 um of a spare. A group holds 17
cells of the main threshold voltage (two ``SDFHx1`` scan flops, two
``INVx1``, a ``BUFx4f``, two each of ``NAND2xp5``, ``NOR2xp33`` and
``AND2x2``, and one each of ``OR2x2``, ``XOR2xp5``, ``NAND3xp33``,
``AND4x1``, ``AOI22xp5`` and ``OAI21xp5``) and two ``TIELOx1`` tie cells.
Cells are named ``spare_<group>_<kind>_<n>``, for example
``spare_08_flop_0``.

Every spare input is tied low through its group's tie cells, every output
is open, and a spare flop's clock, scan enable and scan input are tied too,
so the spares draw only leakage. A metal change moves inputs of a spare from
its tie net to the signals it needs and connects its output. A spare flop
takes its clock from a leaf net of the tree beside it and is stitched into
the scan chain after a flop on that leaf. The metal revision uses 15 spares
of groups 7 and 8 in the top, and the spare list that its stage writes
(``spares_used.txt``) names them.

The base revision's views, built by ``make handoff`` in run r25 from the
final layouts with the reset mend, gave the results below. The sign-off
runs of the same layouts reported 158.4 ps of setup slack at the slow
corner and 12.3 ps of hold slack at the fast corner in the functional mode
for the slice, and 40.4 ps and 16.7 ps for the top. The table compares the
read-back slacks with the final stage's own report.

.. list-table::
   :header-rows: 1

   * - Comparison
     - ``eca_slice``
     - ``eca_top``
   * - netlist ports and LEF pins equal to the DEF's signal pins
     - 620 of 620
     - 2,876 of 2,876
   * - LEF pin layers and rectangles equal to the DEF's
     - 620 of 620
     - 2,876 of 2,876
   * - pins of each timing model
     - 620
     - 2,876
   * - timing models against the views that the top was built with
     - identical at every corner
     -
   * - minimum period of ``core_clk`` in the slow model
     - 1,095.8 ps, which is 1,250 ps less the final stage's worst slack of
       154.2 ps between registers
     - 1,054.4 ps (``reg_clk`` 414.0 ps)
   * - GDS cells
     -
     - 254 cells, ``eca_slice`` placed 8 times with the 278,171 shapes,
       350,065 instances and box of its own GDS
   * - typical and fast SPEF against the slow one
     - identical
     - fast identical, typical with equal total capacitance on all 24,468
       nets and other resistor networks on 9
   * - func constraints read back, setup and hold at slow
     - 154.2 ps and 29.1 ps
     - 34.4 ps and 43.5 ps
   * - func constraints read back, setup and hold at fast
     - 285.6 ps and 12.8 ps
     - 341.0 ps and 17.3 ps
   * - the final stage's slacks in the same order
     - 154.2, 27.2, 285.5 and 12.8 ps
     - 43.5, 43.5, 347.4 and 17.5 ps
   * - shift constraints read back, setup and hold at slow
     - 6,723.3 ps and 29.1 ps
     - 258.1 ps and 43.5 ps
   * - pin order
     -
     - 2,876 pins in the crossbar's order, 2,725 on the south edge and 151
       on the north

The ECO revision's views, built from its final layouts in run r25, passed
the same checks. The slice has 622 pins in its netlist, abstract and timing
models, two more than the base, and its models equal the views that the ECO
top was built with. The top keeps its 2,876 pins in the crossbar's order,
its GDS holds the ECO slice with the shapes of its own GDS, and its
functional constraints read back give the source's worst slacks (38.9 ps
of setup at SS, 14.3 ps of hold at FF).

The spare and metal revisions' views, built from their final layouts in
run r25, passed the same checks. The spare slice keeps the ECO slice's 622 pins
and its models equal the views that the spare and metal tops were built
with. Both tops keep their 2,876 pins in the crossbar's order, their GDS
hold the spare slice with the shapes of its own GDS, and their functional
constraints read back give the source's worst slacks (spare 38.9 ps of
setup at SS and 14.3 ps of hold at FF, metal 38.6 ps and 15.6 ps). The
metal top's slow model gives a minimum ``core_clk`` period of 1,134.6 ps
against the spare top's 1,113.6 ps; run r13 traced the difference to the
new paths of ``RESERVE_OFF`` into the head register and read data bit 1.

The top's typical extraction is made with the typical libraries alone,
because the extraction moves a few values with the libraries loaded. It
differs from the slow file only in the resistor networks of 9 nets. Each
check is seen to fail on a spoiled input with ``make handoff-bad``. The pin
order check rejects the top's DEF with ``bk_valid[3]`` and ``bk_valid[4]``
swapped (3 faults), the GDS check rejects a copy of the top's GDS with the
``eca_slice`` cell emptied, and the comparison rejects an abstract with
``bk_valid[0]`` moved 100 um east.

Respin revision
---------------

The respin is a new layout of the top with the metal revision's function,
ECO 1, 2 and 3, and the spare slice. For chip integration its edge is the
metal revision's: the outline, the 2,876 pins with their layers and shapes,
the pin order and the supply straps are the same, and the sign-off
configuration holds them against the metal top (``[frozen]``). The register
map, the ``ID`` version (0x03) and every behaviour at the ports are the
metal revision's.

What changes is inside the outline. The top's netlist, timing models,
SPEF and GDS are new, and so are the top's scan chains 32 and 33 (2,106
flops each, straight) and their order, so test patterns come from the
respin's netlist. The top's clock tree is deeper: the insertion delay to
the top's registers is 524 ps at SS against 467 ps, with 25.6 ps of skew,
and the port budgets count, as before, from the register nearest the mean
arrival. The top has 17,410 functional cells and 342 spare cells in 18
groups along the band, by the spare revision's rule, every logic cell of
the band within 27.6 um of a spare. The respin's three SPEF corners are
one extraction by the open engine, as sign-off makes it, since the kit has
one set of rules.

The respin's views, built by ``make handoff`` from its final layout in run
r25, passed the checks above: 2,876 pins in the crossbar's order in
the netlist, abstract and timing models, the GDS holding the spare slice
with the shapes of its own GDS, and the functional constraints read back
with the source's worst slacks (111.2 ps of setup at SS and 5.8 ps of hold
at FF). The top's slow model gives a minimum ``core_clk``
period of 1,125.5 ps.


Recovery revision
-----------------

The recovery revision rebuilds both levels with the metal revision's
function, ECO 1, 2 and 3. For chip integration its edge is the respin's:
the top's outline, its pins with their layers and shapes, the pin order and
the supply straps are the same, and the top's configuration holds them
against the respin top (``[frozen]``). The slice's outline, its pins and
pin order, the SRAMs' places and orientations, the keep-outs and the
power grid are the spare slice's, which the slice's configuration and
``make check-floor-recovery`` hold. The register map, the ``ID`` version
and every behaviour at the ports are the metal revision's.

Inside the outlines both levels' netlists, timing models, SPEF and GDS are
new. The slice's hold-repair cells fell from 2,615 to 377, and the slice's
clock tree has ``BUFx6f`` leaves and clocks its SRAMs ahead of its
registers on purpose, so the slice's timing model gives an earliest inner
clock latency of 89.5 ps at FF, set by the SRAMs, against a mean at the
registers of 143.7 ps. The top balances its trunk to that mean at both
corners, with cell pads and stretch pads behind the root. The slices' chains hold
1,643 flops each and invert, where the spare slice's chains 0 and 3 held
1,642 and 1,644 and were straight. The top's chains 32 to 34 keep the respin's lengths (2,106, 2,106 and 63
flops), and every chain's order is new, so test patterns come from the
recovery's netlists. The top's netlist holds 144 cells of the grant loop
in the SLVT flavour (3.68% of the top's cells are SLVT), which leak more
than the RVT and LVT cells they replace; sign-off's power at the workload
read 219.57 mW, as before, since the 33 repair buffers removed in the same
run weigh as much (run r21).

Each level's Liberty views are written one corner a session, from
constraints without the port drivers, since with several corners loaded a
fast view takes the slow corner's clock-to-output. The recovery slice's
fast view gives clock-to-output delays of about 170 to 365 ps over its
tables' first rows, against about 310 to 765 ps in its slow view.

The recovery's views are built by ``make handoff-recovery`` and sit in
``build/handoff/recovery``. Its SPEF files, at both levels, are one
extraction by the open engine, as sign-off makes it, copied for each
corner with the ``*DATE`` line emptied.

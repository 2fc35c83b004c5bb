Integration notes
=================

Usakos-ECA is delivered as one hard block, ``eca_top``, with the eight
``eca_slice`` partitions inside it. One instance serves one shader engine,
so a chip with four engines places it four times. This page gives what the
chip needs around it. The ports, transactions and registers are in the
interface specification.

Outline and pins
----------------

The outline is 605.232 x 203.040 um (before the outline is frozen at RTL
freeze this follows the synthesized area, see the design plan). The long
edge faces south, toward the crossbar.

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

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time, for at least two cycles of their own clock. Each
resets its own domain only. After a core reset the upstream must not send
the first reservation until every beat of the waves granted before the
reset has been sent, and the backends must discard the credits that they
owe. The block's own ready signals hold off every transfer while either
level of the core is in reset, so no other sequencing is needed.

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

Views
-----

The hand-off holds, for the base and ECO revisions of each level: GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF and
the SDC of each mode, all built by make. At this stage the slice's LEF and
Liberty are written from its placed database for the top's placement only,
and the routed views are not built yet.

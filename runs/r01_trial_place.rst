r01: first placement of both levels
===================================

Sources at the commit that adds this record, ``SLOTS`` = 128. Synthesis at
the slow corner, scan swap after the floorplan, chains stitched after global
placement, timing-driven placement with repair at 1.25 ns, ideal clocks.

Result
------

Both levels place with positive slack at the slow corner, within the 5% of
the period (62 ps) asked of the trial netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - Utilization
     - SLVT share
     - Cells
   * - ``eca_slice``
     - +160
     - 46.9%
     - 0.0%
     - 20,708
   * - ``eca_top``
     - +129
     - 77.1% (slices counted)
     - 1.6%
     - 21,402

The slice's worst path runs from one per-tag unlanded counter through the
landing decrement into another tag's counter (1,109 ps of arrival), which
is the count check of the allocate stage. The top's worst setup group is the
recovery check of the slice reset registers against the core reset
synchronizer, with 129 ps to spare.

Cell count and ``SLOTS``
------------------------

A slice places to 20,708 cells and the top to 21,402 with the slices as
blocks, 187,066 in all. The top doubles from synthesis to placement because
the export bus is buffered along the band and at the pins. The clock trees
and the hold buffers of 80 SRAM inputs per macro are expected to add about
3,000 cells per slice, which gives about 211,000. ``SLOTS`` is already at the
largest value allowed (128), so it stays there, and the count is measured
again at the first routed pass.

Not run
-------

Clock tree, hold repair, routing and every sign-off check beyond lock,
design, bench and the early constraint checks.

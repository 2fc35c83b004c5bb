r13: spare cells and ECO 3 in metal
===================================

The spare revision adds spare groups to the ECO revision's final layouts of
both levels (``flow/eca_slice/spare.tcl``, ``flow/eca_top/spare.tcl``, with
the group procedures in ``flow/spare/spare.tcl``). The metal revision makes
ECO 3 (``CONTROL.RESERVE_OFF``) on the spare top by rewiring spares alone
(``flow/eca_top/metal_reserve_off.tcl``). ``make spare-layout`` and
``make metal-layout`` run the stages, and ``signoff/eca_slice_spare.toml``,
``signoff/eca_top_spare.toml`` and ``signoff/eca_top_metal.toml`` judge
them under ``[frozen]``.

Spare stage
-----------

Every start cell is locked. Each group's 19 cells are wished at the group
centre and take the nearest free runs of fill with a site to spare on each
side, restricted to the slice's core or the top's band less the export
corridor. Only the new tie nets are routed.

.. list-table:: from the stages' reports (``spare.txt``) and the sign-off's
   [frozen] figures
   :header-rows: 1

   * - Level
     - Groups
     - Cells added
     - Fill taken out
     - Nets routed
     - Removed, resized, moved
   * - ``eca_slice``
     - 12
     - 228
     - 222
     - 24 tie nets (44 rerouted in all)
     - 0, 0, 0
   * - ``eca_top``
     - 18
     - 342
     - 1,405
     - 36 tie nets (65 rerouted in all)
     - 0, 0, 0

The slice's gaps were filled with decaps first, as its rows already were.
The top's fill was taken out and placed again with decaps first (61,546
fill and decap cells); the router cleared every marker with the decaps in,
so no row fell back to plain fill.

Two attempts failed on the way. The top's first version checked the fill
for markers before routing, as the slice's route stage does, and found 27:
shorts and spacing faults between the spare flops' M2 shapes and existing
M2 wires that run over the fill. Those are the router's to clear, so the
check moved after routing (63 violations in the first pass, none after the
fourth). The second version called ``remove_fillers`` while the fill was
still locked by the ECO procedures, which removes nothing, so the decaps
went only into the 270 gaps left by the spares. The fill is now unlocked
before it is taken out.

ECO 3 in metal
--------------

The stage takes 15 spares of groups 8 and 7 (``spares_used.txt``): the flop
on ``hold``'s clock leaf and after it on chain 32, the decode of 0x04, the
write enable, the multiplexer and reset gate, the read-back into read data
bit 1, and the ``XOR2``, ``AND2``, ``OAI21`` and ``BUFx4f`` on the compare
operand and the legal term. Read data bit 8 is reconnected to its base input for the
version 0x03. No cell is placed, legalized, repaired or filled, and 39 nets
are touched, 24 of which had wires.

The first version drove the legal term's twelve loads from the ``OAI21``
alone. Sign-off's electrical check failed it with 13 pins over the slew
limit at SS (``eco_count_error/B`` at 357 ps, limit 320 ps), so the group's
``BUFx4f`` now drives those loads, and the electrical check passes.

The router's first call ended with 747 violations and the further calls
cleared them (210, 45, 21, 18, then none). To do so it ripped up and routed
again 594 nets in all, 41 of them clock nets, so every metal layer from M1
to M7 changes; the supply nets and everything below M1 do not.

.. list-table:: wiring of the metal top against the spare top
   (``scripts/wiring_diff.py``)
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - shapes added or removed
     - 418
     - 5,300
     - 4,608
     - 3,324
     - 2,997
     - 1,125
     - 188

Timing of the changed paths
---------------------------

``make report-eco-paths``, flat, func mode, worst path of each group, spare
revision before and metal revision after:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, spare
     - Setup at SS, metal
     - Hold at FF, spare
     - Hold at FF, metal
   * - grant loop
     - +240.6 ps
     - +240.9 ps
     - +55.4 ps
     - +54.2 ps
   * - head register
     - +288.2 ps
     - +245.0 ps
     - +26.2 ps
     - +26.3 ps
   * - register port read
     - +143.7 ps
     - +110.5 ps
     - +34.4 ps
     - +34.1 ps
   * - register port write
     - +143.7 ps
     - +110.5 ps
     - +27.2 ps
     - +27.2 ps
   * - from ``RESERVE_OFF``
     -
     - +604.2 ps
     -
     - +61.3 ps

The head register's worst path now runs from the queue's read pointer
through the read multiplexer and the new ``XOR2`` and ``AND2`` into ECO 1's
incrementer to ``head_compare[7]``, and the register port's from the tracker's head tag through the read
multiplexer and the new ``OR2`` into read data bit 1. Both keep over 100 ps.
The grant loop is unchanged, since the bit enters only the head register's
inputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
     - IR drop
   * - ``eca_slice_spare``
     - SIGNOFF PASS, 29 checks
     - +139.4 ps
     - +10.5 ps
     - 26.94 mW
     - 0.22%
   * - ``eca_top_spare``
     - SIGNOFF PASS, 30 checks
     - +42.5 ps
     - +15.5 ps
     - 220.95 mW
     - 1.34%
   * - ``eca_top_metal``
     - SIGNOFF PASS, 30 checks
     - +40.9 ps
     - +15.3 ps
     - 220.95 mW
     - 1.34%

The metal top's [frozen] check reads base layers, outline, pins, pin order,
placement and clock tree unchanged, with ``spare_08_flop_0`` the one
exception on the clock tree, and 0 cells added, removed, resized or moved.
Its equivalence and RTL checks compare the metal netlist with the RTL
patched by ECO 1, 2 and 3, and the project's own equivalence rule
(``make equiv-eca_top_metal ECO_NETLIST=build/eca_top_metal/final/eca_top.v``,
see tools/) proved the same final netlist, spares included, equivalent to
that RTL with the taps and decaps left out. Flat timing of both revisions passed in both
modes at both corners (setup at SS +143.7 ps spare, +110.5 ps metal; hold
at FF +12.8 ps in both), and so did the own checks of both revisions,
among them the spare check (every logic cell within 28.7 um of a spare in
the slice and 27.6 um in the band) and the scan shift of chain 32 at 2,110
flops.

The metal revision's testbench (12 runs, ``eco/metal/bench.patch``) passed
on the metal RTL with grant, export and drain rates of 100% and a credit
latency of 4 cycles at both settings of the bit, coverage of 100% of lines
and branches, and 28 of 30 mutants and 20 of 20 control mutants caught (the
two survivors are those of the ECO revision). On the ECO revision's RTL
(with the bench's ``+id_version=02``, since the ID check alone fails every
run there) every run that holds an ECO 3 check failed at its first one, for
example ``registers`` with ``CONTROL after writing ones (04) reads
00000001, expected 00000003`` and ``reserve_edge`` with ``wave 42000011 with
count 127 refused, entering the head 1 edges after the access edge of a
write of RESERVE_OFF from 0 to 1``. Three later checks were then run alone
on the ECO RTL, from scratch copies of the testbench that skip the cases
before them (not committed), and failed there while passing on the metal
RTL:

- a reservation queued behind one answered at the access edge, write from 1
  to 0: ``wave 4a000012 with count 127 refused, taken at edge 1624 behind a
  reservation answered at the access edge 1625 of a write of RESERVE_OFF
  from 1 to 0``;
- a handshake at the access edge with the head answered there, write from
  0 to 1: ``wave 3e000012 with count 127 refused, taken at edge 1624 behind
  a reservation answered at the access edge 1624 of a write of RESERVE_OFF
  from 0 to 1``;
- a write that waits across a core reset: ``CONTROL after a write raised
  during a core reset (04) reads 00000000, expected 00000002``.

The opposite direction of each edge case cannot fail on the ECO RTL, which
behaves as if the bit were always clear, and the grant that follows the
waiting write was not reached alone, since the read-back before it stops
the run. The random runs toggled the bit but granted no count of 127 or 128
while it was set.

The spare flops, with their clock pins tied, drew no finding from the
structure, clocks or constrained checks, so no allowance or exception was
written for them.

r11: both ECOs on the frozen databases
======================================

The grant reserve (ECO 1) and the credit error flags (ECO 2) were taken as
stages on the routed base layouts (the slice's of run r05, the top's of
run r10, built at commit 8a28d03), with their
RTL, model and testbench changes as patches in ``eco/``. ``make eco-layout``
runs the stages, ``make eco-src`` and the ECO synthesis give the reference
netlists, and ``signoff/eca_slice_eco.toml`` and ``signoff/eca_top_eco.toml``
judge the result against the base layouts under ``[frozen]``.

What changed
------------

The slice's stage (``flow/eca_slice/eco_credit_error.tcl``) adds the ports
``credit_error`` and ``credit_error_clear`` at the two spare north places,
the flops ``u_credit.drop_seen`` (beside the credit check) and
``u_credit.credit_error`` (beside ``free_inc``), and their gates. The drop
is built from two existing signals, the credit register ``cr_valid_q`` and
the next state of ``u_credit.accepted``, so no multiplexer of the slot
states is copied.

The top's first stage (``flow/eca_top/eco_grant_reserve.tcl``) reads the
base DEF with the ECO slice's abstract and changes the D logic of
``head_compare`` (plus 2), ``head_count_error`` (counts of 127 and 128) and
``head_outstanding`` (zero on those counts). The second stage
(``flow/eca_top/eco_credit_error.tcl``) adds the write data bits 3 to 7 of
the request holding register, which synthesis had left out of the base as
unread, the address decode of 0x48 and 0x00, eight clear registers in the
register block, the read of the flags into ``cross_rdata`` and the version
0x02, then routes every touched net again.

Every start cell stays locked through a stage. New cells take the nearest
run of fill that holds them with a site to spare on each side, and repair
runs with every start cell and untouched net marked dont_touch.

.. list-table:: cells per ECO and level, from the stages' reports and the
   sign-off's [frozen] figures
   :header-rows: 1

   * - Level
     - ECO
     - Added
     - Removed, resized, moved
     - Content
   * - ``eca_slice``
     - 2
     - 11
     - 0, 0, 0
     - 2 flops, 5 gates, 2 port buffers, 1 delay cell on the clear input,
       1 hold buffer
   * - ``eca_top``
     - 1
     - 29
     - 0, 0, 0
     - incrementer (6 XOR, 5 AND, 1 INV), count compare (4), count error
       (2), 11 AND on ``head_outstanding``
   * - ``eca_top``
     - 2
     - 104
     - 0, 0, 0
     - 13 flops, 5 input buffers, 37 decode, clear and version gates, 39
       repeaters on the flag and clear wires, 10 hold buffers
   * - ``eca_top``
     - both, as judged
     - 133
     - 0, 0, 0
     - the ECO configuration compares both ECOs together

The [frozen] check of ``eca_top_eco`` reads outline, pins, pin order,
placement and clock tree unchanged apart from the 13 new flops on existing
leaves, with 1,629 nets routed again. The slice's keeps outline, pins,
placement and clock tree, with its two new ports and flops excepted.

Timing of the changed paths
---------------------------

``make report-eco-paths`` times both revisions flat, func mode, worst path
of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, base
     - Setup at SS, ECO
     - Hold at FF, base
     - Hold at FF, ECO
   * - grant loop (to the free counts)
     - +244.9 ps
     - +240.8 ps
     - +55.2 ps
     - +55.4 ps
   * - grant answer (to ``res_grant``)
     - +543.2 ps
     - +542.1 ps
     - +72.9 ps
     - +72.9 ps
   * - head register (ECO 1's operands)
     - +321.8 ps
     - +288.3 ps
     - +26.7 ps
     - +26.3 ps
   * - credit return (``free_inc`` to the free counts)
     - +359.9 ps
     - +347.6 ps
     - +104.8 ps
     - +105.6 ps
   * - credit check in the slices
     - +407.4 ps
     - +275.8 ps
     - +48.3 ps
     - +44.7 ps
   * - register port (to ``u_csr_regs``)
     - +195.6 ps
     - +145.1 ps
     - +27.2 ps
     - +27.0 ps
   * - credit error read (slice flag to ``cross_rdata``)
     -
     - +469.1 ps
     -
     - +89.6 ps
   * - credit error clear (clear register to the slice's flag)
     -
     - +424.3 ps
     -
     - +74.7 ps

The grant loop keeps its margin, since the compare still reads a register.
The credit check loses 132 ps to the new ``drop_seen`` path and still meets
with 276 ps. The register port loses 51 ps, in the read multiplexer's
wider decode, and meets with 145 ps. Flat timing of the ECO revision
(``make check-flat-timing-eco``) met every judged group in both modes at
both corners: +145.1 ps of setup at SS and +12.8 ps of hold at FF at
worst.

What failed on the way
----------------------

- The slice's first stage clocked the flag from the nearest leaf, 100 ps
  after the mean arrival that the port budgets count from. The clear input,
  with a minimum delay of zero, then missed hold by 140 ps, and hold repair
  put three delay cells on the flag's D pin, which the credit drop path
  shares (setup 13.6 ps). The flag now takes a leaf within 30 um whose
  arrival is nearest the mean (4 ps off), and delay cells go on the clear
  input alone until its hold margin of 15 ps is met (one cell).
- The sign-off command could not read the first netlists: a new net had the
  name of a new cell, which Verilog forbids. New nets now end in ``_net``.
- ``pin_order`` failed on the slice: ``scan_out[0]`` now follows
  ``credit_error_clear`` on the edge. Every base pin keeps its shape, which
  ``pins`` holds, so ``pin_order`` is not kept for the slice.
- Reading the base DEF lost the global connection rules, and the top's first
  routing stopped with 11,786 supply pins unconnected. The first stage now
  adds the rules again.
- The first routed top moved 19 start cells by up to 0.27 um and one clear
  register by 35 um, since the legalizer found no room by it. Start cells
  are now locked for the whole stage and new cells claim runs of fill.
- With new cells abutting their neighbours in the fill, routing stopped at
  510 violations after two calls. A spare site on each side and up to four
  calls routed it clean.
- The ECO slice's first release run failed ``design``: the bench had 17
  runs, and the command allows 12. The six checks of the ECOs now share the
  run ``eco``, each from a core reset, beside the base revision's eleven
  runs.
- With the clear registers beside the slices, the write decode in the
  register block reached them over 300 um, and the path from the held
  address (``reg_clk``) to the clear register missed its 1,250 ps bound by
  172 ps. The clear registers now stand in the register block with the
  other registers of the crossing, and only their core-clock output crosses
  the band.

Testbench
---------

``eco/bench.patch`` gives the reference model the ECO rules and adapts the
base runs whose stimulus assumed the base rules (fills of 128 become 126,
the credit run reserves 125, the single-free-slot case of ``slots`` becomes
the pop of the free list down to two). The run ``eco`` holds the new
checks: count + 1 waits and count + 2 grants (counts 1, 7 and 126); a grant
that leaves two free holds the next request, one that leaves three lets it
through at the next edge; counts 127 and 128 refused with the sequence
advancing; each slice's flag alone, for free, written, reading,
handshake-edge and second credits, sticky through traffic, cleared by a
write of one and not by a write of zero; credit errors swept from A - 5 to
A + 2 around a read and a write of 0x48 in every slice; a core reset and a
register reset in mid-traffic, a clear cut off by a register reset, and the
first access after each reset. The workload and random runs end by reading
0x48 as zero. All twelve runs pass on the patched RTL in both simulators
(``make bench-eco``), at 100% export, drain and grant rates and a credit
latency of 4 cycles. With the bench patch on the base RTL and only its
version changed to 0x02, every new check failed on its own point.

Checks
------

- ``signoff run signoff/eca_slice_eco.toml --release`` at commit 01bcb34:
  ``SIGNOFF PASS``, 30 checks passed. Setup +139.4 ps at SS, hold +11.3 ps
  at FF, 26.94 mW, drop 0.22%, 11 ECO cells. Equivalence of the final
  netlist with the patched RTL's synthesis and with the patched RTL passed,
  coverage is 100% of lines and branches, 30 of 30 mutants and 19 of 20 in
  control logic were caught (survivor 98, the one of the base revision, run
  r09). DRC read 36 of the die's 126 windows, as in an ordinary run.
- The project's equivalence tool proved the final netlists of both ECO
  levels equal to their patched RTL (``make equiv-eca_slice_eco`` and
  ``make equiv-eca_top_eco`` with ``ECO_NETLIST`` naming the final
  netlist, scan enable at 0), and failed as it must on a copy of the slice's
  netlist with ``drop_seen``'s input rewired.
- ``signoff run signoff/eca_top_eco.toml --release`` at commit c9aa9d2:
  ``SIGNOFF PASS``, 31 checks passed, the ECO slice's release run inside.
  Setup +42.2 ps at SS, hold +15.5 ps at FF, 220.95 mW with each slice at
  its own run's 26.94 mW, drop 1.34%, 133 ECO cells. ``frozen`` found the
  outline, pins, pin order, placement and clock tree unchanged apart from
  the 13 new flops; ``equiv`` and ``rtl`` passed against the patched RTL,
  ``crossings`` found no new crossing, coverage is 100% and 28 of 30
  mutants and 20 of 20 in control logic were caught (survivors 2 and 10,
  those of the base revision). DRC read 257 of the die's 1,281 windows.
- ``make checks-eco``: SLVT share 0.08% and 3.13%, utilization 45.86%,
  channels 11.664 um, IR-drop sum 1.561%, cell count 213,701, no unknown
  control output after reset, and every scan chain shifts. The IR-drop sum
  first refused the ECO reports, whose configuration names differ from the
  base's; the check now takes the revision's suffix.
- ``make check-flat-timing-eco`` passed in both modes at both corners, and
  the scan shift of every chain of both ECO levels passed, the changed
  chains included (slice chains of 1,643 and 1,644 flops, top chains of
  2,109 and 63 flops).
- ``make handoff`` built every view of both revisions, and each of its
  three bad inputs failed its check.
- After the last script change (an unused variable of the ECO library
  removed), ``make eco-layout`` rebuilt every ECO stage, and the final DEF,
  GDS and netlist of both ECO levels and the ECO slice's abstract and slow
  model came out byte for byte as the ones signed off.

Run r24: reset assertion mended on the six revisions
====================================================

Cause
-----

``eca_reset_sync`` cleared both of its stages asynchronously from the pin,
and each slice's reset stage in the top cleared asynchronously from the
core synchronizer's output. Every other register takes that output as a
synchronous reset, so a pin's fall reached the reset input of every
register at whatever phase of the clock it came. At the slow corner the
fall reached the slices' registers about 1.1 ns after the pin (the slice's
own reset tree takes 480 ps of it), so for a fall shortly before an edge
``bk_valid`` stayed high after that edge while registers near the
synchronizer were already reset, and for falls near the end of that window
registers sampled the reset inside their setup or hold window. The
constraints bounded the pin to every register at one period, which
guarantees the second edge, not the first, and the sign-off crossing entry
took the pins under the scheme ``reset``, which accepts a raw reset that
reaches only synchronizer chains, as the clears did.

Fix
---

The RTL mend is ``eco/reset_sync.patch``: the synchronizer's stages have no
clear, and the pin's level enters the first stage as its data, so the fall
passes the stages as the rise does. It applies to a copy of the sources for
each revision (``build/reset/src`` for the base, and first among the ECO
and metal patches). The top takes a core reset at the third edge after the
fall (the fourth when the fall meets the first stage's window) and each
slice one edge later.

On the layouts the mend is a stage of its own, ``flow/eca_top/reset_sync.tcl``,
on the routed base, respin and recovery tops. Each first stage and each
slice's reset stage keeps its cell and place, its scan multiplexer's data
input takes the net that drove its clear, and its clear takes the tie that
drove that input; each second stage's clear joins the tie of its set. The
ECO, spare and metal tops are built on the mended base, so they carry it
too. The sign-off entry for the reset pins is now a ``synchroniser``
entry: each pin may reach only the first stage of a two-flop chain.

The constraints keep their commands; their reset comment now describes the
mended registers. That comment change reran every top stage, and the base,
respin and recovery layouts before the reset stage came out byte for byte
as before (the base route database, SHA-256 ``0ced2dd1...``; the metal
netlist that the respin and recovery are laid out from, ``6a06dd03...``).

The stage, per top::

  cells_added 0
  fill_removed 0
  nets_touched 22

Checks on the unmended layouts
------------------------------

The crossing check with the new entry, on the base top's routed database
before the stage (``build/eca_top/route/eca_top.def``), and likewise on the
recovery top's spare stage::

  FAIL  crossings    6 of 8 items passed, 40 s
          fail unlisted/func: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
               to u_core_reset.stages[1] (core_clk), reg_rst_n (asynchronous) to u_reg_reset.stages[1] (reg_clk).
          fail synchroniser/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

The same check passes on every mended top (``synchroniser/core_rst_n: 2
crossings``). The timed reset simulation (``make check-reset-timing-bad``)
on the unmended base top, re-extracted at the slow corner::

  phase  0 core fall +  13 ps reg fall +  50 ps: res_ready 1 exp_ready 1 res_grant 1 bk_valid 2 (8 bits) csr_ack 2 release 3  MISS: ...
  phase 29 core fall + 738 ps reg fall +2950 ps: res_ready 1 exp_ready 1 res_grant 1 bk_valid 1/2 (8 bits) csr_ack 1 release 3  MISS: ...; 11 timing checks failed (hold setup, ...)
  RESET TIMING FAIL: 50 of 50 phases missed

Every phase missed: the top's outputs fell at the first or second edge,
where the mended design gives the third or fourth. For falls 0.8 to 1.05 ns
before an edge some slices took the reset at the first edge and others at
the second, and in 38 phases the clear reached registers inside their
setup or hold window (for example ``u_grant_loop.open_entries[1]`` and a
slice's tag counter gate).

Results on the mended layouts
-----------------------------

The timed reset simulation passes on all six tops: 50 phases each, the top's
outputs at edge 3 (edge 4 for falls less than about 80 ps before the
registers' clock edge, which the first stage takes an edge later; edges
are counted at the registers, 491 ps after the pin), ``bk_valid`` one
edge after the top, ``csr_ack`` at edge 3 or 4 of ``reg_clk``, and no output
changing between edges. The flow's own reports after the final stage
(router's extraction, before sign-off's):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS, before and after
     - Hold at FF, before and after
   * - base
     - +43.5, +43.5 ps
     - +17.5, +17.5 ps
   * - ECO
     - +49.0, +49.0 ps
     - +15.2, +15.1 ps
   * - spare
     - +48.9, +49.0 ps
     - +15.2, +15.1 ps
   * - metal
     - +48.7, +48.8 ps
     - +15.0, +15.1 ps
   * - respin
     - +109.9, +109.9 ps
     - +7.2, +7.2 ps
   * - recovery
     - +179.8, +179.8 ps
     - +5.2, +5.2 ps

Sign-off's frozen comparison of the base top with its routed database, and
one-off comparisons of the respin and recovery tops with their spare
stages, found no cell added, removed, resized or moved and the base layers
unchanged: a metal-only change (100, 138 and 162 nets rerouted).
Equivalence of the mended base top with the mended RTL's netlist proved
4,268 registers' next states, clocks, resets and sets.

Not checked
-----------

The timed simulation covers the slow corner's late delays only, steps the
phase by 25 ps (100 ps on ``reg_clk``), lets a synchronizer that samples in
its window settle at once, and does not check the data or the traffic
handled before the reset acts; the testbench on the RTL checks those
cycles without delays.

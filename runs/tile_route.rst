Tile from placement to GDS, first pass
======================================

This is the first run of the tile's stages behind placement: clock tree,
repair after the tree, global route, detailed route, the ECO stage, fill and
the final database, GDS and hand-off views. It ran with ``make THREADS=6
tile-final tile-gds tile-handoff`` on the placement of commit ``12e568a`` (RTL
with the registered write match) and took about a minute after placement.

Clock tree
----------

The tree is built from LVT buffers (``BUFx4`` to ``BUFx12``) with a skew bound
of 25 ps and a slew aim of 50 ps, and clock wires are estimated at M5's
resistance. The tree builder reported::

    [INFO CTS-0901]  Latency 198.8 - 213.0 ps, skew 14.3 ps, largest slew at a register 49.7 ps, wire 9604 um
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 108.4 ps before its last register.

On the routed tile the registers see the clock after 170 to 219 ps at SS,
with the 5% derates, which leaves about 50 ps of the in-tile budget of 270 ps.
The clock gates sit about 110 ps ahead of their registers, as a gate must.
The trial tree of *Tile clock tree probe* lost 22 ps of setup on the gate
enables that started at ``tile_id``. With the write match now registered, the
worst gate enable (``g_filter[2].u_filter.u_mask_gate``) has 57.7 ps to spare
at SS on the routed tile, and the worst path after the tree is again the
comparator's masked slice into ``s2_hits``.

Hold needed most of the work. Before repair, 451 endpoints missed hold at FF
by up to 16.5 ps, because the shift paths from one scan flop to the next have
no logic and the tree spreads the leaves by up to 30 ps at FF. Repair after
the tree added 736 hold buffers, and repair at global route 229 more, with a
margin of 5 ps.

Routing
-------

Global routing ended with no overflow, 25% of the M2 to M6 tracks in use, and
the tightest gcell at 103% of what detailed routing can fill. Detailed routing
reached zero violations in its sixth iteration, and ``check_wiring`` found no
fault. The ECO stage found nothing to repair on the extracted wires (setup
+11.5 ps, hold +3.7 ps), so ``5_3_eco.odb`` is the routed database unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (SS)
     - Hold WNS, TNS (FF)
     - Cells
     - Overflow, DRC
   * - Placement (ideal clock)
     - +50.4 ps, 0
     - +1.8 ps, 0
     - 19,381
     -
   * - Clock tree, before repair
     - +21.6 ps, 0
     - -16.5 ps, -2,312 ps
     - 19,692
     -
   * - Repair after the tree
     - +25.6 ps, 0
     - +5.9 ps, 0
     - 20,369
     -
   * - Global route, after repair
     - +11.9 ps, 0
     - +7.8 ps, 0
     - 20,598
     - 0 overflow
   * - Detailed route (extracted)
     - +11.5 ps, 0
     - +3.7 ps, 0
     - 20,598
     - 0 violations
   * - Final, after fill (extracted)
     - +11.4 ps, 0
     - +3.7 ps, 0
     - 20,598
     - 0 violations

Cells are counted without taps, fill and decap. No SLVT cell was needed. The
final utilization is 57%.

Outputs
-------

``build/pfe_tile`` holds ``6_final.odb``, ``6_final.def``, ``6_final.gds``,
the netlist ``6_final.v``, the parasitics ``6_final_SS.spef``,
``6_final_TT.spef`` and ``6_final_FF.spef``, and the constraints of each mode
as the routed tile reads them (``6_final_func.sdc``, ``6_final_shift.sdc``).
The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics. ``build/pfe_tile/handoff`` holds the hand-off views: GDS, LEF and
Liberty at SS, TT and FF, each Liberty written in a session with one corner,
from ``views.sdc`` (no driving cell), with the tree and the extracted wires.
``kout_valid`` leaves the clock pin after 304, 218 and 169 ps at SS, TT and FF
(smallest load), against 180, 127 and 95 ps in the placed views, because the
tree's latency is now part of the arc.

The scan outputs of this layout were not gated, which the first sign-off run
found (*Tile scan outputs held low in operation*). The extraction of the
routing tool is compared with the sign-off's in *Tile sign-off, whole runs*.

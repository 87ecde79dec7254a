Tile scan outputs held low in operation
=======================================

The first whole sign-off of the routed tile (*Tile from placement to GDS,
first pass*) failed every testbench run on the final netlist, and with them
the power and IR checks, which run the workload on that netlist::

    FAIL  gatesim      8 of 16 items passed, 2190 s
      fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: pfe_tb.sv:188:
      Assertion failed in pfe_tb.fail: edge 87: scan_out 00000dfff with test_mode low
    ERROR power        0 of 1 items passed, 1377 s
    ERROR ir           0 of 1 items passed, 1377 s

The same tests passed on the synthesized netlist. The interface says that
every ``scan_out`` bit is zero in functional mode, and the tile's RTL ties
``scan_out`` low. The scan stitch then drove each ``scan_out`` straight from
the last flop of its chain through a buffer, so in operation the port showed
that flop's ``QN``. Tiles 0 to 3 reach the top's ``scan_out`` with nothing in
between, hence the 16 low bits in the assertion.

Fix
---

The stitch now drives each ``scan_out`` through an ``AND2`` of the chain's
last flop and ``scan_en`` (``scan_out_gate_0`` to ``_3``). With ``scan_en``
low the port is 0, as in the RTL, and while it is high the chain passes. The
port buffer that placement adds stays behind the gate.

That put a path from ``scan_en`` to ``scan_out`` into the layout constraints,
which leave ``scan_en`` free and give both ports half of the func period. The
two budgets add up to the whole cycle, so placement met every other path and
still ended at -116.8 ps, and freed 649 SLVT cells on the way. ``scan_en`` is
static at the interface, and each mode of the sign-off holds it by case
analysis (0 in ``func``, 1 in ``shift``), so no mode times a change on that
path. The layout SDC therefore sets a false path from ``scan_en`` to
``scan_out``, with that reason beside it. Neither mode of the sign-off has
the exception. The testbench assertion above covers the functional side.

The clock tree then came out a level deeper on the new placement (455 buffers
and 242 to 257 ps, against 311 and 199 to 213 ps before), for 1.4 ps of
setup. The tree builder had chased the near-critical paths, so the tree is
now built without looking at the data paths (``-no_timing``), which gave 336
buffers and 211 to 226 ps. Repair after the tree closes setup either way.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Gate, no false path
     - Gate and false path, tree with timing
     - Gate and false path, tree without timing
   * - Placement setup WNS (SS)
     - +50.4 ps
     - -116.8 ps
     - +40.8 ps
     - +40.8 ps
   * - Tree latency at SS (tree builder), buffers
     - 199 to 213 ps, 311
     - 187 to 204 ps (count not kept)
     - 242 to 257 ps, 455
     - 211 to 226 ps, 336
   * - Final setup WNS (SS), hold WNS (FF)
     - +11.4 ps, +3.7 ps
     - -137.0 ps, +3.6 ps
     - +6.8 ps, +5.0 ps
     - +9.3 ps, +5.7 ps
   * - Cells (taps and fill aside)
     - 20,598
     - 20,903
     - 21,008
     - 20,590

The placed netlist is still equivalent to the RTL with ``scan_en`` held at 0
(``make tile-equiv``, exit 0). The chains themselves are checked by the shift
simulation of *Scan shift check*, which was not run again for this change.

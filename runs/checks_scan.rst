Scan shift check
================

``make check-scan`` shifts a random pattern through every chain of both
levels in the simulator, on the layout's netlist with the kit's cell models,
and checks that it comes out after exactly the chain's length. The tile has
four chains. The top has 36: chains 0 to 31 run through the tiles (their
netlists, inside the top's), 32 to 34 are the top's own on ``clk_core`` and
35 is the top's own on ``clk_pm``.

How it works
------------

``scripts/scan_chains.py`` first traces each chain in the netlist, from
``scan_out[k]`` back through buffers, the ``test_mode`` gates, the isolation
clamps and each ``SDFH`` flop's ``SI`` to ``scan_in[k]``, and into the tile
netlist where a chain enters a tile. It fails when a chain is broken, when it
starts at another ``scan_in``, or when a scan flop of the level is on no
chain or on two. The lengths it finds are handed to the testbench
(``tb/scan/tile_scan_tb.sv`` or ``tb/scan/top_scan_tb.sv``).

The testbench holds ``scan_en`` (and ``test_mode`` at the top) high and
shifts at 200 MHz. It compares every bit from the chain length on with the
bit sent that many cycles earlier, 256 bits or more a chain. An ``SDFH`` has
``QN`` alone, so a chain of odd length returns the pattern inverted. At the
top, the ``clk_core`` chains shift with ``clk_pm`` stopped and then chain 35
shifts with ``clk_core`` stopped, so a chain that mixed the two clocks would
lose its pattern.

The kit has behavioural models of its RVT cells only.
``scripts/cell_models.py`` writes, for each run, a module for every LVT and
SLVT cell of the netlists that instantiates the RVT model of the same cell.
The simulation runs without specify blocks and with zero delays.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains and lengths
     - Result
   * - ``pfe_tile``
     - placed (``3_3_place.v``)
     - 1,674, 1,675, 1,674, 1,675 (6,698 flops, none off a chain)
     - pass
   * - ``pfe_tile``
     - routed (``6_final.v``), with the clock tree
     - as placed
     - pass
   * - ``eumelanin_pfe``
     - placed, tiles placed
     - 0 to 31 as the tile's, 32 to 34: 589, 587, 589, 35: 13 (1,778 top
       flops, none off a chain)
     - pass
   * - ``eumelanin_pfe``
     - routed (``eumelanin_pfe_logic.v``), tiles routed
     - as placed
     - pass
   * - both
     - routed again (top of 19:23, tile of 19:23), the tile's ``scan_out``
       now gated by ``scan_en``
     - as placed
     - pass

Both layouts were being rebuilt while these runs were made, so they read
copies: the placed top of 18:40, the routed top of 18:47 with the routed
tile of 18:33, and the routed top of 19:23 with the tile of 19:23. Each run
takes a few seconds, and the clock trees of the routed netlists caused no
race in the zero-delay simulation.

Bad input
---------

A scratch copy of the placed tile netlist with one ``SI`` pin tied to
``1'b0`` (the 3,001st ``.SI`` connection in the file, on chain 3). The
target stopped at the trace with an error:

.. code-block:: text

    chain 3: broken, scan_out[3] leads back to no scan input
    pfe_tile: 6698 scan flops of its own, 1675 on no chain, 0 on two chains

To see that the simulation fails on its own, the same copy was simulated with
the lengths of the intact netlist. The simulator exited 1::

    chain 3: 1675 flops, 149 of 256 bits wrong
    ERROR: tb/scan/tile_scan_tb.sv:56: SCAN FAIL

Not checked
-----------

The shift runs with zero delays, so it shows the connections and the clock
gates' test enable, not shift timing, which the flat timing check covers in
mode ``shift``. Capture is not simulated.

Top placement
=============

The top is placed in six stages, each with its own script and checkpoint:
floorplan, scan swap, power grid, global placement, scan stitch, and repair
with detailed placement. The final run took 15 s on 4 threads against the
tile flow's views of 18:02 (the tile at 85.86 um, after its write match moved
to ``S0``), and meets setup at SS in mode ``func`` with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final run
   * - Setup WNS, TNS at SS (``func``)
     - +12.1 ps, 0
   * - Hold WNS at SS (ideal clocks)
     - +15.6 ps
   * - Cells (taps aside)
     - 7,486 (RVT 6,993, LVT 493, SLVT 0)
   * - Standard cell area, share of the core outside the macros
     - 1,315 um2, 4.3%
   * - Die, channels
     - 423.36 x 211.68 um, 11.988 um between columns, 11.880 um between rows
   * - Strips (left, right, bottom, top)
     - 18.0, 26.0, 20.0, 8.1 um
   * - Unconstrained endpoints
     - 0 in each of the three modes
   * - Largest move in legalization
     - 29.4 um

The worst path leaves a switched tile's ``scan_out`` through its clamp to the
top's port. The tile and the top each take half of the period there, so the
path lives on the margin between the two budgets::

    u_tile4 (rising edge-triggered flip-flop clocked by clk_core)
    ...
    scan_out[17] (output port clocked by clk_core)      slack (MET) 12.1

Outline
-------

The floorplan sizes the die from the tile's LEF (85.86 um square): two rows
of tiles with a 12 um channel, a bottom strip of 20 um and a top strip of
8 um give a height of 211.68 um, and the width is twice that. The plan's
estimate was 20 um for the left and right strips and 18 um for the bottom.
The right strip has to hold the SRAM (16.72 um wide), 2 um to the die edge,
its 3 um pin keep-out and the tile halo, 22.8 um in all, so it takes what the
2:1 outline leaves (26.0 um) and the left strip keeps 18 um for the input
register. The extra 2 um in the bottom strip give the sideband bus room
beside the test pins.

Strip regions
-------------

The scripts as we found them kept every unit in a region: the input register
and decode in the left strip, the alignment in the central channel, the
gather, encoder, table and BIST in the right strip, and the sideband stages
in the bottom strip. The first run missed setup by 24 ps, and legalization
moved cells by up to 98.7 um. The cells that moved farthest were the key's
port buffers and repair buffers, which belong to no region::

    input447  BUFx2_ASAP7_75t_R  17.722 110.652 -> 23.706 203.85
    input280  BUFx2_ASAP7_75t_R  17.327 112.516 -> 23.166 203.85

The placers keep a cell of no region out of every region. The left strip's
region ended a halo short of the tiles, so global placement crowded these
buffers into the 1 um slit between the region and tile 0, where no row
exists, and legalization threw them to the top strip. Growing the regions to
the tiles' edges moved the problem rather than curing it: the netlist is
flat, so only registers carry a unit name, and all the combinational logic
(the decode, the encoder) fell outside its unit's region. The worst slack
then fell to -95 ps, with decode gates legalized 97 um away from the input
register.

We therefore dropped the strip regions. Without any region the sideband ran
along the central channel, where the plan has the alignment and the clock.
The sideband stages alone now have regions, nine boxes in the bottom strip
about 47 um apart, holding each stage's registers, clock gate and kind bits.
The buffers between stages sit in the gaps, which belong to no region, and a
buffer that repair puts inside a stage's box joins it before legalization.

.. list-table::
   :header-rows: 1

   * - Run (views of the earlier tile placement)
     - WNS
     - TNS
     - Largest move
   * - Strip regions as found
     - -24.1 ps
     - -74.6 ps
     - 98.7 um
   * - Strip regions to the tile edges
     - -95.0 ps
     - -429.2 ps
     - 96.7 um
   * - No regions
     - -23.4 ps
     - -61.5 ps
     - 28.5 um
   * - Sideband regions only
     - +14.8 ps
     - 0
     - 39.3 um

The floorplan check then found 54 cells inside the SRAM's keep-out, on its
pin side between 1.08 and 3 um from the macro. The tap step cuts rows by one
halo for every macro, and the placers do not read an instance's own halo. A
placement blockage now closes that band, ending just short of the row end
caps, which a blockage must not cover (``DPL-9532`` on the first try).

Global placement's own repair resized 22 of the 80 clamps, which showed when
the place stage, finding the clamps by their cell, counted 58. The clamps and
the nets from their tile pins are now ``dont_touch``, and the stages find
them by instance name.

What was not checked
--------------------

Timing here uses ideal clocks at SS alone. We read the placed database again
in the other two modes, with the place-and-route tool's timer and with
OpenROAD's timer on the placed DEF (same Liberty, constraints and wire
estimate). Repair sees only ``func``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Layout tool's timer
     - OpenROAD's timer
   * - ``func``
     - +12.1 ps
     - +12.1 ps
   * - ``func_swoff``
     - +8.3 ps
     - +23.5 ps
   * - ``shift``
     - +1,807.9 ps
     - +2,095.4 ps

The two timers part in ``func_swoff``. On the placement against the views of
17:45 the layout tool's timer even gave that mode a miss of 1.2 ps, on the
path from the gather register through the priority encoder to the SRAM
address, which had +40.8 ps in ``func``. Each AND gate on it came out 9 to
15 ps slower under the case analysis on the isolation registers, with the
same slews and loads, while OpenROAD's timer gave the path +40.7 ps in both
modes. Sign-off times with the latter, so we have not repaired for the
difference, but it is worth a look before the timers are trusted on
``func_swoff`` after routing. Hold at FF, the clock tree, routing and
congestion are for the next stages.

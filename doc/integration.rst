Eumelanin-PFE integration notes
===============================

Eumelanin-PFE is a hard macro of 423.36 x 211.68 um in the ASAP7 kit
(*Clean-checkout sign-off and release 1.5*). It sits between the parser and
the capture DMA queue manager, takes one header key per cycle of
``clk_core`` (1.2 GHz) and returns the action record and the packet's tag 12
cycles later. The block is bumped over its area on three nets. Tiles 4 to 7
(filters 64 to 127) are on ``VDD_SW``, which the board regulator switches,
and everything else is on ``VDD``.

These notes are for the team that places the block in the capture card's
chip. The behaviour at the ports is specified in *Eumelanin-PFE interface*,
and the floorplan, clocking and budgets are derived in *Eumelanin-PFE plan*.
Figures name the run record behind them. The timing, clock, power and drop
figures come from runs on the layouts of release 1.5: the top laid out
again with the match field and two repairs in its RTL, and the tile of
release 1.3, rebuilt byte for byte. A figure measured on an earlier release
says so where it appears.

Release 1.5 was signed off at both levels. A clean-checkout ``make
signoff`` at commit ``7c168f2`` ended ``SIGNOFF PASS`` for ``pfe_tile`` and
for ``eumelanin_pfe`` (*Clean-checkout sign-off and release 1.5*), and the
release 1.5 figures of these notes are those of its whole runs. The records
of earlier releases are kept in *Clean-checkout sign-off and release 1.2*,
*Clean-checkout sign-off and release 1.3* and *Clean-checkout sign-off and
release 1.4*.

Views and make targets
----------------------

``make handoff`` collects the views that we hand over into ``build/handoff/``,
with a folder for each level (``pfe_tile/`` and ``eumelanin_pfe/``). The
tile's views are included because the top's GDS and timing are built from
them, and a chip-level timing run that looks inside the top needs them.

.. list-table::
   :header-rows: 1

   * - View
     - ``pfe_tile/``
     - ``eumelanin_pfe/``
   * - GDS
     - routed tile
     - routed top with the tile merged in, SRAM cell empty
   * - LEF abstract
     - yes
     - yes
   * - Liberty at SS, TT and FF
     - yes
     - yes
   * - Netlist (Verilog)
     - yes
     - yes
   * - SPEF at SS, TT and FF
     - yes
     - yes
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``func_swoff``, ``shift``
   * - UPF
     -
     - yes

The corners are those of the kit's libraries (SS at 0.63 V and 100 C, TT at
0.7 V and 25 C, FF at 0.77 V and 0 C). A few things about these views are
easy to miss:

* The kit ships no layout for the action-table SRAM (``fakeram7_128x64``).
  The top's GDS has an empty cell in its place, and LVS took the SRAM as its
  LEF pins (*Top sign-off, first pass*).
* ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same parasitics and the corners differ by their Liberty alone.
* The SDC files are written from the routed database with the clocks
  propagated. Their port delays refer to the clock pin of one register
  (``-reference_pin``), as explained under `Budgets`_.
* The SRAM has a typical-only timing view, which the constraints derate by
  10%. Slacks through the SRAM are therefore estimates, and so is every arc
  through it in the top's Liberty views at SS and FF.
* The top's LEF abstract and Liberty views are written from its routed
  database. ``make handoff`` checks their pin names, directions, clocks and
  supplies against the netlist, and every shape of the LEF, the final DEF
  and the GDS against the outline (*Hand-off views of both levels*). It
  then reads the LEF and the Liberty as a level above would, and holds the
  boundary slacks to the top's own sign-off (*Chip-level read of the top's
  views*).

The targets that build these views and check them:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make handoff``
     - ``build/handoff/`` with both folders as above, each level's LEF and
       Liberty checked against its netlist and its outline, and the top's
       views read at the chip level (``build/handoff/chip_read/``)
   * - ``make gds``
     - both levels to GDS, with the tile's LEF, GDS and Liberty in
       ``build/pfe_tile/handoff/`` and the top's final views in
       ``build/eumelanin_pfe/final/``
   * - ``make signoff``
     - ``make gds``, the whole sign-off of the tile and then of the top,
       and ``make checks``
   * - ``make checks``
     - the post-layout checks of both levels that the sign-off does not
       make (scan shift, flat timing, the clock tree and others, listed in
       the README)
   * - ``make top-bumps``
     - the bump points of the drop analysis, read from the routed top

Ports and budgets
-----------------

``clk_core`` enters on M6 at the lower-left corner (x = 0, y = 2 um). The
key inputs and ``rst_core_n`` are on the left edge, the results on the right
edge within 20 um of the SRAM, and ``clk_pm``, the power handshake, the test
and the BIST pins on the bottom edge. Edge pins are on M4 (left and right)
and M3 (bottom). Signals use M1 to M7, and M8 and M9 carry the block's power
grid and bumps.

What the neighbours need to know about the traffic:

* The key port has no backpressure. A packet presented while the port is
  closed (during and right after a core reset, and during a memory test) is
  dropped whole, and the parser is not told.
* An accepted lookup gives one result 12 cycles later, and results leave
  in order.
* A configuration packet gives no result, and its slot in the result stream
  stays empty. The queue manager must not count on one result per key.
* ``res_action`` and ``res_tag`` are zero while ``res_valid`` is low.

Budgets
~~~~~~~

All port budgets count from the clock arrival at one of the block's own
registers, the one whose arrival is nearest the mean over the top's
registers. The written SDC names its clock pin with ``-reference_pin``. A
maximum delay counts from that register's late arrival and a minimum delay
from its early arrival, derates included, as the sign-off times them. An
input delay of 330 ps therefore means that the key must be at the pin
330 ps after the clock reaches that register. The cycle is split as written
only if the neighbour's registers get their clock at the same moment, which
is why ``clk_core`` must be balanced with the MAC's tree
(see `Clock insertion delay`_). For example, a parser register that is
clocked 40 ps before the reference register gains 40 ps of setup on the
key, and its path must then hold the data for 40 ps, since the minimum input
delay is 0.

A chip-level run with an ideal clock at the block's clock pins refers the
budgets to that pin with the arrivals below: at SS the key's maximum input
delay is 495.1 + 330 ps, and at FF its minimum input delay is 266.2 ps. An
output's maximum delay becomes the budget less the late arrival, and its
minimum delay the early arrival negated. ``make chip-read`` reads the table
from this section and times the views so (*Chip-level read of the top's
views*).

.. list-table:: Clock arrival at the reference register (ps)
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``clk_pm`` early
     - ``clk_pm`` late
   * - SS
     - 428.7
     - 495.1
     - 147.1
     - 169.9
   * - FF
     - 266.2
     - 308.1
     - 89.5
     - 102.5

The arrivals are those of the routed top of release 1.5 in its own
sign-off (*Clean-checkout sign-off and release 1.5*). The reference
registers there are ``u_gather.gathered[82]`` at SS and
``u_align.column1_edge9[27]`` at FF for ``clk_core``, and
``u_power.u_pgood_sync.first_stage`` at both corners for ``clk_pm``; the
sign-off picks them in each corner on its own. The late arrivals at SS and FF appear in the sign-off's setup
reports, and the early ones come from our own timing of the same netlist
with the sign-off's parasitics and constraints.

.. list-table:: Port budgets of the top (ps, maximum delay outside the block)
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func``, ``func_swoff``
     - ``shift``
   * - ``key_valid``, ``key_cfg``, ``key_tag``, ``key_data``
     - in
     - ``clk_core``
     - 330
     - 2,500
   * - ``res_valid``, ``res_action``, ``res_tag``
     - out
     - ``clk_core``
     - 420
     - 2,500
   * - ``bist_run``, ``test_mode``, ``scan_en``, ``scan_in[34:0]``
     - in
     - ``clk_core``
     - 416.65
     - 2,500
   * - ``bist_done``, ``bist_fail``, ``scan_out[34:0]``
     - out
     - ``clk_core``
     - 416.65
     - 2,500
   * - ``scan_in[35]``
     - in
     - ``clk_pm``
     - 5,000
     - 2,500
   * - ``pm_off_ack``, ``scan_out[35]``
     - out
     - ``clk_pm``
     - 5,000
     - 2,500
   * - ``rst_core_n``
     - in
     - none (from the ``clk_core`` edge at the port)
     - 416.65, bound 833.3
     - 2,500, bound 5,000
   * - ``rst_pm_n``, ``pm_off_req``, ``pm_pgood``
     - in
     - none (from the ``clk_pm`` edge at the port)
     - 5,000, bound 10,000
     - 2,500, bound 5,000

All minimum delays are 0. The asynchronous inputs have no hold check and are
held to their bound instead, a maximum delay from the pin to the first
synchronizer stage that ignores clock latency. The inputs are timed with a
``BUFx2_ASAP7_75t_R`` as their driver and the outputs with a load of 4 fF. A
weaker driver or a heavier load takes time out of the budgets above, so such
a port must be timed again against the top's Liberty view. The clock
uncertainty is 25 ps for setup and 8 ps for hold, with 5% derates on cells
and wires (10% on the SRAM).

The Liberty views carry the derates in their setup and hold arcs, but
their clock-to-output arcs are nominal. A chip-level run therefore derates
the views' delay arcs by 5% (``set_timing_derate -cell_delay``, 0.95 early
and 1.05 late) and leaves their check arcs alone. Without it the outputs on
``clk_core`` came out 30 to 41 ps optimistic at SS and 17 to 23 ps at FF.
That comparison was made once, on the views of release 1.0, and has not been
repeated since (*Chip-level read of the top's views*).
The views are written with ``test_mode`` and ``scan_en`` free, so that they
carry the shift arcs too. A case analysis on those pins at the level above
does not reach the arcs inside a Liberty cell, and ``scan_out[35:32]``,
which are held at 0 in ``func``, keep only their shift arcs there. Those
four outputs need a false path in the chip's ``func`` constraints.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk_core`` 833.3 ps, ``clk_pm`` 10 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``func_swoff``
     - as ``func``
     - as ``func``, and the clamps of tiles 4 to 7 closed, so no path from
       the switched tiles into always-on logic is timed
   * - ``shift``
     - both clocks 5 ns (200 MHz)
     - ``test_mode`` 1, ``scan_en`` 1

The two clocks are asynchronous. Each crossing between them is a one-bit
level into a two-flop synchronizer. Note that ``test_mode`` and ``scan_en``
are held by case analysis in every mode, so no path from them is timed, and
they should only change while the clocks are stopped.

With these budgets the routed top meets setup by +43.8 ps at SS and hold by
+8.5 ps at FF in ``func`` and ``func_swoff``, and setup by +1,882.7 ps at SS
in ``shift``, the worst path of the sign-off's setup report in that mode
(*Clean-checkout sign-off and release 1.5*). Timed flat over both levels,
the worst slacks over all modes are +18.1 ps of setup at SS and +7.2 ps of
hold at FF, with every endpoint timed in every mode (*Clean-checkout
sign-off and release 1.5*). The way the flat timing covers every endpoint is
described in *Flat timing check*, section Shift mode times every endpoint.

Tile budgets
~~~~~~~~~~~~

A chip-level run that times the top flat uses the tile's views and SDC as
well. The flat timing check reads the top's SPEF and then the tile's SPEF
once for each of ``u_tile0`` to ``u_tile7`` (*Flat timing check*). The tile's
budgets count from the mean arrival at the tile's registers in the same way.

.. list-table:: Port budgets of the tile (ps, minimum 0)
   :header-rows: 1

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``kin_*``, ``tile_rst``, ``tile_id``, ``scan_en``, ``scan_in``
     - in
     - 417
     - 2,500
   * - ``kout_*``
     - out
     - 500
     - 3,000
   * - ``match``, ``scan_out``
     - out
     - 417
     - 2,500

Tile inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with
4 fF. The routed tile meets setup by +23.4 ps at SS and hold by +5.6 ps at
FF (*Clean-checkout sign-off and release 1.3*).

Clock insertion delay
---------------------

``clk_core`` runs from the corner port through a trunk and an H-tree to the
eight tiles and the top's registers. The plan limits the insertion delay to
600 ps, so that the MAC's tree can be balanced against it, and the skew to
100 ps over the registers of both levels. ``clk_pm`` has a small separate
tree in the bottom strip.

.. list-table:: ``clk_core`` over the registers of both levels
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
   * - SS
     - 443.5 to 504.7
     - 61.2
   * - FF
     - 278.8 to 322.7
     - 43.9

These figures come from the clock tree check of ``make checks`` on the
release 1.5 layout of the top (*Clean-checkout sign-off and release 1.5*).
They are flat over the registers of both levels, with the 5% late derate,
and leave the SRAM's clock pin out. The earliest register is a key register
of the input stage (``u_ingress.g_slice[7].slice_q[57]`` at SS,
``u_ingress.g_slice[2].slice_q[30]`` at FF), and the latest is
``u_sideband.g_stage[7].stage_q[32]`` at SS and
``u_core_reset.u_sync.first_stage`` at FF. The registers that capture the
key get their clock 35 ps (at SS) before the top's other registers, so that
the key's minimum input delay of 0 needs less hold padding inside the block.

The reference registers of the port budgets are those whose arrival lies
nearest the mean arrival at the top's own registers, which the sign-off
gives at each corner. The mean is the figure to balance the MAC's launching
and capturing registers against.

.. list-table:: Mean clock arrival at the top's own registers (ps)
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_core`` port register furthest from the mean
     - ``clk_pm``
   * - SS
     - 461.4
     - 36.7
     - 158.7
   * - TT
     - 350.2
     - 27.0
     - 119.1
   * - FF
     - 287.1
     - 21.1
     - 96.2

The table is from the top's whole sign-off run of release 1.5
(*Clean-checkout sign-off and release 1.5*). The ``clk_core`` port register
furthest from the mean is ``u_ingress.g_slice[2].slice_q[0]`` at SS and TT
and ``u_ingress.g_slice[2].slice_q[30]`` at FF. The ``clk_pm`` port
registers lie within 0.39 ps of their mean at every corner.
No check reports the longest ``clk_pm`` insertion delay or its skew over all
registers.

A chip-level run that reads the top's Liberty view sees the tree as a
``clk_core`` insertion delay of 480.7 ps at SS, 369.6 ps at TT and 307.4 ps
at FF, and a ``clk_pm`` one of 143.8, 110.0 and 90.3 ps, taken at the smallest
slew and load of each table (release 1.5 views).

Resets
------

Both resets are asynchronous at the pins. Each passes a two-flop
synchronizer on its own clock for assertion and release, and every register
that a reset clears has a synchronous reset. A core reset needs
``clk_core`` running. A ``clk_pm`` reset needs both clocks, because the core
side applies the isolation and the switched reset that the sequencer asks
for. The table follows *Eumelanin-PFE interface*, section Resets, which is
the reference for the edges and the outcome of each reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Low at 4 rising edges of ``clk_core`` (a pulse of unknown phase needs 3.4 ns)
     - Every valid bit of the pipeline and every result in flight, the OR
       masks of all eight tiles, the default action (to zero), the memory
       test with ``bist_done`` and ``bist_fail``. While it acts, tiles 4 to
       7 are isolated and held in reset.
     - Comparators, term masks, the action table, the power sequencer and
       ``pm_off_ack``
   * - ``rst_pm_n``
     - Low at 4 rising edges of ``clk_pm`` (a pulse of unknown phase needs 40.1 ns)
     - The power sequencer, which returns to Off once the core side
       reports the switched reset, and through it the OR masks of tiles 4
       to 7
     - Tiles 0 to 3, the key port, the action table, the default action and
       the memory test

The key port opens at the seventh rising edge of ``clk_core`` after the
first edge that samples ``rst_core_n`` high. The two resets can be applied
and released in any order. After a core reset no filter matches and a
lookup gets the default action (all zeros). The action table is not cleared
by reset and holds unknown data after power-up, so each entry must be
written before its filter's OR mask is set, or the table cleared by a memory
test first.

The four-state reset run held both resets low for exactly the minimum
length from an unknown state, and the control outputs were known from the
end of the reset on (*Isolation and reset checks*). It passed again on the
release 1.5 netlists (*Clean-checkout sign-off and release 1.5*).

Rails, bumps and currents
-------------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Feeds
     - Bumps
     - Worst static drop in the top
     - Both levels, times 1.25
   * - ``VDD``
     - the top's logic, the SRAM, tiles 0 to 3
     - 20
     - 1.28% (8.08 mV)
     - 1.92%
   * - ``VDD_SW``
     - tiles 4 to 7
     - 16
     - 1.11% (7.01 mV)
     - 1.71%
   * - ``VSS``
     - all
     - 32
     - 1.83% (11.5 mV)
     - 2.65%

The sign-off takes power and drop at SS (0.63 V) in mode ``func`` with all
tiles on, over the sustained window of the workload run (one key a cycle,
2,450.3 to 4,449.5 ns), which is the peak workload of the requirements. On
that window the block draws 86.26 mW with its eight tiles, about 137 mA at
0.63 V, all of which returns through ``VSS``. The sign-off's power report
does not split by supply, but each tile counts in it with the 8.69 mW of
its own run, so ``VDD_SW`` carries the four switched tiles, 34.8 mW (about
55 mA), and ``VDD`` the rest, 51.5 mW (about 82 mA). The SRAM counts with
its Liberty power plus 4 mW that the sign-off limits add, about 7.4 mW in
all. Its model is typical-only, so that share is an estimate. The figures
are from *Clean-checkout sign-off and release 1.5*.

Inside a tile the drop is 0.26% on ``VDD`` and 0.29% on ``VSS``. The limits
are 2% in the top and 0.4% in a tile, which add up to 3% at 1.25 times the
workload (*Eumelanin-PFE plan*, section Power grid and IR drop). ``make
check-ir-budget`` adds the tile's drop to each rail of the top and scales
the sum by 1.25, which gives the last column of the table. The method is
described in *Static drop over both levels*, and the figures are from the
same clean-checkout run. The current with ``VDD_SW`` off has not been
measured.

The bumps are 50 um apart on each net. The M9 straps alternate between a
supply and ``VSS`` every 25 um, and supply rows and ground rows are offset by
25 um, which makes a checkerboard in which every supply bump has ground
bumps beside it. ``VDD_SW`` takes the supply columns over the right half of
the array (tiles 4 to 7), and ``VDD`` those over the left half and over the
right strip, where the SRAM sits.

.. list-table:: Bump centres from the die's lower-left corner (um)
   :header-rows: 1

   * - Net
     - Columns (x)
     - Rows (y)
     - Bumps
   * - ``VDD``
     - 12.5, 62.5, 112.5, 162.5, 412.5
     - 25, 75, 125, 175
     - 20
   * - ``VDD_SW``
     - 212.5, 262.5, 312.5, 362.5
     - 25, 75, 125, 175
     - 16
   * - ``VSS``
     - 37.5, 87.5, 137.5, 187.5, 237.5, 287.5, 337.5, 387.5
     - 50, 100, 150, 200
     - 32

``make top-bumps`` reads these points from the M9 straps of the routed top
and the drop analysis feeds each rail there (*Top power grid and drop*). The
plan gives no bump size, so the analysis feeds a point on the 3.2 um strap
and assumes no wider footprint. Current density is not checked, since the
kit gives no limits.

Over the SRAM the grid step draws a 3.2 um ``VSS`` strap at x = 403.7 to
406.9 um, which the SRAM's own M8 ``VSS`` straps join by vias. Five M9 bars,
3.6 um tall and 5 um apart, tie it to the ``VSS`` bump column at x =
387.5 um. Every M9 shape of the block is within the kit's width rule
(*Top ground at the SRAM and input hold*, section The ground drawn in the
grid step).

Power sequence of ``VDD_SW``
----------------------------

The board drops ``VDD_SW`` when a light filter set is loaded. The block's
power sequencer, on ``clk_pm``, isolates and resets tiles 4 to 7 before it
lets the rail go, and reverses the order on power-up. Tiles 0 to 3 and the
key port keep working throughout, and a lookup sees either all eight
tiles or tiles 0 to 3 alone. ``pm_pgood`` must be high only while
``VDD_SW`` is up and stable.

.. list-table::
   :header-rows: 1

   * - Step
     - Side
     - Action
     - Condition or time
   * - 1
     - board
     - raises ``pm_off_req``
     - ``VDD_SW`` up, ``pm_pgood`` high
   * - 2
     - block
     - clamps tiles 4 and 6, then tiles 5 and 7 one cycle later, then holds
       tiles 4 to 7 in reset
     -
   * - 3
     - block
     - raises ``pm_off_ack``
     - at most 16 ``clk_pm`` cycles (160 ns) after step 1
   * - 4
     - board
     - lowers ``pm_pgood`` and turns the regulator off
     - only once ``pm_off_ack`` is high
   * - 5
     - board
     - turns the regulator on and lowers ``pm_off_req``
     - whenever the filters 64 to 127 are wanted again
   * - 6
     - board
     - raises ``pm_pgood``
     - once ``VDD_SW`` is up and stable
   * - 7
     - block
     - releases the reset of tiles 4 to 7, then the clamps, and lowers
       ``pm_off_ack``
     - at most 16 ``clk_pm`` cycles after the later of step 5 and step 6
   * - 8
     - software
     - reloads filters 64 to 127
     - writes land from the first ``clk_core`` edge after ``pm_off_ack`` is
       seen low

While the switched tiles are off, a lookup's result depends on filters 0 to
63 alone. Writes to tiles 4 to 7 are dropped once ``pm_off_ack`` has been
high for 8 ``clk_pm`` cycles of a power-down, and for as long as the
sequencer stays off. During a power-up the switched reset is released while
``pm_off_ack`` is still high, so writes sent between the start of the
power-up and step 8 may land or not. Software should hold them until step 8.
The switched reset clears the OR masks of tiles 4 to 7, so after step 7
those filters match nothing until they are loaded again.

The special cases follow the same states. A fall of ``pm_pgood`` while the
rail is on starts the power-down as ``pm_off_req`` does, but the board must
still keep ``VDD_SW`` up until ``pm_off_ack`` is high. Once it has asked for
power, the board keeps ``VDD_SW`` up and ``pm_pgood`` high until
``pm_off_ack`` has fallen, since the power-up runs to its end first. A reset
of ``rst_pm_n`` takes the sequencer through steps 2 and 3: it raises
``pm_off_ack`` only once the core side reports the tiles clamped and held in
reset, by the fifth ``clk_pm`` edge after the first that samples the reset
low. The sequencer then powers the tiles up through steps 6 and 7 once
``pm_pgood`` is high and ``pm_off_req`` low. This is also the power-on
sequence of the chip.

The four-state isolation run drove all outputs of tiles 4 to 7 to X once
``pm_off_ack`` was high. No X reached an always-on flop, and all 600 lookups
gave the correct result (*Isolation and reset checks*). Two more four-state
runs on the routed netlists cover the rest of the cycle (*Power cycle and
off-write checks*). The first takes tiles 4 to 7 through a whole power
cycle with a lookup in every cycle, the tiles' inputs forced to X while the
rail is down, and a reload afterwards. All 1,431 lookups were correct, and
``pm_off_ack`` rose and fell 9 ``clk_pm`` edges after the request. The
second sends writes at tiles 4 to 7 while they are off, with the rail up and
then down. None reached the tiles, and all 1,768 lookups were correct. Both
runs keep writes out of the power-up window above, and neither covers a
power-down started by ``pm_pgood`` falling or a reset during a power
cycle. All three runs gave the same counts on the release 1.5 netlists
(*Clean-checkout sign-off and release 1.5*).

Power intent
------------

The block's UPF describes two domains on three supply ports. It is loaded
at the block's instance, and the chip's supply nets are connected to
its ports, for example for an instance ``u_pfe``::

    load_upf eumelanin_pfe.upf -scope u_pfe
    connect_supply_net VDD -ports u_pfe/VDD
    connect_supply_net VDD_SW -ports u_pfe/VDD_SW
    connect_supply_net VSS -ports u_pfe/VSS

.. list-table::
   :header-rows: 1

   * - Domain
     - Contains
     - Power
     - Ground
   * - ``PD_AON``
     - the top and tiles 0 to 3
     - ``VDD``
     - ``VSS``
   * - ``PD_SW``
     - ``u_tile4`` to ``u_tile7``
     - ``VDD_SW``
     - ``VSS``

The power state table has two states, ``all_on`` and ``switched_off``.
Neither state has ``VDD`` off, and a chip-level state with ``VDD_SW`` on and
``VDD`` off is not allowed. Both supplies are declared at 0.63 V (the SS
voltage) and always run at the same voltage, so no level shifters are
needed.

The isolation is written in the RTL. The clamps are AND gates in the
always-on top, placed beside the output pins of tiles 4 to 7 with no cell in
between, and they cover ``match`` and ``scan_out``. The UPF therefore
declares ``-no_isolation`` for the outputs and inputs of ``PD_SW``, and the
chip flow must not add isolation cells there. The inputs of the switched
tiles need none, since they are driven from ``VDD``, and the key chain from
tile 4 to tile 5 (and 6 to 7) stays inside ``PD_SW``. There is no power
switch on the chip, because the board regulator switches ``VDD_SW`` through
its own bumps. There is no retention either, because tiles 4 to 7 are
reloaded after every power-up.

Scan test
---------

The block has full scan with 36 chains, each on one clock. Scan flops have
``QN`` only, so a chain of odd length returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - Bit of ``scan_in`` and ``scan_out``
     - Chain
     - Clock
     - Length (flops)
   * - ``4t`` and ``4t+2`` (t = 0 to 7)
     - chains 0 and 2 of tile t
     - ``clk_core``
     - 1,674
   * - ``4t+1`` and ``4t+3``
     - chains 1 and 3 of tile t
     - ``clk_core``
     - 1,675
   * - 32, 33, 34
     - the top's chains
     - ``clk_core``
     - 589, 588, 587
   * - 35
     - power sequencer and its synchronizers' outputs
     - ``clk_pm``
     - 13

The lengths are those that the scan shift check traced on the final layouts
(*Clean-checkout sign-off and release 1.5*).

To shift, ``test_mode`` and ``scan_en`` are held high and the chains are
clocked at up to 200 MHz. ``test_mode`` opens the clamps, so the chains of
tiles 4 to 7 (bits 16 to 31) reach their ports, and it takes the switched
tiles' reset from the core reset alone. Because the clamps are open,
``VDD_SW`` must be up whenever ``test_mode`` is high. In functional use
``test_mode`` and ``scan_en`` are low and every ``scan_out`` bit is zero.

The scan shift check shifted a pattern through every chain of the final
layouts in the simulator, the ``clk_core`` chains with ``clk_pm`` stopped and
then chain 35 with ``clk_core`` stopped (*Scan shift check*, and
*Clean-checkout sign-off and release 1.5*). That simulation has zero delays.
The shift timing comes from the flat timing check, which in mode ``shift``
times every endpoint, the functional paths at the shift clocks included. It
gives setup +1,881.4 ps at SS and hold +7.2 ps at FF on the release 1.5
layouts (*Clean-checkout sign-off and release 1.5*). Capture is neither
simulated nor timed as a separate mode, and we deliver no test patterns or
fault coverage. The SRAM is covered by its memory test.

Memory test
-----------

The action table has a March C- test (1,280 operations over 128 words).
``bist_run`` is synchronous to ``clk_core``. The full description is in
*Eumelanin-PFE interface*, section Memory test.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Result
   * - 1
     - raise ``bist_run``
     - the key port closes at the first edge that samples it high, and the
       packets accepted before still complete
   * - 2
     - wait
     - after 12 cycles of drain the March runs to its end, whatever
       ``bist_run`` does
   * - 3
     - wait for ``bist_done`` high
     - ``bist_fail`` high means a fault and holds until the next March
   * - 4
     - lower ``bist_run``
     - ``bist_done`` falls after the first edge that samples ``bist_run``
       low
   * - 5
     - reload the action table
     - the key port opens at the first edge after ``bist_done`` has fallen,
       and the table reads all zeros

A March takes 1,293 cycles (1.08 us at 1.2 GHz), counted as *Eumelanin-PFE
interface*, section Memory test, counts them, and the testbench measured
that count (*Clean-checkout sign-off and release 1.5*). The default
action, the tiles and the power state are untouched, so filters that are
still enabled return all-zero actions (drop) until their entries are written
again. A core reset ends a March at once and clears ``bist_done`` and
``bist_fail``.

Spare cells
-----------

Both levels carry spare cells for a fix in the metal and via layers alone
(*Eumelanin-PFE plan*, section Spare cells). ``make handoff`` writes a list
of each level's spares, ``pfe_tile_spares.csv`` and
``eumelanin_pfe_spares.csv`` in ``build/handoff/``, with every spare's
instance, cell, group, region, origin and orientation, and the net that each
input is tied to.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Each group
   * - ``pfe_tile``
     - 9
     - one in each cell of a 3 x 3 grid over the core, at the centroid of
       that cell's logic
     - 2 scan flops, 8 gates, an inverter, a buffer and a tie-low cell
   * - ``eumelanin_pfe``
     - 18
     - left strip 1, bottom strip 9, central channel 5, the vertical
       channels 2, and the result group beside the SRAM
     - 4 scan flops (16 in the result group), 12 gates, an inverter, a
       buffer, a clock gate and a tie-low cell

Instances are named ``spare_g<NN>_<role><k>`` (for example
``spare_g03_nand2``), and every input of a group is on the net
``spare_g<NN>_tie_lo`` of its tie cell ``spare_g<NN>_tie0``. Outputs have no
net. The spares are fixed in place, and the gates, tie cells and tie nets
carry ``dont_touch``, which a change script clears on what it rewires.

A metal change takes a spare into use by moving its inputs from the tie net
to the new nets and giving its output a net. A spare flop's clock pin must go
to a leaf net of the tree within reach (a clock gate's output or a leaf
buffer's), which adds one sink to that net, and its scan input and enable
either stay tied, so that the flop is not scanned, or link it into the
nearest chain, which makes that chain one flop longer and must be told to
the test program. The tile is one master placed eight times, so a change
inside it changes all eight copies, and the spares of tiles 4 to 7 are on
``VDD_SW``. The top's spares are on ``VDD``.

Match field
-----------

From release 1.4, bits [23:16] of ``res_action`` tell the queue manager
which filter matched (*Eumelanin-PFE interface*, section Action record and
default action):

.. list-table::
   :header-rows: 1

   * - Bits of ``res_action``
     - Up to release 1.3
     - From release 1.4
   * - ``[23]``
     - entry or default action as written
     - 1 when a filter matched, 0 for the default action
   * - ``[22:16]``
     - entry or default action as written
     - number of the filter that matched, 0 when none matched

Release 1.4 made the field as a metal change on the routed release 1.3 top
(ECO 1). Release 1.5 carries it in the RTL and lays the top out again, so
its views are new throughout, and every spare of the list is free. The
pins, the port budgets and every other field are those of release 1.4.

What is open
------------

Both levels are signed off. The state of the project and the known
weaknesses of the design and its tests are kept in the README, section What
is closed and what is open. The points that matter most for integration:

* No chip-level run has read the hand-off views of either level yet. The
  tile's views have been read only by the top's own runs.
* Our own chip-level read of the release 1.5 top's views (``make
  chip-read``) differs from the top's sign-off by more than 5 ps in four
  setup groups at SS, with no established cause. The view is pessimistic
  for ``bist_run`` (-15.1 ps), the ``clk_core`` scan inputs (-5.2 ps) and
  the ``clk_pm`` outputs (-5.9 ps), and optimistic by 7.3 ps for
  ``bist_done`` and ``bist_fail`` (*Clean-checkout sign-off and release
  1.5*, section Hand-off and chip read).
* The SRAM model is typical-only, so slacks through the SRAM and its power
  are estimates. The kit has no layout for it.
* The four-state runs on the netlists have zero delays only.
* Currents are given for the whole block with all tiles on. The split
  between ``VDD`` and ``VDD_SW``, the currents with ``VDD_SW`` off, current
  density and the bump size are not covered.
* Mutant survivors remain at the top (23, 95 and 105) and in the tile (93
  and 98).
* Under Verilator, ``$urandom`` is one generator for all processes, so a
  build that adds a process (gate-level netlists, mutants) may not replay
  exactly the stimulus of the RTL bench.

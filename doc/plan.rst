Eumelanin-PFE plan
==================

Eumelanin-PFE is the capture-filter predicate evaluator of an 800GbE capture
card. The parser next door hands it one 512-bit header key per cycle of
``clk_core`` (1.2 GHz, set by 1.19 G minimum-size frames per second), and it
answers each key with a 64-bit action record and the packet's tag, 12 cycles
later, for the capture DMA queue manager. Eight identical tiles evaluate 16
filters each. The top picks the lowest-numbered filter that matched, and an
action table in one 128x64 SRAM turns that filter number into the action.
Tiles 4 to 7 sit on ``VDD_SW``, a rail that the board drops when a light
filter set is loaded.

The ports, the packet and register formats and the behaviour at every
meeting of requests are given in *Eumelanin-PFE interface*. This page gives
the structure, the floorplan, the clocking and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Size
     - Notes
   * - Top
     - ``eumelanin_pfe``
     - 12,979 cells of its own when routed (*Clean-checkout sign-off and
       release 1.1*)
     - key ingress, configuration decode, match alignment and clamps,
       gather, priority encode, action table, BIST, power sequencer
   * - Partition
     - ``pfe_tile`` (``u_tile0`` to ``u_tile7``)
     - 20,590 cells each when routed (*Clean-checkout sign-off and
       release 1.1*)
     - ``N_CMP`` comparators (40), 32 product terms, 16 filters

The top is synthesized with the tile as a black box and timed against the
tile's own timing views. The tile is hardened once and placed eight times.
A routed cell count is the sign-off's placed cells: every standard cell of
the layout except the fill (filler cells and the decap cells that the fill
step places) and the taps and end caps. It includes the clock tree, the
repair buffers and the hold cells, and no decap is placed other than as
fill. Both levels together hold 8 x 20,590 + 12,979 = 177,699 routed cells.

Pipeline
--------

The key does not fan out from one register across the die. It travels along
each row of tiles as a systolic chain: a tile registers the key at its left
edge, uses it, and passes the same register to the next tile, 12 um away.
Every long wire is then one tile wide. The match vectors travel right along
the central channel through alignment registers, so the 128 bits of one
packet reach the gather register together.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - key input register, configuration decode, sideband start
     - left strip
   * - 2 + c
     - tile key register ``S0`` of column c (c = 0 to 3)
     - tiles
   * - 3 + c
     - masked slice register ``S1``
     - tiles
   * - 4 + c
     - comparator register ``S2``
     - tiles
   * - 5 + c
     - product-term register ``S3``
     - tiles
   * - 6 + c
     - filter register ``S4``, drives ``match``
     - tiles
   * - 7 to 9
     - alignment, 3 - c stages for column c
     - central channel
   * - 10
     - gather register (128 bits)
     - right strip
   * - 11
     - SRAM address, after the priority encode in cycle 10
     - right strip
   * - 12
     - result register
     - right strip

A key accepted at edge 1 gives its result after edge 12, against the card's
limit of 16 cycles, which its header-hold buffer is sized to. The latency is
fixed. The four spare cycles are kept for stages that placed timing may call
for, and an added stage moves the alignment and the sideband by the same
amount.

The sideband pipeline in the bottom strip carries the valid bit, the tag, and
a configuration packet's action-table or default-action write, with a
register at every edge from 1 to 12. Its nine registers between the input
and the gather edge are about 48 um apart.

Configuration travels with its packet. Inside a tile each field is written
as the packet leaves the stage that uses it, and the action table and the
default action are written at edge 11, in the slot where the packet would
have read the table. A configuration packet therefore takes effect exactly
from the next packet on, and the table's single port never sees a read and a
write in one cycle.

Tile
----

Comparator k selects one of eight 16-bit slices of the key (slices k mod 4,
k mod 4 + 4, up to k mod 4 + 28), so the four residue classes together reach
all 32 slices. The slice is masked, compared with ``lo`` and ``hi``, and
optionally inverted. The slice select (fan-out of the key register over the
tile, an 8:1 mux and the mask) and the two 16-bit magnitude compares would
take 610 to 650 ps together at RVT, more than a stage holds, so they are
separate stages ``S1`` and ``S2``. A 64-literal AND and a 32-term OR fit a
stage each.

Every register group that is written on one edge has its own clock gate,
enabled by its write strobe. The OR masks are cleared by ``tile_rst``, so
their gates are enabled by the write strobe or ``tile_rst``: a synchronous
clear behind a gate that only a write opens is never clocked. A tile out of
reset matches nothing until it is loaded again.

``N_CMP`` was planned at 32, with 24 to 40 accepted after trial synthesis. It
sets how expressive the filters are, never the throughput. The first
synthesis gave about 15,200 cells a tile at 32 comparators, about 400 cells a
comparator, far below the estimate of 26,000. We set ``N_CMP`` to 40, the
value that comes nearest the estimate. The synthesis of *Tile write match at
S0* gives 16,654 cells at 40, and the routed tile holds 20,590.

Resets
------

Both resets are asynchronous at the pins and pass through a two-flop
synchronizer for assertion and release alike. Every register has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. A
reset that arrives inside a flop's setup window therefore never reaches part
of a register: the result register either holds a whole correct result or is
cleared. The cost is two cycles before reset acts, which the minimum lengths
in *Eumelanin-PFE interface* include.

The key port opens from the core reset alone, at a fixed edge after its
release. Outside ``test_mode``, the power sequencer's state only decides
whether writes to tiles 4 to 7 land. Tiles 0 to 3 then keep working whatever the board's regulator
does, and the parser, which has no backpressure, never loses keys to a
power event on the other rail.

Power sequencing and isolation
------------------------------

The sequencer runs on ``clk_pm``. To power down it asks for isolation, waits
until the core side reports the clamps of both columns applied, asks for the
switched tiles' reset, waits for that report, and raises ``pm_off_ack``. On
``pm_pgood`` with ``pm_off_req`` low it releases the reset first, then the
isolation, and drops ``pm_off_ack``. Every crossing is a level through a
two-flop synchronizer, one bit each.

The clamps are AND gates in the always-on top, next to the output pins of
tiles 4 to 7, with no cell between pin and clamp. They cover ``match`` and
``scan_out``. The column 3 clamps (tiles 5 and 7) switch one cycle after the
column 2 clamps (tiles 4 and 6), since a packet's matches leave column 3 one
cycle after column 2, so every packet sees all switched tiles live or all
isolated. The key chain from tile 4 to tile 5 (and 6 to 7) stays inside the
switched domain with no top cell on it.

The core side applies the switched tiles' reset only once both columns are
clamped, whatever the sequencer asks, so no reset of either domain can clear
a switched tile's filters while its matches still reach the gather register.
The sequencer resets to isolation and switched reset requested, and raises
``pm_off_ack`` only once the core side reports the switched reset, as in a
power-down. It trusts that report from its second reset edge on, unless a
power-down was already waiting for it. In both cases the requests have stood
for a ``clk_pm`` cycle, so a report left from before the reset cannot raise
the acknowledgement ahead of the clamps. Once in Off it
stays there for the rest of its reset. After a reset of
``clk_pm`` alone it then runs the power-up sequence again. ``test_mode``
forces the clamps open and takes the switched reset from the core reset
alone, because the sequencer's flops are on a scan chain. The write gate of
tiles 4 to 7 follows the same condition, so in ``test_mode`` writes land
whatever the sequencer's state.

Memory test
-----------

The action table has a March C- BIST of its own (1,280 operations). When
``bist_run`` rises the key port closes, the pipeline drains for 12 cycles,
and the March runs to its end once started, so the table always reads zeros
afterwards. The port opens again when ``bist_run`` is low and the March is
over.

Floorplan
---------

.. code-block:: text

    +----------------------------------------------------------------------+
    | top strip                                                            |
    | left   | T0 (R0) |ch| T1 (R0) |ch| T4 (R0) |ch| T5 (R0) | right      |
    | strip: |------- central channel: clock, alignment -------| strip:     |
    | key    | T2 (MX) |ch| T3 (MX) |ch| T6 (MX) |ch| T7 (MX) | gather,    |
    | input, |         |  |         |  |         |  |         | encoder,   |
    | decode |         |  |         |  |         |  |         | SRAM, BIST |
    | bottom strip: sequencer, pm_, scan_ and bist_ pins, sideband pipeline |
    +----------------------------------------------------------------------+

``clk_core`` enters at the lower-left corner, the key on the left edge, and
results leave on the right edge. The power handshake, scan and BIST pins are
on the bottom edge. Tiles 4 to 7 (the right half of the array) are on
``VDD_SW``. The lower row is mirrored (MX), so every tile's clock and match
pins face the central channel.

Sizes
~~~~~

A tile of 26,000 cells at an average of about 0.16 um2 a cell (scan flops
make up a fifth of them) holds about 4,200 um2 of cells. At 52% utilization,
which the wire-bound slice select needs, that is 8,100 um2, or a square of
about 90 um. With channels of 12 um (the limit) the array is
4 x 90 + 3 x 12 = 396 um wide and 2 x 90 + 12 = 192 um tall. Strips of 20 um
on the left and right and of 8 um (top) and 18 um (bottom) bring the die to
436 x 218 um, a 2:1 rectangle. The top's own logic is placed at 55% where it
sits. The measured sizes replace these estimates once the tile has been
synthesized, and the outline joins the limits at RTL freeze.

Layers
~~~~~~

Tile signals use M1 to M6 and the tile's supply pins are on M6. Top signals
use up to M7. M8 and M9 carry power.

Clocking
--------

``clk_core`` enters at the lower-left corner. A buffered trunk runs to the
middle of the central channel and splits as an H-tree to the eight tile
clock pins, with double-width wires. Horizontal legs run on M6 inside the
channels and vertical legs on M7, the vertical layer above M6 in this kit.
Top registers hang off the nearest branch and are delayed to match the
tiles. Clock buffers and gates are LVT, which the SLVT cap does not count.
``clk_pm`` has a small local tree in the bottom strip.

The insertion delay from the corner port is limited to 600 ps, to balance
with the MAC, and must hold after the 5% late derate. The nominal budget at
SS is therefore 600 / 1.05 = 571 ps: about 270 ps inside a tile (buffers, a
word's clock gate, then a buffer to meet the 60 ps clock-pin slew) and about
300 ps for the top tree. Skew must stay within 100 ps over every register of
both levels.

Hold of the key inputs
~~~~~~~~~~~~~~~~~~~~~~

An input's minimum delay is 0 at the reference register, the top register
whose clock arrival lies nearest the mean. A key bit's hold check then sets
the reference register's early clock arrival against the key register's
late one, each with its 5% derate and no common-path credit, plus the 8 ps
uncertainty and the register's hold time, less the bit's own path from the
port (an input buffer, about 13 ps at FF). On the release 1.1 tree that
left every key bit 36 to 40 ps short at FF before repair (*Top hold cells at
their cause*, section The hold budget of a key bit). The layout therefore:

* clocks the registers that capture a key input 35 ps (at SS) before the
  other top registers. The tree script finds them from the key ports
  through buffers, and the clock gates whose registers are all key registers
  get a target of their own. On release 1.2's layout their late arrival at
  FF came 32.7 ps earlier than in release 1.1 and the reference register's
  early arrival 17.4 ps earlier, so the worst key bit lacked 23.7 ps before
  repair instead of 40.0. The mean, which holds them, moves with them, and
  they must stay within the sign-off's 5% of the period (41.7 ps) of it, as
  registers on port paths. Setup
  of the key inputs (330 ps budget) and of the stage after the input
  register (into the tiles) have room for it;
* lets the tiles lead the top's registers by 10 ps at SS, down from 25 ps.
  Flat timing of both levels counts the input budgets from a reference
  register among the tiles' 53,584, since they set the flat mean. With the
  25 ps lead and the key registers leading, that register's early arrival
  lay 21.7 ps before the top's reference's at FF, and the key inputs missed
  flat hold by 1.5 ps. With 10 ps the two lay 1.0 ps apart on release
  1.2's layout. The tiles' scan outputs into the ``scan_out`` ports lose
  that setup;
* delays a key register group only when it lacks more than 18 ps
  (``clock_key_tolerance``), near what a delay buffer adds (about 22 ps at
  SS). The other groups take a buffer once they lack 10 ps. With the spares
  in, four of the eight key slices lacked 12 to 13 ps, took a buffer and
  landed 10 ps after their target, so every bit of those slices needed a
  second hold cell (1,046 on the key inputs). A group left early must still
  stay within the 41.7 ps of the mean, which lies about 18 ps after the key
  registers' target. With the tolerance at 22 ps, four tag registers lay
  41.8 ps from it on the first layout of release 1.5. At 18 ps the key
  registers lie within 36.7 ps of the mean at SS (a key slice register the
  farthest);
* repairs hold only at ends under the margin. The repair otherwise keeps
  slack in hand at ends that meet the margin too, and in release 1.1 it put
  1,285 cells on the global routes for 52 ends that missed;
* pads the key and test inputs' minimum delay by 5 ps (``input_hold_pad``,
  20 ps before) in the repair steps alone, for flat timing. The repair gives
  the key bits its margin plus the pad, and flat timing reads them that much
  less the distance between the two references: 16.1 ps on release 1.2's
  layout and 16.8 ps on release 1.5's, over the 10 ps that the repair aims
  at everywhere;
* repairs the inputs' hold against two reference registers: the one that
  the SDC picks for both corners of the repair session, and the register
  nearest the FF mean on the stage's own parasitics, which the sign-off's
  session of the FF corner alone also picks where the two extractions
  agree. The SDC picks its register when it is read, before any
  parasitics: on the third layout of release 1.5 that register lay 20 ps
  after the FF mean, and the sign-off read -0.1 ps of hold on a key bit;
* repairs hold to 10 ps after the tree and on the global routes
  (``hold_margin``), and to 14 ps in the routed ECO (``eco_hold_margin``).
  With nothing kept in hand the ECO's margin is what the sign-off sees. The
  top's own target is 8 ps at FF, and the sign-off's extraction read ends
  that the ECO had left at 12 ps up to 4.9 ps lower.

The job's own targets, measured with ``make hold-cells`` and the sign-off on
the rebuilt layout (release 1.1 in brackets): at most 779 hold cells on the
key inputs (1,558), aiming at one a bit (546); at most 1,870 hold cells in the
top (2,807); fewer routed cells, less standard-cell area and less power of the
top's own. None of these is a sign-off limit. The margins that stay are the
top's setup of 25 ps at SS and hold of 8 ps at FF in every mode, flat timing
of 10 ps setup and 5 ps hold, flat key-input hold of 10 ps at FF, skew over
both levels of 90 ps and insertion of 560 ps at SS, and the drop limits.

Timing budget
-------------

All figures are at SS (0.63 V, 100 C) with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 833
   * - Setup uncertainty
     - 25
   * - Scan flop clock-to-QN and setup (RVT)
     - about 150
   * - OCV on the unshared clock path between tiles (5% of about 640 ps)
     - about 32
   * - Left for logic and wire, before data derate
     - 626
   * - Left after the 5% data derate (626 / 1.05)
     - about 595

Key inputs arrive 330 ps into the cycle, so the input register sits at the
left edge with nothing in front of it. Results must leave 420 ps before the
edge, so the result register sits at the right edge with nothing behind it.
The SRAM's typical-only view gives 218 ps clock-to-Q, which is derated by 10%,
and figures that rest on it are estimates. RVT is the base flavour. LVT and
SLVT are for repair, and SLVT stays under 25% of each level's cells.

Tile port budgets
~~~~~~~~~~~~~~~~~

A tile's key inputs come from the previous tile's key register across a
12 um channel, or from the top's input register, and its key outputs are
that register. Its matches feed the clamp and an alignment register in the
central channel. The split used in the tile's constraints is given there.

Power grid and IR drop
----------------------

Bumps are 50 um apart in a checkerboard of supply and ground, so every supply
bump has ground bumps beside it. Supply bumps are ``VDD`` over the left half
and ``VDD_SW`` over the right half, except over the right strip, where they
are ``VDD``. ``VDD`` also runs as M8 straps across the right half, because the
channels and the strip there hold always-on logic. The top grid is M7
vertical (down to the tiles' M6 pins), M8 horizontal and M9 vertical, with
wide M9 under each bump. The tile grid is M1 and M2 followpins with M5 and M6
straps.

Static drop is linear in current, so 3% at 1.25 times the peak workload is
2.4% at the workload itself. A tile's own grid needs little (about 0.2%), so
the share is 0.4% inside a tile and 2.0% at the top, on each of ``VDD``,
``VDD_SW`` and ``VSS``. The SRAM counts 4 mW.

Test
----

Full scan. Flops are swapped for scan flops after the floorplan and chains are
stitched by location after global placement. A tile has 4 chains. The top has
three chains of its own on ``clk_core`` and one on ``clk_pm``. No chain mixes
clocks, and none ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test-enable pin. Shift is timed at 200 MHz in mode
``shift``. The SRAM is covered by its BIST.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Clocks
     - Held
   * - ``func``
     - top, tile
     - ``clk_core`` 833.3 ps, ``clk_pm`` 10 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``func_swoff``
     - top
     - as ``func``
     - the core-side isolation registers at 1, so no path from tiles 4 to 7
       into always-on logic is timed
   * - ``shift``
     - top, tile
     - every clock at 5 ns
     - ``test_mode`` 1, ``scan_en`` 1

Spare cells
-----------

Both levels carry spare cells, so that a later fix of a few dozen gates can
be made in the metal and via layers alone. The spares are added in the
layout, not in the RTL. They serve no function until a metal change takes
them into use, so the RTL, its testbench, coverage and mutants never see
them, and synthesis would remove them anyway. The layout is also where their
places are decided.

Groups
~~~~~~

Spares come in groups of cells that the design already uses, so that no view
or rule is new. The spare gates and flops are RVT, the flavour of most logic,
because the flavour is set in the base layers and cannot be changed by a
metal fix. The top's spare clock gate is LVT like every clock gate of the
design.

.. list-table::
   :header-rows: 1

   * - Cell
     - Tile group
     - Top group
     - Why it is there
   * - ``SDFHx1_ASAP7_75t_R`` (the design's scan flop)
     - 2
     - 4 (16 in the result group)
     - a pipeline stage, a retimed bit or a new state bit
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - 5
     - any function, in two levels, and a constant one from grounded inputs
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 4
     - the same, with the other polarity
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - 1 each
     - an AND-OR or OR-AND term with its inversion, such as a gate and its
       enable, in one cell
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 1
     - parity, a compare or an inversion under control
   * - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 1 each
     - 1 each
     - polarity fixes, and a buffer for a slew or hold fix
   * - ``ICGx1_ASAP7_75t_L``
     -
     - 1
     - a clock gate for new registers at the top, where every register bank
       has a gate of its own
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 1
     - the tie-off of every spare input of the group
   * - Gates (two-input functions or better)
     - 8
     - 12
     -
   * - Area
     - 1.735 um2
     - 3.077 um2 (7.451 um2)
     -

A tile needs no spare clock gate: its gated clocks come from one gate a
register word, and a new register in a tile sits beside a word whose gate it
can share.

Every spare input, the flops' clock, scan input and scan enable included,
is tied to the group's ``TIELOx1``, and every output is left open. One tie
cell drives 28 inputs in a tile group and 47 (95 in the result group) at the
top. Its pin has no capacitance or fanout limit, and a constant net has no
slew. A grounded clock never rises, so a spare flop draws no clock power,
adds no sink to the tree and no link to a chain. A metal change that takes a
flop into use connects its clock pin to the nearest leaf net of the tree (a
clock gate's output or a leaf buffer's), which adds one sink of about 0.6 fF
to a net that the tree balanced, and either leaves the flop off the chains
(its fan-in is then untested by scan) or links it into the nearest chain,
which makes that chain one flop longer. The other choice, spares clocked and
chained from the start, would clock 232 spare flops every cycle (18 in each
tile and 88 at the top), lengthen every chain for flops that may never be
used, and take the open output away from every chained flop.

A spare flop's clock pin is unclocked on purpose. The flow's stage checks
exempt these pins by name, and the four-state runs leave spare flops out of
the always-on flops that they watch, since a flop that is never clocked stays
unknown.

Sizes
~~~~~

A logic cell needs spares within 30 um at the top, and within 25 um in a
tile. Distance is taken between cell centres. Logic is what
``scripts/cell_counts.py`` counts as logic, so repair buffers, hold cells
and the clock tree need no spares beside them. Each group is sized to meet
its level's bar alone, and the groups are placed so that every logic cell
has one whole group within the bar, less 3 um for the spread of a group and
for cells that move after the spares are placed.

The tile's logic fills its core evenly (16,517 logic cells in release 1.2), so
a grid of 3 x 3 cells of 28.6 um serves it. Each group stands at the centroid
of its grid cell's logic, and no logic cell of release 1.2 lies more than
20.6 um from the centroid of its cell, inside the 22 um that the bar leaves.
Nine groups take 15.6 um2, 0.39% of the tile's 4,001.5 um2 of standard cells,
against 1%. The tile's 52% sizes its core from the synthesized netlist
(3,610.2 um2 at scan size), before repair, the tree and the spares. Counted
in, the spares bring it to 3,625.8 um2, still under the 3,643.0 um2 that 52%
of the 83.70 um core allows, so the outline of 85.86 um stays.

The top's 4,260 logic cells lie in bands, not over an area (release 1.2):

* the central channel, y = 105.9 to 117.7 um, 379 um long between the strips;
* the bottom strip, y = 0 to 20 um, along the whole die (423 um);
* the left strip, 1,116 cells of the input logic at x = 1 to 18 um and
  y = 81 to 132 um;
* the right strip, 627 cells of the gather, encoder and result logic around
  the SRAM, y = 21 to 124 um;
* a few registers of the power handshake and of isolation in two of the
  vertical channels.

A group whose cells lie within 27 um of a band's cells covers about 50 um of
a band, so the channel takes eight groups, the bottom strip nine, the left
strip one, the right strip two and the vertical channels one each, 22 in
all. Groups at the ends of the bands serve two bands at once. Groups are
chosen by a greedy cover (each new group where it covers the most logic
cells that no group covers yet) and then merged in pairs wherever one place
covers what two covered alone. The repair later gives each tile input
that a tie cell drives a tie cell of its own beside the pin, so those pins
count as logic just outside the tile's halo. On release 1.2 the cover gives
18 to 19 groups. Release 1.5's layout has 18: one in the left strip, nine in
the bottom strip, five in the central channel, two in the vertical channels
(beside the isolation and handshake registers and the top's cells there),
and the result group in the right strip. ``flow/spares/regions.csv`` holds
these counts for the spare check, and a new layout takes them from its own
cover.

The result registers (the 97 registers of ``res_valid``, ``res_action`` and
``res_tag``, x = 390 to 422 um, y = 97 to 124 um) need 16 spare flops within
30 um. Their centroid lies over the SRAM, so the result group stands at the
free point where the farthest result register lies nearest, if no other
group's point has them all within 24 um, which leaves 3 um for the group's
spread and 3 um for registers that move later. In release 1.5 that is the
mouth of the central channel beside the SRAM (x = 401 um, y = 112 um), with
the farthest result register 23.9 um from the point at the spare stage and
26.1 um from the group's flops on the routed layout. It carries 12 flops on
top of the usual mix. The 18 groups take 59.7 um2, 4.2% of release 1.2's
1,407.5 um2 of standard cells, against 5%. The strips and channels take
them without a change of outline.

Placement
~~~~~~~~~

The spares are placed in a stage of their own after the chains are stitched
and before repair and detailed placement, so that the legalizer places the
logic around them. The stage finds the logic, the result registers, the
tile pins and the regions by query, places each group's cells in a compact
block of rows at free sites and fixes them. The gates, tie cells and tie
nets are also marked not to be touched. The flops and the clock gate are
fixed but left free, because the tree builder stops at a flop that it may
not touch. No later stage may move, resize, buffer or remove a spare, and the
spare check compares every spare of the routed layout with the spare stage.

Groups keep clear of the routes that the key chain and the clock tree need:

* in a tile, 5 um from the left and right edges, which carry the key chain's
  1,050 pins on M4, and 8 um from the clock pin at the bottom edge, where the
  tile's tree starts;
* at the top, out of the vertical channels, which the key chain crosses from
  tile to tile, except beside the top's own cells there;
* at the top, 3 um from the sites of the tree's buffers: the trunk's
  repeaters along the bottom strip and up the middle vertical channel, the
  H-tree's nodes and the tile drivers in the central channel. The spare stage
  finds them as the tree script does. The tree's wires run on M6 and M7,
  above the spares.

A tile's spares are on the tile's rails, so tiles 4 to 7 carry theirs on
``VDD_SW``, and those spares serve only changes inside a tile. The top's
spares are on ``VDD``.

Targets
~~~~~~~

These are the layout's own targets, not sign-off limits. Both levels pass
sign-off from a clean checkout with every own check passing and both outline
goals met. The spare check of ``make checks`` (counts by kind and region,
tie-offs and open outputs, no spare changed after its stage, the capacity
bars for every logic cell and every result register, the rails) passes on the
routed layouts. Spare area stays within 1% of the tile's standard-cell area
and 5% of the top's, both without the spares. The margins of release 1.2 are
kept: tile setup of at least +15 ps and hold of at least +5 ps; top setup of
at least +25 ps and hold of at least +8 ps in every mode; flat timing of at
least +10 ps setup and +5 ps hold, with the key inputs' flat hold at FF at
least 10 ps; skew over both levels of at most 90 ps at SS and FF; insertion
of at most 560 ps at SS; the drop on every rail within its limit and within
3% over both levels; at most 779 hold cells on the key inputs and 1,160 in
the top. Cells, standard-cell area and power are reported with the spares and
without them.

Match field
-----------

Bits [23:16] of the result record tell the capture DMA queue manager
whether a filter matched and which one: bit 23 is set on a match and bits
[22:16] give the filter's number (*Eumelanin-PFE interface*, section Action
record and default action). A 7-bit register ``filter_q`` in ``u_table``
(``pfe_action_table``) holds the number at stage 11. It is clocked like
``hit_q`` and ``tag_q``, through the stage 11 clock gate, and takes the
table port's address. At a lookup that address is the encoded filter number,
because an entry write or the memory test never shares a lookup's slot. The
bench checks the field of every result against the model, which takes the
number from the match vector, so a lookup that shared its slot would show as
a wrong field. The exclusion itself is not proved. Entries and the default
action still store their bits [23:16], which the result does not return, and
synthesis drops the 8 upper default-action registers, which nothing reads.

Release 1.4 made this change in metal and vias alone on the routed release
1.3 top, from that top's spare cells (*ECO 1 on the release 1.3 top*). From
release 1.5 the field is in the RTL and the top is laid out again, so the
new layout needs no metal change. The ECO's patches, edit list and scripts
(``eco/eco1/``, ``flow/eco1.mk``, ``flow/eco1_bench.mk``,
``flow/eco1_handoff.mk``, ``flow/eco/``, ``designs/eumelanin_pfe_eco1.json``
and ``signoff/eumelanin_pfe_eco1.toml``) stay in the tree outside the build
and CI, and they run at commit ``c08eec3``.

RTL freeze
----------

The RTL is frozen at commit ``12e568a``, after the first pass of both levels
to GDS and their sign-off runs. An RTL change since then needs a reason from
a report, a review or a failing test, and a record in ``runs/`` that names
it. There have been three: the layout asked for the tile's write match to be
registered at S0 (*Tile write match at S0*), the result record gained the
match field (section Match field), and two defects of the top were repaired, the
write gate of tiles 4 to 7 in ``test_mode`` and the order of isolation and
``pm_off_ack`` after a sequencer reset (*Writes in test mode and the
acknowledgement after a sequencer reset*).

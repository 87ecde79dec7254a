Spare cells in both levels
==========================

Release 1.2 had no spare cell at either level, so any fix after the base
layers are made would have needed a new mask set. This record covers the
spares that both levels now carry (*Eumelanin-PFE plan*, section Spare
cells), the first rebuild with them, the top's hold and setup that it lost,
and the change to the top's tree that won them back.

Layout, not RTL
---------------

The spares are added by a layout stage of their own, ``3_3_spares``, after
the chains are stitched and before repair and detailed placement, so
placement becomes ``3_4_place``. No RTL changed and no file of the
testbench was edited. Spares serve no function until a metal change uses
them, so the RTL, its bench, coverage and mutants should not see them, and
synthesis would remove them anyway. The stage reads the mix of a group from
``flow/spares/groups.csv``, finds the logic, the result registers, the
tiles, the regions and the tree's buffer sites by query, places each group
as a block of rows at free sites, ties every input to the group's
``TIELOx1`` and fixes the cells. Gates, tie cells and tie nets carry
``dont_touch``. Flops and the clock gate do not, because the tree builder
stops at a flop that it may not touch.

Before the layout work, the plan's section was read by a reviewer who had
no part in it, against the requirements and the rest of the plan. Its nine
findings are rows SP-1 to SP-9 of the design review. Four were high: a
keep-out along the central channel that would have left 532 logic cells
without spares, ``dont_touch`` on spare flops, the grounded clock pins that
stop the tile's stage check, and the four-state runs, which would have
watched spare flops that are never clocked. All four were fixed before the
first build.

The sign-off needed no entry for the spares. On the first build
``--only design,structure,equiv`` and ``--only timing`` passed at both
levels: the constant outputs, the grounded clocks and the extra flops were
not flagged, and ``make tile-equiv`` proved the placed tile equal to its
RTL. The project's own checks that read netlists (scan chains, the
floorplan check, the flop list of the four-state runs, the switched tiles'
power-up check) leave spare flops out by name, each with its reason.

Spares as built
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Share of the other standard cells
   * - ``pfe_tile``
     - 9, one a grid cell
     - 117
     - 15.6 um2
     - 0.39% (of 4,001.1 um2), against 1%
   * - ``eumelanin_pfe``
     - 18: left strip 1, bottom strip 8, central channel 6, vertical
       channel 2, result group 1
     - 372
     - 59.7 um2
     - 4.2% (of 1,406.7 um2), against 5%

``make check-spares`` on the routed layouts of this record's last build
(tile of 2026-12-26 23:18, top of 2026-12-27 00:28)::

    PASS spare check of pfe_tile: items 1, 2, 3, 4, 5 passed
    pass 4 capacity, flops: 16522 of 16522 with at least 2 spare flops within 25 um; worst _16644_ at (81.08, 84.65): 2 within, the 2nd nearest at 19.7 um
    pass 4 capacity, gates: 16522 of 16522 with at least 8 spare gates within 25 um; worst _16644_ at (81.08, 84.65): 8 within, the 8th nearest at 20.2 um
    PASS spare check of eumelanin_pfe: items 1, 2, 3, 4, 5 passed
    pass 4 capacity, flops: 4252 of 4252 with at least 4 spare flops within 30 um; worst u_tile1_2833 at (126.33, 116.50): 4 within, the 4th nearest at 28.5 um
    pass 4 capacity, gates: 4252 of 4252 with at least 12 spare gates within 30 um; worst u_tile1_2833 at (126.33, 116.50): 12 within, the 12th nearest at 29.6 um
    pass 4 capacity, result registers: 97 of 97 with at least 16 spare flops within 30 um; worst u_table.res_tag\[13\]$_SDFF_PP0_ at (420.85, 124.34): 16 within, the 16th nearest at 28.8 um

The tile keeps 5 um of its 25 um. The top keeps 0.4 um of its 30 um for
gates, against the 3 um that the plan set aside: the group was placed
within 27 um of the cell at the spare stage, and repair and legalization
moved the cell and its neighbours. A later layout change can break this bar,
and the check will then fail. ``make check-spares-bad`` shows the check
failing on three bad copies of the routed tile::

    group 00 deleted: caught by 1 counts; 3 unchanged; 4 capacity, flops; 4 capacity, gates
    spare_g00_flop0 CLK left floating: caught by 2 tie-offs
    spare_g00_flop0 moved by one site (54 DEF units): caught by 3 unchanged

Spare leakage at SS (``make spare-power``, every spare input low) is
0.156 uW in a tile and 0.986 uW at the top, against 8.694 mW for a tile and
9.147 mW for the top's own logic in the whole sign-off runs.

The top's hold and setup
------------------------

The tile met its margins on the first build. The top did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First build with spares
     - Key groups' own tolerance
   * - Sign-off setup at SS, ``func``
     - +43.8 ps
     - +16.4 ps
     - +48.9 ps
   * - Sign-off hold at FF
     - +10.1 ps
     - +9.1 ps
     - +10.1 ps
   * - Hold cells of the top (``make hold-cells``)
     - 1,056
     - 1,440
     - 992
   * - of them on the key inputs
     - 670
     - 1,046
     - 614
   * - Key inputs' hold at FF before repair (``make hold-terms``)
     - -23.7 ps worst
     - -41.8 ps worst, -32.4 ps median
     -
   * - Port skew at SS (limit 41.7 ps)
     - 32.1 ps
     - 26.3 ps
     - 36.8 ps

The tree's balance delays every group of registers to a target and the key
register groups to 35 ps before it, in steps of one delay buffer, about
22 ps at SS, and any group that lacks more than 10 ps gets one. On the first
build four of the eight key slices lacked 12 to 13 ps, took a buffer and
landed about 10 ps after their target, while the other four lacked less and
stayed. Clock arrivals at SS after the tree, in the tree script's estimate
(ps)::

    slice 0: gate CLK 376.8 GCLK 403.1 regs 457.6 (n 64) driver clock_delay_193553
    slice 2: gate CLK 354.0 GCLK 386.5 regs 444.7 (n 64) driver clock_gate_43
    slice 3: gate CLK 377.4 GCLK 402.2 regs 461.0 (n 64) driver clock_delay_213555
    slice 4: gate CLK 356.0 GCLK 385.9 regs 441.5 (n 64) driver clock_gate_41

Every bit of slices 0, 1, 3 and 6 then needed a second hold cell. The
spares did not cause this directly. The rebuilt tile's insertion delay is
5.8 ps longer, which raised the target, and the four slices fell just over
the tolerance. A side build without top spares on the new tile views had
none of them padded.

The fix gives the key groups a tolerance of their own: they take a delay
buffer only when they lack more than one adds (``clock_key_tolerance``,
22 ps), so that no key group is pushed past its target. Left alone, the key
registers lie within 36.8 ps of the mean at SS (a tag register the
farthest), inside the sign-off's 41.7 ps.

The setup loss of the first build was on ``scan_in[10]`` into
``u_tile2/scan_in[2]``, a net that runs from the bottom edge around the
lower-left tile to its pins on the central channel. Its repair had chosen
``BUFx3`` and ``BUFx2`` buffers with edges of 64 ps, where release 1.2 had
``BUFx6f``, so the path took 154 ps instead of 115 ps, and the reference
register was 7.4 ps later. With the tree changed, the repair buffered that
net again and the worst setup at SS is +48.9 ps (``signoff run --only
timing``). Such a net's buffering is not held by any setting, so this margin
can move with the next layout.

What was not done
-----------------

The top's spare groups were placed on the positions of global placement,
with 3 um kept for movement, and the gate bar at the top ends 0.4 um inside
its limit. The spares' places were not tried against the key chain's or the
tree's routes other than through the keep-outs and the routed results.

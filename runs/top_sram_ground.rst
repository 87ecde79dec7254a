Top ground at the SRAM and input hold
=====================================

Two misses of the routed top had one cause each in the layout, and both
were fixed in the top's flow without touching the RTL, the constraints or
the bumps.

The SRAM's ground
-----------------

The SRAM read 4.55% of ``VSS`` drop (28.7 mV) against 2%. Its ``VDD`` had a
bump column crossing it (x = 412.5 um), but its ``VSS`` reached the nearest
``VSS`` bumps (x = 387.5 um) only over the top's 1.6 um M8 straps, some
30 um of them, and then down the 3.2 um M9 strap along the right edge. The
current file of the drop analysis showed 6 mA running along that edge strap
on either side of the SRAM. M9 reads 0.4 ohm a square, so the M8 run and
the edge strap alone gave most of the 28.7 mV.

The ``VSS`` column left of the SRAM now widens to the right, from 3.2 um to
21 um (x = 385.9 to 406.9 um), so that it lies over the left end of the
SRAM's own M8 ``VSS`` straps and joins them by vias. Signals stop at M7, so
nothing else runs on M9 there. The bump points stay where they were, on
the lattice, since ``make top-bumps`` now takes a column half a strap's
width in from a widened strap's left edge; its output was compared with the
sign-off configuration and matched for every net.

With a 1.2 um gap to the next ``VDD`` strap, and with 2 um, the grid
generator dropped that strap without an error, and the SRAM's ``VDD`` was
left open (``PSM-0038`` in the grid log). At 4 um it stays, and the gap is
now 4 um.

The input budgets
-----------------

Flat timing of both levels failed FF hold by 3.2 ps on ``key_tag[3]`` into
the input register. The constraints count an input's budget from the mean
clock arrival over the registers. Flat, that mean takes in the tiles'
registers and comes about 13 ps earlier than the mean over the top's own
registers, which the top's layout and sign-off see. A first try raised the
top's hold margin everywhere from 10 to 25 ps. By global route it had
added 1,056 hold buffers, and ``scan_in[7]`` into ``u_tile1`` then missed
setup there by 81.1 ps, so the stage stopped. The repair steps now pad only the
minimum input delay of the ``clk_core`` inputs, by 20 ps, in their own
sessions; the sign-off constraints are unchanged. With the key inputs alone
padded, flat timing still failed FF hold by 10.5 ps on ``scan_in[34]`` into
the sideband's scan input, so the scan and test inputs were added.

Results
-------

Both changes were run together from the floorplan in a build folder of its
own, at 4 threads, with the routed tile of 20:20. The layout routed with no
violation, and ``signoff run --only
parasitics,slack,ir,grid,electrical,corners,routing,constrained,clocks,power``
passed every group but ``ir``, where only the pending row failed, since
nothing failed under it any more. The drop was run again with the tile's
whole sign-off run in place, so that each tile counts with its 6.637 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 20:54)
     - After
   * - ``VSS`` drop, worst
     - 4.55%, at the SRAM
     - 1.82%, at the clock root (left edge)
   * - ``VSS`` at the SRAM's pins
     - 28.7 mV
     - 3.4 mV
   * - ``VDD`` and ``VDD_SW`` drop, worst
     - pass
     - 1.26% and 0.85%
   * - Setup at SS, sign-off
     - +27.3 ps
     - +24.7 ps
   * - Hold at FF, sign-off
     - +10.2 ps
     - +12.4 ps
   * - Flat timing, FF hold
     - -3.2 ps
     - +6.8 ps (pass in every mode)
   * - Top cells, routed
     - 12,574
     - 13,716 (hold buffers 2,347 to 3,887)

Power at SS on the workload is 68.8 mW with the tiles. Not run on this
layout in these runs: drc, lvs, gate-level simulation and the other checks
of the whole run, which follow in *Top sign-off, whole run*.

Slotting the plate
------------------

The whole run that followed (*Top sign-off, whole run*) failed DRC on one
marker, ``M9.W.5`` at (396.40, 105.84). The kit's deck shrinks M9 twice by
1 um, so it flags any M9 wider than 4 um, and the plate is 21 um wide. A
first fix built a slotted plate in the grid step instead. It changed the
placement, and global route then missed setup by 43.4 ps on the priority
encoder's path to the SRAM's ``ce_in``, so that build was dropped.

The fill step now slots the plate on the routed database, where nothing
else uses M9. It keeps the bump column (3.2 um) and a 3.2 um strap over the
SRAM's M8 ``VSS`` straps, joins them with five M9 bars of 3.6 um at the
SRAM's height, and splits each via array that ran under the whole plate
into one under the column and one under the strap (20 arrays). The netlist
is the same file as before, and the SPEF differs only in the last digit of
a few coupling capacitances. We rebuilt the top in a build folder of its
own and ran ``signoff run --only
drc,lvs,grid,ir,power,routing,macros,parasitics,slack,electrical,corners``
on it, then rebuilt it in ``build/`` (the same DEF, byte for byte) and ran
``--only drc,lvs,grid,routing`` again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plate (whole run)
     - Slotted
   * - ``VSS`` drop, worst
     - 1.82%
     - 1.82%, at the clock root (left edge)
   * - ``VSS`` at the SRAM's pins
     - 3.4 mV
     - 9.0 mV (1.42%)
   * - Setup at SS / hold at FF
     - +24.7 ps / +12.4 ps
     - +24.1 ps / +12.4 ps
   * - grid, lvs, routing, macros, parasitics, electrical, corners, power
     - pass
     - pass
   * - drc
     - ``M9.W.5``, one marker
     - ``M9.W.5``, one marker at the same place

The run in ``build/`` ended::

    PASS  grid         9 of 9 items passed, 98 s
    PASS  routing      6 of 6 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 240 s
    OPEN  drc          fail rule/M9.W.5: 1 of 'Max. width of M9 : 2000nm'
                       at (396.40, 105.84) in eumelanin_pfe
    SIGNOFF PARTIAL eumelanin_pfe (not signed off): 3 passed; open: drc

The marker on the slotted top is not in the GDS. Merged over the whole die,
with its slots, no M9 shape is wider than 4 um, and the deck's own
operation for this rule leaves nothing there. The sign-off runs the deck on
window files, and each window that the plate crosses holds, beside the
column, bars and strap themselves, one more ``VSS`` box over their joint
bounding box (385.9 to 406.9 um, the full height) without the slots. The
deck flags that box. Any connected ``VSS`` shape that reaches from the bump
column over the SRAM would meet the same, so the row stands in
``signoff/pending`` as a fault of the command (``tool:``), and ``make
check-metal-width`` (``scripts/metal_width.py``) stands in for the rule on
the whole GDS::

    M9: 18 merged shapes, limit 4.0 um
    pass M9: no shape wider than 4.0 um

On a copy of the GDS with a 21 um box added where the plate was, it fails
at the place that the sign-off reported::

    M9: 18 merged shapes, limit 4.0 um
      wider than 4.0 um around (396.40, 105.84)
    FAIL M9: 1 shapes wider than 4.0 um

Not done: a whole sign-off run on the slotted top. Function, timing
constraints and the other groups that do not read M9 were last run whole on
the plate (*Top sign-off, whole run*).

The ground drawn in the grid step
---------------------------------

The DRC marker on the slotted top was our own fault, not the command's.
The grid is defined with ``-pins M9``, so the grid generator made a block
pin of every M9 strap, the 21 um plate included. The final DEF's ``PINS``
section still held the plate as a ``VSS`` port shape (``-33460 -105849``
to ``-12460 105849`` from the pin's origin, 21 um wide), since the fill
step slotted the special wire but not the pin, and the GDS carried that pin
shape. The box in the sign-off's DRC windows was that pin. The ``tool:`` row
was withdrawn, and ``make check-metal-width``, which stood in for the rule,
was taken out with it.

The grid step now draws the SRAM's ground itself, with no M9 wider than the
deck allows. A 3.2 um ``VSS`` strap stands over the SRAM's left end (x =
403.7 to 406.9 um), 4 um clear of the ``VDD`` bump column, where the
SRAM's own M8 ``VSS`` straps join it by vias. Five M9 bars, 3.6 um tall and
5 um apart at the SRAM's height, tie it to the ``VSS`` bump column at x =
387.5 um. They are special wires added after the grid generator, since M9
runs upright, and the pins stay on the generator's straps. The fill step no
longer edits the grid.

The placement moved with the new grid, and global route then missed setup
by 43.4 ps on the path from ``u_gather.gathered[37]`` through the
encoder's hit tree to the SRAM's ``ce_in``, as in the first attempt. Going
through the global-route stage step by step on the new placement::

    after global route            ce_in slack +107.4 ps
    after repair_design           +24.2
    after setup and hold repair   +7.9
    after the test-net slew repair -29.3
    after the second global route -43.4

The slew repair of ``scan_en`` and ``test_mode``, with their case analysis
lifted and a 15% slew margin, reaches every net near its slew limit. It
had put 97 ``load_slew`` buffers into data wires, four of them in series on
this path. The stage now holds every net outside the two ports' buffer
trees (15,957 nets, ``dont_touch`` for that repair only) and repairs the
209 test nets alone. Global route then reads -11.2 ps, the ECO takes it to
+4.5 ps on the flow's estimate, and sign-off reads +22.7 ps.

The run was ``make top-final`` from the grid step at 8 threads (83 s), then
``signoff run signoff/eumelanin_pfe.toml -j 8 --only
parasitics,slack,electrical,ir,grid --out build/signoff/top_grid_a``, all
five passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slotted after routing (layout of 04:07)
     - Drawn in the grid step (layout of 05:11)
   * - ``VSS`` drop, worst
     - 1.82%
     - 1.73%, at the clock root (left edge)
   * - ``VSS`` at the SRAM's pins
     - 9.0 mV (1.42%)
     - 8.7 mV (1.38%)
   * - ``VDD`` and ``VDD_SW`` drop, worst
     - 1.26%, 0.85%
     - 1.17%, 0.85%
   * - Setup at SS / hold at FF, sign-off
     - +24.1 ps / +12.4 ps
     - +22.7 ps / +12.3 ps
   * - Encoder to ``ce_in``, global route
     - not recorded
     - -43.4 ps before the fix, met after
   * - Top cells, routed
     - 13,716 (hold 3,887)
     - 12,657 (hold 2,438)

Tile sign-off checks on the placed netlist
==========================================

The early sign-off leaves out the logic and layout checks. To find what the
tile's sign-off configuration still lacks before the tile is routed, we ran
the checks that can already judge the placed tile
(``3_3_place.def`` of *Tile placement with stage checks*)::

    signoff run signoff/pfe_tile.toml -j 4 --only size,equiv,rtl,structure,grid,macros,placement,electrical

Size, structure, grid and placement passed, and macros had nothing to judge.
Electrical could not run, because the layout is not routed yet (``extraction
found no routed net``), and counts as failed. Equiv and rtl failed on every
register and on the scan outputs::

    fail outputs: 4 of 545 outputs differ from the synthesised netlist: scan_out[0], ...
    fail registers: 6697 of 6697 registers' next states differ from the synthesised netlist
    note: scan that the synthesised netlist lacks goes in [[inserted]]

The cause is the scan that the layout adds. Every flop takes ``SI`` when
``scan_en`` is high, and ``scan_out`` is tied low in the RTL. We added an
``[[inserted]]`` entry to ``signoff/pfe_tile.toml`` that holds ``scan_en`` at
0 and names the scan ports, and ran the two checks again.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - equiv
     - 3 of 5 items
     - 5 of 5 items
   * - rtl
     - 3 of 5 items
     - 5 of 5 items
   * - crossings
     - not run
     - 2 of 2 items

Shift itself is not compared by these checks (they note ``compared only with
scan_en = 0``), so the chains still need their own flush test. The early
sign-off passed again after the change. Not run: the function checks of the
bench, and everything that needs the clock tree or routing.

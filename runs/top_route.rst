Top routing
===========

After the tree the top is repaired at SS and FF in one session, routed
globally and repaired again on the routes, then routed in detail. An ECO
stage repairs on extracted wires, routing each round again, and the fill
stage puts decaps and fillers in every free site and lets the router mend
the wires around them. The whole flow from synthesis to GDS takes about
70 s on 4 threads. The table is the final run (20:54), against the tile's
hand-off views of 20:20. Signals use M2 to M7, and the nets of the trunk and the
H-tree are held to M6 and M7 at double width and spacing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS, FF
     - Cells (hold cells)
     - Overflow, router violations
   * - Clock tree, before repair
     - -110.0 ps
     - -60.8 ps, -51.6 ps
     - 7,678 (0)
     - 
   * - Repair after the tree
     - +10.3 ps
     - +32.1 ps, +10.3 ps
     - 8,696 (1,426)
     - 
   * - Global route, before repair
     - -2.7 ps
     - +31.5 ps, -10.6 ps
     - 8,696 (1,426)
     - 
   * - Global route and repair
     - -5.1 ps (TNS -8.6 ps)
     - +43.4 ps, +12.1 ps
     - 12,574 (2,347)
     - 0 in the final congestion report
   * - Detailed route, ECO
     - +14.5 ps
     - +38.1 ps, +12.3 ps
     - 12,574 (2,347)
     - 0
   * - Fill, final
     - +14.2 ps
     - +38.2 ps, +12.3 ps
     - 12,574, with 91,985 fill and 8,066 taps
     - 0

Figures are the layout tool's, in mode ``func``, on estimated wires up to
global route and on extracted wires after it. The ECO found nothing left to
repair on this run, because detailed routing came out faster than the
global route's estimate. Most of the hold cells pad the key, scan and BIST
inputs, whose reference clock pin and capture register share no
pessimism removal (see *Top clock tree*).

The global route stage stops when setup misses by more than 17 ps (2% of
the period) after its repair, since the ECO has not taken back more than
that. The router itself stops on overflow. The guard was seen to fail on a
scratch copy of ``func`` with a period of 600 ps::

    Error: global_route.tcl, 35 setup misses by 120.7 ps on the global routes, more than the ECO can take

Router violations
-----------------

The first detailed route left 89 violations, all but nine at the die's
edge::

    Short M6 net:key_data[412] net:VSS 0.0000, 87.4240
    Metal Spacing M5 net:scan_in[19] net:VSS 238.0080, 0.0000

The pins had been placed on M4 and M6 at the sides and on M5 and M7 at the
bottom, before the grid was built, and the M5 and M6 straps reach the die's
edge. The side pins now use M4 and the bottom pins M3, where the grid has no
straps. That left six violations. Three were shorts between ``VDD`` and
``VDD_SW`` on M1: hold repair gives a buffer the supply of the domain it
drives, so the hold cells on ``scan_in`` of the switched tiles landed on
``VDD_SW`` in rows that carry ``VDD``. Every repair stage now takes such
cells back to ``VDD``, since an always-on driver into a switched tile needs
no isolation. The other three were bottom pins whose M3 shapes touched the
vias from the M5 straps down to the bottom rail. The place stage moves
such a pin along the edge, clear of the strap pair and of the pins already
there (14 pins on the final run; the first version moved two pins onto one
place, which the global router refused with GRT-0080).
The route has had no violation since.

Test nets
---------

Sign-off found 43 pins over the slew limit at SS on the ``scan_en`` tree in
the bottom strip (351 ps against 320 ps), in every mode. ``scan_en`` and
``test_mode`` are constant under the case analysis of ``func``, so the
layout tool's timer gives their nets no slew at all, and ``repair_design
-case_ports`` after the tree found nothing to do. The global route stage now
lifts their case analysis for one more repair of slew, with a 15% margin
for the detailed routes. With the case analysis lifted, the routed top
then shows no pin over the limit in the layout tool's timer.

Fill
----

Plain fillers took some 480,000 cells on this die, whose top logic fills
about 4% of the free rows, and a 114 MB DEF. Decaps of ten sites first,
then smaller ones and the fillers, cut that to 92,392 cells and 30 MB.
Decaps carry M1 shapes of their own, so the fill stage runs the router once
more. It found nothing to mend.

GDS
---

The final DEF is streamed with the kit's layer map in KLayout, and the
layouts of the standard cells and of the tile's hand-off GDS are merged in
under their own names, so a standard cell inside the tile is defined once.
The SRAM stays a LEF abstract, since the kit ships no layout for it. On
the final run 158 cell layouts were merged into ``eumelanin_pfe.gds``.

Not checked in this record: DRC and LVS of the GDS (the sign-off's decks),
modes ``func_swoff`` and ``shift`` in the flow (repair sees ``func`` only),
and the bump feed points, which rest on the plan's 50 um checkerboard with
one point under each bump, as no bump size is given.

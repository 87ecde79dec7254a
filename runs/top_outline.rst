Top grid inside the outline
===========================

In release 1.0 the top's rows ran from the lower to the upper edge of the
die, so the rails of the two edge rows lay on the die's edge. Half of each
rail's width (9 nm on M1 and M2) lay outside, and so did the via stacks
that join the M5 stripes to those rails, which ended the stripes 23 nm
past the edge. The M9 straps reached 9 nm out, and the cells of the edge
rows drew their own shapes up to 22 nm past the outline. The LEF abstract
takes its obstructions from the grid's box, hence 23 nm on every layer
there (*Hand-off views of both levels*, section Outline check). The tile
was already clean, since its rows and grid start 1.08 um inside its die.

The fix is in the floorplan: the top's core now starts a row pair
(0.54 um) inside the lower and upper edges, and the rows keep the parity
they had. Four more changes followed from it, each found in a run of the
rebuilt top on 2026-12-26 and put right before the next.

Runs
----

.. list-table::
   :header-rows: 1

   * - Build
     - What changed
     - What the run showed
   * - 1
     - core a row pair inside the die
     - the routed DEF and GDS lie within the die, but the clock tree step
       moved the gather register's clock gate to its registers in the
       central channel, found no room there, and legalization put it
       back in the bottom strip, 94 um away (153.9 um of displacement).
       Insertion delay 577.4 ps, 13,763 placed cells, 1,200 more hold
       cells. The sign-off run was stopped.
   * - 2
     - clock gates moved to their registers' median in the placement step,
       before legalization
     - insertion 531.0 ps and 12,787 cells, but the whole sign-off failed:
       VDD drop 2.25% at the SRAM (limit 2%), setup -2.2 ps from
       ``bist_run``, and 73 ps of clock slew at TT on five registers
       (limit 60 ps)
   * - 3
     - M6 and M8 strap offsets counted from the die's edge
     - the M6 and M8 straps had moved up 0.54 um with the core, so the
       grid above M5 now equals release 1.0's again. Setup passed
       (+21.7 ps), but the drop at the SRAM stayed at 2.24% and the slew
       at 73 ps
   * - 4
     - M9 straps of full height, the SRAM's clock leaf upsized
     - every check passed

The clock slew came from the SRAM's clock pin, which the tree step hangs on
the nearest register leaf after the tree is built. That leaf was a BUFx4
sized for its five registers, and the SRAM's pin and 31 um of wire gave them
73 ps at TT. The leaf that takes the SRAM is now a BUFx12f.

The drop at the SRAM was a matter of where the M9 straps end, not of the
metal around the SRAM. In build 3 the grid from M6 up was that of release
1.0, and near the SRAM only 32 V5 vias at the SRAM grid's first and last M6
straps differed. We timed the drop of each layout in our own sessions, with
the sign-off's instance powers and bump points, in our router's solver and
in the installed OpenROAD's (``openroad``, which the sign-off runs):

.. list-table:: ``VDD`` drop at the SRAM (mV)
   :header-rows: 1

   * - Layout
     - Our router's solver
     - Installed OpenROAD
   * - Release 1.0
     - 5.3
     - 4.2
   * - Build 3, M9 straps ending at the core's edge
     - 5.4
     - 14.1
   * - Build 3, M9 straps run to the die's edges
     - not run
     - 4.3

With the SRAM's power alone, build 3 gave 5.2 mV in our solver and 13.7 mV
in the installed one, and release 1.0 5.1 and 4.1 mV. The M9 straps are the
top's supply pins and meet the bumps, so they now run the die's full height
(``-extend_to_boundary``), ending on its edges. We did not find out why the
end of the straps moves the installed solver's figure by 10 mV, and the
figures of the sign-off's drop at the SRAM should be read with that in mind.

Before and after
----------------

Release 1.0 is its clean-checkout sign-off. The rebuilt top is its whole
sign-off run of 2026-12-26 (11:43 to 12:12), with the tile's whole run that
ended at 11:43 in ``build/signoff/pfe_tile``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rebuilt top
   * - Setup at SS (worst)
     - +22.7 ps
     - +31.0 ps
   * - Hold at FF (worst)
     - +12.3 ps
     - +12.2 ps
   * - Drop ``VDD``, ``VDD_SW``, ``VSS``
     - 1.23%, 1.12%, 1.85%
     - 1.26%, 1.12%, 1.85%
   * - Power at SS, sustained window
     - 86.2 mW
     - 86.3 mW
   * - Clock insertion delay at SS, flow's report
     - 508.9 ps, skew 63.5 ps
     - 485.2 ps, skew 39.8 ps
   * - Placed cells
     - 12,657
     - 12,979
   * - Hold cells (on the key inputs)
     - 2,411 (1,173)
     - 2,807 (1,558)
   * - Special shapes outside the die (DEF), GDS box
     - 2,388, 0 -0.023 to 423.36 211.703
     - 0, 0 0 to 423.36 211.68

The drops and the hold slack moved within noise. Setup gained 8.3 ps and
the tree lost 24 ps of skew, since the gates moved before legalization sit
among their registers and the tree's balance round had less to make up.
The hold cells rose by 396, all but 11 of them on the key inputs, whose
hold the repair pads by 20 ps. We did not trace why the key inputs took
385 more on this tree. They cost 0.1 mW.

The M9 straps now touch the die's lower and upper edges, which the outline
rule of ``make handoff`` allows. The first M6 strap pair (0.513 um from the
lower edge) and the rails of the two edge rows are gone, so 8,026 taps and
end caps stand where 8,066 did.

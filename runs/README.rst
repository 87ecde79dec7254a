Runs
====

Every run that decided something has a record in this folder, and the table
below gives its figures, roughly in the order the runs were made. A record
whose later runs decided something again has one row for each of them, named
by the record's section. Every row down to the top's first whole sign-off run
(started at 21:52) is from 2026-12-25, and every row after it, from the top
of 02:17 on, is from 2026-12-26, the rows of release 1.3, from the
spare cells' first build (23:18) on, run into 2026-12-27, and the rows of
ECO 1, release 1.4 and release 1.5 are from 2026-12-27.

A figure is given only where the record states it. "not recorded" marks a
figure that the record does not give, and "n/a" one that the run has no use
for (a bench run has no WNS, for example). WNS and TNS are setup slack at SS
in mode ``func``, and Hold is the worst hold slack, all in ps. Overflow is
that of the global route. The DRC cell says whether it counts the router's
violations or the sign-off deck's markers, and the Area cell whether it gives
cell area or utilization.

``runs/signoff.csv`` holds the figures that the sign-off command recorded
with ``--record`` for both levels. The top's come from its whole run on the
rebuilt grid (*Top grid inside the outline*) and the tile's from its run on
the sharper bench (*Tile sign-off, whole runs*), with the tile's power from
its run over the workload's sustained window (*Static drop over both
levels*). The clean-checkout sign-off of release 1.1 matched every recorded
figure. Release 1.3 recorded the placement figures of both levels again,
since the spares raise the cell area (*Clean-checkout sign-off and release
1.3*). The ECO top's figures come from its whole run with ``--record`` on
the working tree (*ECO 1 on the release 1.3 top*).

.. list-table::
   :header-rows: 1
   :widths: 16 5 10 8 6 8 7 11 10 19

   * - Record
     - Level
     - Stage reached
     - WNS (setup, ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Result
   * - *Tile size at N_CMP = 40*
     - tile
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - cell area 3,863 um2, utilization 55.9%
     - 40 kept, with 18,389 cells at first and 16,380 in the current flow
       (15,228 at 32)
   * - *Tile placement, first run*
     - tile
     - placement
     - +49.5
     - 0
     - +1.9 (FF)
     - 0
     - n/a
     - utilization 55.8%
     - every endpoint constrained, derates, uncertainty and scan shift timed
   * - *Tile stage checks*
     - tile
     - floorplan to global placement
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - four kinds of fault stop a stage, each check seen to fail once
   * - *Tile placement with stage checks*
     - tile
     - placement
     - +31.9
     - 0
     - +1.8 (FF)
     - 0
     - n/a
     - utilization 55.9%
     - views, equivalence and early sign-off pass
   * - *Tile sign-off checks on the placed netlist*
     - tile
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - equiv and rtl pass once the scan ports are listed as inserted
   * - *Tile clock tree probe*
     - tile
     - trial clock tree
     - -22.1
     - not recorded
     - -21 (no hold repair)
     - n/a
     - n/a
     - not recorded
     - gate enables from ``tile_id`` fail, RTL change proposed
   * - *Tile write match at S0*
     - tile
     - placement
     - +50.4
     - 0
     - +1.8 (FF)
     - not recorded
     - n/a
     - utilization 55.4%
     - every write enable starts at a flop, equivalence proved
   * - *Top synthesis*
     - top
     - synthesis
     - +11 (estimate of the layout)
     - not recorded
     - n/a
     - n/a
     - n/a
     - not recorded
     - 4,256 cells with the macros, clamps and tile resets kept
   * - *Top placement*
     - top
     - placement
     - +12.1
     - 0
     - +15.6 (SS, ideal clocks)
     - not recorded
     - n/a
     - cell area 1,315 um2, 4.3% of the core outside the macros
     - sideband regions only, channels 11.988 and 11.880 um
   * - *Top stage checks*
     - top
     - floorplan to placement
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - each stage and the floorplan check stop on bad inputs
   * - *Top early sign-off*
     - top
     - early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SIGNOFF PARTIAL with no failing item, netlist and placement
   * - *Function sign-off of both levels*
     - both
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - goals met, coverage 100%, mutants caught top 27 of 30, tile 30 of 30
   * - *Tile from placement to GDS, first pass*
     - tile
     - clock tree to GDS
     - +11.4
     - 0
     - +3.7 (FF)
     - 0
     - 0 router violations
     - utilization 57%
     - first routed tile, scan outputs not yet gated
   * - *Tile sign-off, whole runs*, section First run
     - tile
     - sign-off
     - +17.2
     - not recorded
     - +4.7 (FF)
     - not recorded
     - 0 router violations, 0 markers beyond stock
     - utilization 57.4%
     - SIGNOFF FAIL on gatesim, power, ir and record (``scan_out``)
   * - *Tile scan outputs held low in operation*
     - tile
     - scan stitch to GDS
     - +9.3
     - not recorded
     - +5.7 (FF)
     - not recorded
     - not recorded
     - not recorded
     - ``scan_out`` gated with ``scan_en``, tree built without timing
   * - *Tile sign-off, whole runs*, section Second run
     - tile
     - sign-off
     - +21.4
     - not recorded
     - +6.5 (FF)
     - not recorded
     - 0 router violations, 0 markers beyond stock
     - utilization 57.6%
     - SIGNOFF PASS, drop 0.22%, again on the GDS rebuilt from the
       floorplan
   * - *Tile route stage checks*
     - tile
     - global and detailed route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - both stages stop on a bad input
   * - *Top clock tree*
     - top
     - routing
     - +14.5 (after ECO)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - H-tree from the corner port, insertion 499.6 ps, skew 56.3 ps
   * - *Top routing*
     - top
     - route to GDS
     - +14.2
     - not recorded
     - +12.3 (FF)
     - 0
     - 0 router violations
     - not recorded
     - no router violation since the pins and hold cells were moved
   * - *Top power grid and drop*
     - top
     - sign-off drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``VDD`` and ``VDD_SW`` pass, ``VSS`` 4.55% at the SRAM
   * - *Top sign-off, first pass*
     - top
     - sign-off by groups
     - +27.3
     - not recorded
     - +10.2 (FF)
     - not recorded
     - deck passes, 149,486 markers in stock rules not judged
     - not recorded
     - every group run passes but ir (``VSS`` drop)
   * - *Scan shift check*
     - both
     - placement and routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every chain shifts, fails on a cut chain
   * - *Flat timing check*
     - both
     - placement and routing
     - +15.3
     - 0
     - -0.8 (FF)
     - n/a
     - n/a
     - n/a
     - routed top of 19:23 fails FF hold on two key inputs
   * - *Flat timing check*, section Final layouts
     - both
     - routing
     - +15.3
     - 0.0
     - -3.2 (FF)
     - n/a
     - n/a
     - n/a
     - fails FF hold on key inputs, miss listed
   * - *Clock tree check*
     - both
     - routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 509.0 ps and skew 64.4 ps on the final layouts, fails on
       the placed database
   * - *SLVT share check*
     - both
     - placement and routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 0%, top 0.2%, fails on a copy at 33.3%
   * - *Isolation and reset checks*
     - top
     - placement and routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no X reaches an always-on flop, outputs known after reset
   * - *Top sign-off, whole run*
     - top
     - sign-off, not finished
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - no verdict, gatesim failed on ``scan_out`` (a race in the bench)
   * - *Top ground at the SRAM and input hold*, section Results
     - top
     - floorplan to sign-off groups
     - +24.7
     - not recorded
     - +12.4 (FF)
     - not recorded
     - 0 router violations
     - not recorded
     - ``VSS`` drop from 4.55% to 1.82%, flat FF hold from -3.2 to +6.8 ps
   * - *Flat timing check*, section Final layouts with the input pad
     - both
     - routing
     - +15.3
     - 0.0
     - +6.8 (FF)
     - n/a
     - n/a
     - n/a
     - passes in every mode, on the slotted top as well
   * - *Function sign-off of both levels*, section Sharper bench
     - both
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants caught top 29 of 30, tile 30 of 30, control 18 and 19 of 20
   * - *Tile sign-off, whole runs*, section Whole run on the sharper bench
     - tile
     - sign-off
     - +21.4
     - not recorded
     - +6.5 (FF)
     - not recorded
     - as the second run
     - as the second run
     - SIGNOFF PASS, drop 0.22%, survivor 93
   * - *Top sign-off, whole run*, section Second whole run
     - top
     - sign-off
     - +24.7
     - not recorded
     - +12.4 (FF)
     - not recorded
     - 1 marker (``M9.W.5``)
     - not recorded
     - SIGNOFF FAIL on drc alone, ``VSS`` drop 1.82%
   * - *Top ground at the SRAM and input hold*, section Slotting the plate
     - top
     - fill to sign-off groups
     - +24.1
     - not recorded
     - +12.4 (FF)
     - not recorded
     - 1 marker (``M9.W.5``), at the same place
     - not recorded
     - SIGNOFF PARTIAL, open on drc
   * - *Top ground at the SRAM and input hold*, section The ground drawn in
       the grid step
     - top
     - grid step to sign-off groups
     - +22.7
     - not recorded
     - +12.3 (FF)
     - not recorded
     - not recorded
     - not recorded
     - no M9 over 4 um, ``VSS`` drop 1.73%, slew repair held to the test
       nets
   * - *Top sign-off, whole run*, section Third whole run, on the grid-step
       ground
     - top
     - sign-off
     - +22.7
     - not recorded
     - +12.3 (FF)
     - not recorded
     - no marker
     - utilization 68.2%
     - SIGNOFF PASS, ``VSS`` drop 1.73%, 68.6 mW
   * - *Timing by mode*
     - both
     - sign-off timing reports
     - tile +21.4, top +22.7
     - not recorded
     - tile +6.5, top +12.3 (FF)
     - n/a
     - n/a
     - n/a
     - worst paths and limits of each mode and corner
   * - *Hand-off views of both levels*
     - both
     - hand-off views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - views match their netlists, check seen to fail on bad inputs
   * - *Reset tests of the top-level bench*
     - top
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 bench items pass, reset text of the interface corrected
   * - *Static drop over both levels*
     - both
     - sign-off drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``VSS`` 2.44% at 1.25 times the workload, within 3%
   * - *Flat timing check*, section Shift mode times every endpoint
     - both
     - routing
     - +15.3
     - 0.0
     - +6.8 (FF)
     - n/a
     - n/a
     - n/a
     - no endpoint untimed in shift (105,281 before), passes
   * - *Clock tree check*, section Both corners on the final layouts
     - both
     - routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 507.1 ps and skew 64.6 ps at SS, skew 46.6 ps at FF
   * - *Power intent check of the switched tiles*
     - top
     - placement and routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - utilization 88.9% with fill counted (routed)
     - switched tile outputs load only clamps or switched tiles
   * - *Hold cells of the routed top*
     - top
     - routing
     - +15.3 (flat)
     - 0.0
     - +6.8 (FF, flat)
     - n/a
     - n/a
     - n/a
     - 2,411 hold cells, 1,173 of them on the key inputs
   * - *Power cycle and off-write checks*
     - top
     - routed netlist, four-state
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,431 lookups through a power cycle and 1,768 around 1,392 writes
       to switched-off tiles, all correct; fail with one clamp removed
   * - *Clean-checkout sign-off and release 1.0*, ``make signoff``
     - tile
     - whole sign-off
     - +21.4
     - 0.0
     - +6.5
     - not recorded
     - 0 deck markers
     - die 7,372 um2
     - ``SIGNOFF PASS``, 8.73 mW, drop 0.30%
   * - *Clean-checkout sign-off and release 1.0*, ``make signoff``
     - top
     - whole sign-off and own checks
     - +22.7
     - 0.0
     - +12.3
     - not recorded
     - 0 deck markers
     - die 89,617 um2, 68.2%
     - ``SIGNOFF PASS``, 86.2 mW, drop 1.85%; every own check passes
   * - *Clean-checkout sign-off and release 1.0*, release runs
     - both
     - release sign-off
     - +21.4 tile, +22.7 top
     - 0.0
     - +6.5 tile, +12.3 top
     - not recorded
     - 0 deck markers
     - as above
     - ``SIGNOFF PASS`` at both levels; tile control mutants 18 of 20
   * - *Tests for the surviving mutants*
     - both
     - function sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - a white-box check of the tiles' ``match`` caught 100 but the sign-off
       refuses it; 93, 95 and 104 equivalent under the interface; figures
       unchanged
   * - *Top grid inside the outline*, builds 1 to 4
     - top
     - whole and partial sign-off
     - +31.0
     - 0.0
     - +12.2
     - not recorded
     - 0 deck markers
     - die 89,617 um2
     - rows and grid inside the die; builds 2 and 3 failed on the drop at
       the SRAM and a clock slew at TT, build 4 ``SIGNOFF PASS``, 86.3 mW
   * - *Chip-level read of the top's views*
     - top
     - hand-off views
     - n/a
     - n/a
     - n/a
     - 0 (global route)
     - 0 router violations
     - n/a
     - release 1.0 views fail (obstructions, budget reference); release
       1.1 views pass, every group within 5 ps or a listed cause
   * - *Clean-checkout sign-off and release 1.1*, ``make signoff``
     - tile
     - whole sign-off, lock included
     - +21.4
     - 0.0
     - +6.5
     - not recorded
     - 0 deck markers
     - die 7,372 um2
     - ``SIGNOFF PASS``, 8.73 mW, drop 0.30%; control mutants 18 of 20
   * - *Clean-checkout sign-off and release 1.1*, ``make signoff``
     - top
     - whole sign-off and own checks, lock included
     - +31.0
     - 0.0
     - +12.2
     - not recorded
     - 0 deck markers
     - die 89,617 um2
     - ``SIGNOFF PASS``, 86.3 mW, drop 1.85%; every own check passes
   * - *Clean-checkout sign-off and release 1.1*, release runs
     - both
     - release sign-off
     - +21.4 tile, +31.0 top
     - 0.0
     - +6.5 tile, +12.2 top
     - not recorded
     - 0 deck markers
     - as above
     - ``SIGNOFF PASS`` at both levels
   * - *Clean-checkout sign-off and release 1.1*, DRC draws
     - both
     - ``drc`` group, seeds 1 to 4
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 deck markers in each draw
     - n/a
     - five draws cover 536 of 946 top windows and 71 of 81 tile windows
   * - *Top hold cells at their cause*, trials A to H
     - top
     - global route, routed, ``slack`` and ``clocks`` groups
     - +35.3 to +51.2
     - 0.0
     - +5.4 to +9.4
     - 0 (global route)
     - n/a
     - n/a
     - hold cells 963 to 1,548 (2,807 before); trial G failed flat key-input hold
       by 1.5 ps; trial D with the ECO margin of H taken
   * - *Top hold cells at their cause*, built layout
     - top
     - whole sign-off (``--record``) and ``make checks``
     - +43.8
     - 0.0
     - +10.1
     - 0 (global route)
     - 0 deck markers
     - cell area 1,407.5 um2
     - ``SIGNOFF PASS``; hold cells 1,056 (key inputs 670), 11,214 cells,
       86.15 mW; every own check passes
   * - *Chip-level read of the top's views*, release 1.2 views
     - top
     - hand-off views
     - n/a
     - n/a
     - n/a
     - 0 (global route)
     - 0 router violations
     - n/a
     - five groups measured again and listed; 22 checks pass
   * - *Repair buffers of release 1.3*
     - both
     - stage checkpoints, global-route repair rerun without crosstalk buffering
     - +18.5 (buffering on), +20.8 (off)
     - n/a
     - +8.0 (on), +9.3 (off)
     - 0 (global route)
     - n/a
     - n/a
     - top 5,652 repair buffers, 3,072 from the global routes' crosstalk
       buffering; off, that stage inserts 9; tile 2,702
   * - *Spare cells in both levels*, first build
     - both
     - routed, ``timing`` and ``design,structure,equiv`` groups
     - tile +23.4, top +16.4
     - 0.0
     - tile +5.6, top +9.1
     - 0 (global route)
     - 0 router violations
     - spares 15.6 and 59.7 um2
     - top hold cells 1,440 (key inputs 1,046), four key slices padded past
       their target
   * - *Spare cells in both levels*, key groups' own tolerance
     - top
     - routed, ``timing`` group
     - +48.9
     - 0.0
     - +10.1
     - 0 (global route)
     - 0 router violations
     - cell area 1,466.4 um2
     - hold cells 992 (key inputs 614); port skew 36.8 ps; spare check passes
   * - *Clean-checkout sign-off and release 1.3*
     - both
     - whole sign-off (clean checkout), ``--release``, ``make checks``,
       hand-off
     - tile +23.4, top +48.9
     - 0.0
     - tile +5.6, top +10.1
     - 0 (global route)
     - 0 deck markers
     - cell area 4,016.7 and 1,466.4 um2
     - ``SIGNOFF PASS`` at both levels, and at ``--release``
   * - *ECO 1 on the release 1.3 top*, first ECO stage
     - top
     - ECO stage with the detailed router's layers lowered to M5
     - not timed
     - not timed
     - not timed
     - n/a
     - 25,757 router violations
     - no cell changed
     - 2,505 nets routed anew; discarded
   * - *ECO 1 on the release 1.3 top*, second ECO stage
     - top
     - ECO stage, the base's layers for the detailed router
     - +16.8 (router's own timing)
     - 0.0
     - +12.1 (router's own timing)
     - 0 (global route)
     - 0 router violations
     - no cell changed
     - 4 touched nets with M6 jogs, failed by the wiring check
   * - *ECO 1 on the release 1.3 top*, kept ECO stage
     - top
     - routed, ``logic`` and ``timing`` groups, ``make checks-eco1``
     - +48.9
     - 0.0
     - +10.1
     - 0 (global route)
     - 0 router violations
     - cell area as release 1.3
     - 42 nets routed again, nothing on V5 and above; frozen and
       equivalence pass; key inputs' flat hold 9.7 ps
   * - *ECO 1 on the release 1.3 top*, whole run with the assertion
     - top
     - whole sign-off
     - +48.9
     - 0.0
     - +10.1
     - 0 (global route)
     - not reached
     - cell area as release 1.3
     - bench 13 of 16: the table port's assertion fired before reset in the
       three runs from a random state; the assertion was taken out
   * - *Writes in test mode and the acknowledgement after a sequencer reset*
     - top
     - bench in the simulator and the sign-off's Verilator bench, on the RTL
       before and after the repairs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before: ``power`` fails on case A, ``pm_reset`` counts 48 of 144
       lookups through the clamps after ``pm_off_ack``; after: all runs
       pass, 0 of 144
   * - *Clean-checkout sign-off and release 1.5*, layout 1
     - top
     - routed, sign-off's slack and clocks, spare check
     - +40.8
     - 0.0
     - +3.2
     - 0 (global route)
     - 0 router violations
     - not recorded
     - port skew 41.75 ps over the bound of 41.67; spare counts 21 groups
       against 18
   * - *Clean-checkout sign-off and release 1.5*, layouts 2 to 5
     - top
     - routed, sign-off's slack and clocks, spare check
     - +38.2 to +47.5
     - 0.0
     - -0.1 to +9.3
     - 0 (global route)
     - 0 router violations
     - not recorded
     - reference register of the inputs' hold, key tolerance and ECO hold
       margin; layout 5 fails the spare capacity bars
   * - *Clean-checkout sign-off and release 1.5*, layout 6
     - top
     - routed, sign-off's slack and clocks, ``make checks``, ``--record``
       on the working tree
     - +43.8
     - 0.0
     - +8.5
     - 0 (global route)
     - 0 router violations
     - cell area 1,486.9 um2
     - port skew 36.7 ps; hold cells 1,066 (key inputs 590); spare check
       passes with 18 groups
   * - *Clean-checkout sign-off and release 1.5*
     - both
     - whole sign-off (clean checkout), ``make checks``, hand-off, function
       runs on the final bench
     - tile +23.4, top +43.8
     - 0.0
     - tile +5.6, top +8.5
     - 0 (global route)
     - 0 deck markers judged
     - cell area 4,016.7 and 1,486.9 um2
     - ``SIGNOFF PASS`` at both levels; ``make chip-read`` fails on four
       setup groups

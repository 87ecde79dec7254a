Clean-checkout sign-off and release 1.5
=======================================

Release 1.5 carries the match field of the result record in the RTL
(*Eumelanin-PFE plan*, section Match field), repairs the two defects of
*Writes in test mode and the acknowledgement after a sequencer reset*, and
lays the top out again from its RTL. The tile, its layout scripts and its
views are release 1.3's, and make rebuilt its DEF byte for byte. ECO 1 is
no longer applied: its scripts run at commit ``c08eec3``. The runs below
were made on 2026-12-27.

Layouts of the top
------------------

The top went from RTL to GDS six times on the working tree, each time in
about two and a half minutes, and each layout was judged by the sign-off's
slack and clocks checks (``--only slack,clocks``, each in its own folder)
and the spare check. The first used the flow of release 1.3 unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, hold (ps)
     - Port skew (ps)
     - Spare check
   * - 1
     - match field and both repairs in the RTL
     - +40.8, +3.2
     - 41.75, over the bound of 41.67
     - counts: 21 groups against the plan's 18
   * - 2
     - inputs' hold also repaired against the FF mean's register; key
       groups delayed from 18 ps of lack (22 before)
     - +47.5, +9.3
     - 33.0
     - not run
   * - 3
     - the sequencer keeps Off through its reset (RTL, found by the bench)
     - +39.8, -0.1 (``key_data[293]``)
     - 38.0
     - 19 groups
   * - 4
     - that register picked once the stage's parasitics are in
     - +38.2, +7.1
     - 38.2
     - 19 groups
   * - 5
     - hold repaired to 14 ps on the routed database (12 before)
     - +38.2, +8.1
     - 38.2
     - capacity: 2 tie cells and 4 result registers 30.6 um from their
       spares
   * - 6
     - spare stage: tied tile inputs counted, result group by its farthest
       register
     - +43.8, +8.5
     - 36.7
     - passed, 18 groups

Causes, as read from the paths and the spare stage's log:

* Layout 1 failed the port skew on four tag registers, 41.8 ps before the
  mean at SS. The tag group lacked less than the key groups' tolerance of
  22 ps, so it took no delay buffer and kept the tree's early arrival,
  while the mean lies about 18 ps after the key registers' target.
* In layouts 1 and 3 the sign-off read hold at FF far below the flow's
  12.1 ps. The sign-off times the FF corner alone and counts the inputs'
  hold from the register nearest the FF mean (``u_table.default_action[39]``
  on layout 1), while the repair sessions hold both corners and their SDC
  picks one register for both, when it is read and before any parasitics.
  On layout 3 the register that the repair used lay 20 ps after the FF mean
  on extracted wires, and ``key_data[293]`` missed by 0.14 ps.
* On layout 4 the worst hold was inside the top (``u_align`` to
  ``u_gather``), which the flow's extraction had left at 12 ps and the
  sign-off's read 4.9 ps lower.
* The spare cover is computed from each placement. Layout 1 had 34 logic
  cells in the vertical channels (17 on release 1.3) and needed 21 groups,
  layout 3 needed 19. On layout 5 two tie cells that the repair had put
  beside tile 1's tied inputs after the spare stage, and four result
  registers, had their spares 30.6 um away. The result group had stood at
  the free point nearest the result registers' centroid, which lies over
  the SRAM, 29 um from its farthest register already at the spare stage.

The flow now repairs the inputs' hold against both references, picks the FF
one after the parasitics, delays a key group that lacks more than 18 ps,
repairs hold to 14 ps on the routed database, counts the tied tile inputs in
the spare cover and places the result group where its farthest register
lies nearest (23.9 um at the spare stage). ``flow/spares/regions.csv`` and
the plan give layout 6's 18 groups. Its hold cells are 1,066 named ``hold*``
and 590 on the key inputs (``make hold-cells``), against 992 and 614 in
release 1.3 and the bars of 1,160 and 779; with the ECO's margin at 13 ps in
a trial copy the flow counted 1,136 hold and delay cells against 1,192 at
14 ps.

Clean checkout
--------------

We cloned the repository at commit ``7c168f2`` into a folder beside the
locked limits and the locked parts of the testbench, linked ``build/`` to an
empty folder and ran ``make signoff THREADS=8`` on 2026-12-27 from 22:30.
Both levels went from RTL to GDS in six minutes (the tile's GDS at 22:32:40,
the top's at 22:35:56), and both routed DEFs came out byte for byte equal to
the working tree's. The tile's DEF is also byte for byte that of release
1.3, which a clone of release 1.4 rebuilt on the same machine; that clone's
top DEF matched ``eco/eco1/start.sha256`` as well.

Whole runs
----------

The tile's whole run ended at 23:19 and the top's at 00:36, both with the
lock compared inside the run and every figure within 2% of
``runs/signoff.csv``::

    SIGNOFF PASS pfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS eumelanin_pfe: 31 passed; not applicable: frozen, antenna,
    rebuilt

The top's run now includes ``faults``: each repaired defect, planted again in
a copy, was caught by its bench run (``power``: "action 0000000000000000
(match field 00), expected ... (filter 64, match field c0)"; ``pm_reset``:
"pm_off_ack is 1 at edge P+2 of a clk_pm reset from On, expected 0 until
P+5"). The record check compared the run with the figures that were
committed before its own (cell area 1,486.9 against 1,466.4 um2 recorded,
within 29.3); ``runs/signoff.csv`` now holds the figures of layout 6,
recorded on the working tree (commit ``3c4b0ce``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Top setup at SS, hold at FF, every mode
     - +48.9 ps, +10.1 ps
     - +43.8 ps (``u_tile6`` to ``scan_out[24]``), +8.5 ps
   * - Port skew of ``clk_core`` at SS (bound 41.7 ps)
     - 36.8 ps
     - 36.7 ps
   * - Power at SS, sustained window
     - 86.09 mW
     - 86.26 mW (the top's own logic 9.32 mW, the SRAM 7.39 mW, each
       tile 8.69 mW)
   * - Static drop in the top, ``VDD``, ``VDD_SW``, ``VSS`` (limit 2%)
     - 1.27%, 1.11%, 1.78%
     - 1.28%, 1.11%, 1.83%
   * - Top cells, routed; standard-cell area
     - 11,519; 1,466.4 um2
     - 11,717; 1,486.9 um2
   * - Coverage of the RTL, lines and branches
     - 100%, 100%
     - 100%, 100% (one point left out: the sequencer's default arm)
   * - Mutants caught, all and control (top; tile)
     - 29 and 18; 30 and 19
     - 29 and 17; 30 and 18
   * - Bench on the synthesized and final netlists
     - passed
     - passed, all twelve runs from three random starts and from all ones

The top's mutants that survived are 23 (``s1_valid`` held in a tile), 95
and 105 (a complement mask rewritten with its own value, of the kind of
release 1.3's 95 and 104) and 101, new: the sequencer's last power-up step
taken on the isolation acknowledgement's inverse, which drops
``pm_off_ack`` two ``clk_pm`` cycles early. The tile's survivors are 93 and
98 (the reset value of ``s2_valid`` inverted, which release 1.1's run had
drawn too).

Mutant 101
----------

Lookups cannot show mutant 101: even in the mutant the core side opens both
clamps before ``pm_off_ack`` falls, so every lookup after the fall sees the
switched tiles live. The bench now checks that (every lookup from the first
``clk_core`` edge after the fall at the end of a power-up, with minimum
counts in ``power``, ``pm_reset`` and ``both_resets``), and it also checks
the edges of the interface's example in section Power sequencer reset
exactly: a ``pm_off_req`` raised just after Q lets ``pm_off_ack`` fall at
Q+8 and rise at Q+15. With the mutant made by hand in a copy, ``reset_access``
fails::

    pm_off_ack fell at Q+6 and rose at Q+13 for a pm_off_req raised just
    after Q, expected Q+8 and Q+15

and every run passes on the RTL (commit ``bfea193``). The same change stops
``both_resets`` from writing action entry 68, which it read back before it
sent again the writes that a core reset may have lost; that had made the run
fail on the mutant for a fault of the bench, not the design.

Own checks
----------

``make checks`` ran in the clean clone after the whole runs, as ``make
signoff`` runs it, and every check passed; ``make signoff`` ended at 01:27
with exit code 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
   * - Scan shift through every chain
     - passed; the top has 1,777 scan flops of its own, none off a chain
       (chains 32 to 35: 589, 588, 587 and 13 flops)
   * - Flat timing over both levels, every mode
     - setup +18.1 ps at SS, hold +7.2 ps at FF (inside a tile)
   * - Clock tree over both levels
     - SS 443.5 to 504.7 ps, skew 61.2 ps; FF 278.8 to 322.7 ps, skew 43.9 ps
   * - SLVT share
     - tile 0%, top 0.6% (69 of 11,717 cells)
   * - Four-state runs on the routed netlists
     - isolation, reset, power cycle (1,431 lookups, ``pm_off_ack`` 9
       ``clk_pm`` edges after the request both ways) and off-writes (1,768
       lookups) passed
   * - Power intent of the switched tiles
     - passed
   * - Drop over both levels at 1.25 times the workload
     - 1.92% ``VDD``, 1.71% ``VDD_SW``, 2.65% ``VSS``, within 3%
   * - Spare cells
     - both levels pass; the top's bars at 27.1, 28.4 and 27.7 um of 30

The key inputs' flat hold at FF is 16.8 ps (``make hold-cells``, aim 10 ps),
with 590 hold cells on the key inputs and 1,066 in the top.

Hand-off and chip read
----------------------

``make handoff`` ran in the clean clone, moved forward to commit ``bfea193``
(only the bench, the records and documents differ from ``7c168f2``; the
integration notes carry the new reference arrivals). It built both levels'
views, byte for byte those of the working tree, and the views' own checks
passed (19 of 19 at each level). The spare lists hold 117 and 372 spares.
The chip read of the top's views, against the clean clone's whole run,
passed its physical steps and 18 of its 22 timing checks, and found four
groups more than 5 ps away from the sign-off, which
``tests/cases/chip_read/known_differences.toml`` does not list::

    FAIL setup at SS: BIST input: view 37.1 ps (bist_run), sign-off 52.3 ps (bist_run), difference -15.1 ps
    FAIL setup at SS: BIST outputs: view 133.1 ps (bist_fail), sign-off 125.9 ps (bist_fail), difference +7.3 ps
    FAIL setup at SS: scan inputs on clk_core: view 54.6 ps (scan_in[33]), sign-off 59.8 ps (scan_in[9]), difference -5.2 ps
    FAIL setup at SS: handshake and scan outputs on clk_pm: view 4664.0 ps (pm_off_ack), sign-off 4669.9 ps (pm_off_ack), difference -5.9 ps

The view is written on the flow's SPEF with the flow's own reference
register, and the sign-off extracts its own parasitics and picks its own.
One session at SS with the flow's SPEF and one with the sign-off's gave
40.7 and 46.4 ps on ``bist_run``, with different reference registers
(``u_align.tile_rst[7]`` and ``u_gather.gathered[82]``), which does not
account for the whole difference; the cause of these four is not
established, and they are not listed as known. ``make chip-read``, and so
``make handoff``, therefore fails on release 1.5. Every other group agreed
within 5 ps or within its listed difference.

DRC
---

Two draws of the release 1.5 top ran: the clean clone's whole run and a draw
with seed 1 on the working tree's GDS, whose DEF is byte for byte the
clone's. Both had 0 judged markers (149,093 and 154,378 markers of the 14
rules that stock blocks break too, which the sign-off does not judge). Each
draw covers 190 of the die's 946 windows, and together they covered 298 of
the 544 windows that hold the top's own cells or a tile's edge
(``scripts/drc_coverage.py``). Unchecked are 79 windows with the top's cells
alone and 167 on a tile's edge, besides the 402 windows inside tiles. Draws
with seeds 2 and 3 were started beside the release runs and stopped at 67 and
66 of their 190 windows, to leave the cores to the release's function runs;
they are not counted. The tile is unchanged, and its coverage is release
1.3's (79 of 81 windows in twelve draws).

Function runs on the final bench
--------------------------------

Commit ``bfea193`` changes only the bench after the clean checkout's commit.
In a new clean clone of it beside the lock, after ``make gds``, the
function checks of both levels ran each in its own folder (``--only
lock,design,bench,coverage,mutants``, at the top with ``gatesim`` and
``faults`` as well), from 01:20:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eumelanin_pfe``
     - ``pfe_tile``
   * - lock, design
     - passed
     - passed
   * - bench (Verilator)
     - 16 of 16 items
     - passed, through the top's bench
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 18 of 20 (survivors 23, 95, 105)
     - 30 of 30, 18 of 20 (survivors 93, 98; 17 by its own bench alone)
   * - bench on the synthesized and final netlists
     - 24 of 24 items
     - not run here
   * - faults
     - 2 of 2 caught
     - n/a

Mutant 101 is caught. ``signoff run --release`` was not run on release 1.5:
the whole runs and these runs took the session's time.

What stays open
---------------

* The chip read fails on four setup groups at SS whose cause is not
  established (section Hand-off and chip read).
* DRC covers 298 of the 544 windows with the top's own cells or a tile's
  edge, in two draws.
* The 20-minute aim of ``.ci/run`` was missed under load (2,436 s at
  ``b31d619`` with the release runs beside it), and CI was not run again
  on the final commit before the stop.
* The flow's own extraction reads the top's worst hold and the scan outputs'
  setup differently from the sign-off's (hold at FF 14.1 against 8.5 ps,
  the scan outputs' setup 7.0 against 43.8 ps on layout 6), and the
  repair's margins carry that difference rather than remove it.
* Release 1.3's open items stand, as the README lists them.

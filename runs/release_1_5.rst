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

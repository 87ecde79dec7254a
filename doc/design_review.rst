Eumelanin-PFE design review
===========================

The plan was reviewed by readers who had only the requirements and the plan
and worked concrete cases through it. Each row gives the failing case,
its severity, the fix now in the plan or the specification, and the bench run
(``+test=NAME`` of the top-level testbench) or flow run that covers it. Rows
R2-1 to R2-3 come from a second reading of the plan, after the first fixes
were in, rows SP-1 to SP-9 from a reading of its section Spare cells by a
reader who had no part in that section, and rows EC-1 to EC-10 from a reading
of its section ECO 1 by a reader who had no part in that section or the ECO.
That section described release 1.4's metal change. Release 1.5 carries the
field in the RTL and lays the top out again (plan, section Match field), so
the EC rows that concern the metal change (spares, scan, layers and
routing) hold for release 1.4 alone, and their runs are made at commit
``c08eec3``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Every configuration word had a clock gate enabled only by its write
       strobe. No write happens in reset, so the synchronous clear of the OR
       masks was never clocked, and random OR masks made filters fire after
       power-up.
     - The gate of every word that reset clears is enabled by its write
       strobe or ``tile_rst``.
     - ``core_reset`` and ``both_resets`` (a lookup in the first accepted
       cycle gets the default action). The four-state netlist run after
       reset is part of the first full layout pass.
   * - DR-2
     - high
     - Switched tiles took their reset from the sequencer alone, so a core
       reset cleared filters 0 to 63 and left 64 to 127 matching with old
       actions. Writes to tiles 4 to 7 right after reset were silently lost.
     - Tiles 4 to 7 take the core reset or the sequencer's request. Writes to
       them are dropped while they are held in reset, and the specification
       says from which edge they land.
     - ``core_reset`` (a key that matched filter 100 gets the default),
       ``both_resets`` (a tile 4 write in the first cycle after
       ``pm_off_ack`` falls, then a key that matches it).
   * - DR-3
     - medium
     - A ``clk_pm`` reset raised isolation and the switched reset together.
       Through separate synchronizers, column 3 could be reset while column 2
       was still unclamped, so one packet saw a mix.
     - The core side applies the switched reset only once both columns are
       clamped.
     - ``pm_reset`` (``rst_pm_n`` at each phase against ``clk_core`` with
       traffic on columns 2 and 3: every result is all-live or
       all-isolated).
   * - DR-4
     - medium
     - ``bist_run`` rising with keys in flight let the March and lookups
       compete for the single SRAM port. The table's contents afterwards were
       not stated.
     - The key port closes, the pipeline drains for 12 cycles, and the table
       reads zero afterwards.
     - ``bist`` (``bist_run`` raised in each of the 12 cycles after a lookup
       and after an action write).
   * - DR-5
     - medium
     - The default action register had no write edge and no reset value.
     - Written at edge 11 by its configuration slot, reset to zero.
     - ``config`` (no-match lookups with 0 to 12 idle cycles around a default
       write).
   * - DR-6
     - medium
     - Too few sideband registers: action writes landed on another packet's
       read slot and tags paired with the wrong action.
     - A sideband register at every edge from 1 to 12.
     - ``workload`` (tag, order and action of every result, with action
       writes interleaved).
   * - DR-7
     - medium
     - Slice select and compare in one stage needed 610 to 650 ps against
       about 595.
     - Separate stages ``S1`` and ``S2``. Latency 12 of 16.
     - Timing of the tile at SS with scan flops, clock gates, OCV and
       uncertainty: +50.4 ps placed (*Tile write match at S0*), +21.4 ps
       routed (*Tile sign-off, whole runs*).
   * - DR-8
     - medium
     - The clock budget of 350 ps top and 200 ps tile could not hold after
       the 5% late derate, and the trunk was planned on a horizontal use of
       M7.
     - 571 ps nominal (about 300 top, 270 tile), LVT clock cells, horizontal
       legs on M6 and vertical on M7.
     - ``make check-tree`` on flat timing after the trees, one session a
       corner: 507.1 ps and 64.6 ps of skew at SS, 321.1 ps and 46.6 ps at
       FF, over the registers of both levels on the final layouts (*Clock
       tree check*).
   * - DR-9
     - medium
     - An IR split of 0.8% tile and 1.6% top left the top short at a bump
       pitch of 100 um for each rail.
     - 0.4% tile and 2.0% top, bumps in a supply and ground checkerboard,
       wide M9 under each bump.
     - Sign-off ``ir`` at both levels fed at the bump footprints, over
       the workload's sustained window: 0.27% (``VDD``) and 0.30% (``VSS``)
       in the tile, 1.23%, 1.12% and 1.85% at the top, and 1.88%, 1.73%
       and 2.68% over both levels at 1.25 times that load (``make
       check-ir-budget``, *Static drop over both levels*). The ``VSS`` miss
       of 4.55% at the SRAM was closed in the grid (*Top ground at the SRAM
       and input hold*).
   * - R2-1
     - high
     - The sequencer could hold the whole key port shut: with the rail
       ramping (``pm_pgood`` low) a core reset left the port closed until the
       regulator came up, and a ``clk_pm`` reset alone shut it in the middle
       of a filter load for tiles 0 to 3. The parser has no backpressure, so
       keys and writes were lost.
     - The key port opens from the core reset alone, at edge R+7. The
       sequencer's state only decides whether writes to tiles 4 to 7 land.
     - ``power`` and ``handshake_reset`` (core reset with the sequencer off
       or in mid-sequence: the port opens at R+7 and tiles 0 to 3 work),
       ``pm_reset`` (tiles 0 to 3 keep working and accept writes).
   * - R2-2
     - medium
     - Reset assertion reached synchronous-reset registers asynchronously.
       Inside a setup window the result register could keep ``res_valid``
       while part of the action or tag was cleared.
     - Assertion and release both pass the two-flop synchronizer. The
       synchronized reset is timed as an ordinary ``clk_core`` path, and the
       minimum reset length includes the two cycles.
     - ``core_reset`` (results at F and F+1 are whole and correct, none from
       F+2), and the reset paths in the ``func`` timing of every run.
   * - R2-3
     - medium
     - ``bist_run`` falling before ``bist_done`` reopened the key port with a
       half-written table, or let lookups meet March operations.
     - Once started, the March runs to its end. The port reopens when
       ``bist_run`` is low and the March is over.
     - ``bist`` (``bist_run`` dropped in mid-March: the March completes, the
       table reads zeros, and the reopening edge is exact).
   * - SP-1
     - high
     - The top's groups were kept 8 um from "the trunk's path along the
       central channel". The trunk runs along the bottom strip and up the
       middle vertical channel, and an 8 um band along the channel's axis
       covers the whole channel, which left 532 of its logic cells without a
       group within 27 um.
     - Groups keep 3 um from the tree's buffer sites only (trunk repeaters,
       H-tree nodes, tile drivers). The tree's wires run on M6 and M7.
     - The spare check's capacity bar on the routed top (``make
       check-spares``).
   * - SP-2
     - high
     - Spare flops marked not to be touched stop the tree builder.
     - Only the gates, tie cells and tie nets are marked. Flops and the clock
       gate are fixed and left free.
     - The layout runs of both levels, and the spare check's comparison of
       every spare with the spare stage.
   * - SP-3
     - high
     - A grounded clock pin is an unclocked register pin, and the tile's
       stage check stops on it at placement.
     - The stage checks exempt the spare flops' clock pins by name.
     - The layout runs of both levels.
   * - SP-4
     - high
     - The four-state isolation and reset runs watch every always-on flop,
       and a spare flop, never clocked, stays unknown, so both runs would
       fail.
     - The list of watched flops leaves spare flops out.
     - ``make check-iso`` and ``make check-reset`` on the routed netlists.
   * - SP-5
     - medium
     - The top's spare clock gate was RVT, a kind the design does not use
       (every clock gate is ``ICGx1_ASAP7_75t_L``), and 9 ps slower.
     - The spare clock gate is ``ICGx1_ASAP7_75t_L``.
     - The spare check's counts by kind.
   * - SP-6
     - medium
     - The result registers' centroid lies over the SRAM, and a 16-flop block
       placed near it left 4 registers with fewer than 16 spare flops within
       30 um.
     - The result group stands at the mouth of the central channel beside
       the SRAM, 27 um from its farthest result register.
     - The spare check's result-register bar.
   * - SP-7
     - medium
     - The plan counted the spares in the tile's 52%, which sizes the core
       from the synthesized netlist before any spare exists.
     - Restated: counted in, the spares leave the core under 52%, so the
       outline stays.
     - The tile's outline goal in its sign-off.
   * - SP-8
     - medium
     - The top's bands were misstated (the channel is 379 um long, the
       bottom strip 20 um deep, the input logic sits in the left strip, and
       the right strip's 627 cells were left out).
     - The bands and the group count are derived again from the release 1.2
       layout.
     - The spare check's counts by region.
   * - SP-9
     - low
     - AOI21 and OAI21 were said to make a mux in one cell, which takes four
       inputs.
     - Their reason is restated.
     -
   * - EC-1
     - medium
     - The plan said the testbench asserts that a lookup never shares its
       slot with an entry write or the memory test, which the ECO's register
       relies on to take the filter number from the port's address. No such
       assertion existed.
     - Restated: the bench checks the field of every result against the
       model, so a shared slot shows as a wrong field, and the exclusion is
       not proved. An assertion at the table port was tried and fired before
       reset in the runs that start from a random state.
     - Every run of the ECO's bench; ``make eco1-bench-bad``.
   * - EC-2
     - medium
     - The plan's timing of the new paths gave no figures and pointed to a
       record that did not exist yet, and the first routing trial was not
       recorded.
     - The plan gives the figures of the sign-off and flat runs, and the
       ECO 1 record has the trial, its log lines and a before-and-after
       table.
     - ``make checks-eco1`` (flat timing with the new registers' paths) and
       the ECO's sign-off run.
   * - EC-3
     - low
     - Two existing paths that the ECO slows were not listed. The hit enable
       gains 10 pins, and each ``res_action`` bit loses 15 to 17 ps at SS.
       The SRAM's address pins lose up to 29 ps (bit 2), and bit 5 loses as
       much as bit 1.
     - Both are listed, with figures, and the SRAM's as estimates on its
       typical-only view.
     - The ECO's sign-off timing, against release 1.3's.
   * - EC-4
     - low
     - The plan gave a long logic cone as the reason why hold into the new
       registers is safe, but the shortest paths pass 3 to 4 cells from the
       BIST address and the entry-write register, and the tighter hold path
       is out of the new registers into ``res_action``.
     - The reason and the paths are restated with their slacks.
     - Flat timing at FF (``make checks-eco1``).
   * - EC-5
     - medium
     - The 7 new registers are on no scan chain, so the ECO top is no longer
       full scan, which the requirements ask for, and the chain trace left
       every spare out and could not see it. In capture, ``res_action[22:16]``
       load from non-scan state, which a pattern generator must mask.
     - Listed as an unmet requirement in the plan and the README, with its
       reason and cost. The chain trace takes the list of spares in use,
       counts their flops as the design's own, and allows off-chain only
       those that the list marks so.
     - ``check-scan-top`` on the ECO netlist, and ``check-eco1-scan-bad``
       (one flop in use but not marked), which must fail.
   * - EC-6
     - low
     - Three statements were wrong in detail: 7 ``AO32`` lose scan
       observability at A2 and A3, not 8; ``default_action[23]`` also drives
       the dead inverter; B1 carried the true value of the default bit.
     - Corrected.
     -
   * - EC-7
     - low
     - The router hook that the ECO stage needs was added to the top's hook
       file, which every stage of the top's flow depends on, so make rebuilt
       the whole release 1.3 top.
     - The ECO's hook has a file of its own that only the ECO stage reads.
       The start check still guards against a rebuilt base that differs.
     - The ECO stage's start check, and ``eco1-wrong-start``.
   * - EC-8
     - low
     - The plan said the router's global layer range stays as in the base,
       while the ECO stage lowers the global router's range. It is the
       detailed router's range that stays.
     - Restated.
     -
   * - EC-9
     - low
     - The loss of spare capacity was not stated: with 7 of group g17's 16
       flops in use, all 97 result registers fall below the 16-flop bar.
     - Stated in the plan and the ECO 1 record, with what a later change on
       the result path has left (9 flops in g17).
     - The spare check on the ECO top (``check-spares`` in
       ``make checks-eco1``).
   * - EC-10
     - low
     - The plan gave no reason why the patched RTL keeps ``default_action``
       64 bits wide when bits [23:16] are no longer read.
     - The register still stores what a default-action write gives, as the
       interface says, and the 8 registers stay in the layout, since a metal
       change cannot remove them. Synthesis drops them from its own netlist,
       and equivalence passes with them present.
     - The ECO's equivalence and rtl checks.

Points settled in the specification
-----------------------------------

These were open in the plan without being faults of it. *Eumelanin-PFE
interface* now gives each of them.

- ``kin_wr`` is a decoded tile write, never the raw ``key_cfg`` flag.
- One filter's OR mask per configuration word.
- The loading order that keeps a half-written filter out of traffic.
- The latency is fixed at 12, and the bench checks it exactly.
- Configuration packets give no result, which the integration notes pass on
  to the queue manager.
- ``lo`` and ``hi`` are compared as written, against the masked slice.

The first round also found the following sound: the edge numbering and
alignment, configuration ordering by stage, the action write in its own
lookup slot, the one-cycle offset of the column 3 clamps, the cycle of the
priority encode, the SRAM read into the result register, the port budgets
against the mean clock arrival, the 2:1 outline and the pin counts on the
tile and die edges, and the case analysis of the three modes. The tile size
was later revised from trial synthesis (see the plan).

Reset tests
-----------

The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after each reset ends, the resets at their minimum length alone
and together from a random start, and a reset in each cycle of a transfer
between the clocks. *Eumelanin-PFE interface* (Resets) gives what the bench
checks for each. The runs below cover them. In the sign-off ``reset_access``
and ``handshake_cycles`` start from a random state, as ``both_resets`` does.
In ``make bench`` only ``both_resets`` does, and the others start from
unknown values.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Item
     - Covered by
   * - ``rst_core_n`` alone in mid-traffic
     - ``core_reset`` (4, 5 and 23 edges with writes in flight),
       ``reset_access`` (a word written at F-8 lands, and writes from F+2 to
       R+6 are refused)
   * - ``rst_pm_n`` alone in mid-traffic
     - ``pm_reset`` (12 phases against ``clk_core``, traffic on columns 2
       and 3), ``reset_access`` (a write to tile 4 at every ``clk_core``
       edge from P+3 to Q+2, each dropped)
   * - A key in the first cycle after ``rst_core_n`` ends
     - ``core_reset`` (R+7 accepted, R+1 to R+6 dropped)
   * - A configuration write in the first cycle after ``rst_core_n`` ends
     - ``core_reset`` (OR masks of tiles 0 and 6 at R+7, a default action at
       R+6 dropped)
   * - The pm request in the first cycle after ``rst_core_n`` ends
     - ``reset_access`` (``pm_off_req`` rising, and in a second reset
       falling, in the ``clk_core`` cycle after R)
   * - ``bist_run`` across the end of ``rst_core_n``
     - ``reset_access`` (held through the reset, the March starts at R+2)
   * - A key, a write to tiles 0 to 3 and a write to tile 4 in the first
       cycle after ``rst_pm_n`` ends
     - ``reset_access``
   * - The pm request in the first cycle after ``rst_pm_n`` ends
     - ``reset_access`` (``pm_off_req`` raised with the release, dropped and
       raised in the ``clk_pm`` cycle after Q, and a pulse inside the reset)
   * - Both resets at the minimum length from a random start
     - ``both_resets`` (both at 4 edges at power-up, then four orders at
       4 edges)
   * - ``rst_core_n`` at the minimum length from a random start
     - ``reset_access`` (4 edges at power-up, ``rst_pm_n`` 5 to 8 edges)
   * - ``rst_pm_n`` at the minimum length from a random start
     - ``handshake_cycles`` (4 edges at power-up, ``rst_core_n`` longer)
   * - Each reset below the minimum
     - ``reset_access`` (``rst_core_n`` at one edge, ``rst_pm_n`` at one,
       two and three)
   * - ``rst_core_n`` in each cycle of the power handshake
     - ``handshake_cycles`` (F at each of the 120 ``clk_core`` edges from
       the second after the request, in a power-down and in a power-up),
       ``handshake_reset``
       (each of 16 ``clk_pm`` cycles)
   * - ``rst_pm_n`` in each cycle of the power handshake
     - ``handshake_reset`` (each of 16 ``clk_pm`` cycles of a power-down and
       of a power-up)

Clean-checkout sign-off and release 1.0
=======================================

We cloned the repository at commit ``c520453`` into a fresh folder, linked
``build/`` to an empty folder, and ran ``make signoff THREADS=8`` on
2026-12-26 from 07:11. The clone stood where the lock of the limits is not
beside it, so the lock check of this run reads N/A; the lock was compared
on its own afterwards (below).

Both levels went from RTL to GDS in two minutes, and the routed DEFs of
both levels came out byte for byte equal to the layouts behind the earlier
records (tile of 2026-12-25 20:20, top of 05:11). The whole sign-off of the
tile ran from 07:13 to 07:31 and that of the top from 07:31 to 07:57, and
both passed::

    SIGNOFF PASS pfe_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS eumelanin_pfe: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

The record check compared every recorded figure with ``runs/signoff.csv``
and passed at both levels (19 and 20 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfe_tile``
     - ``eumelanin_pfe``
   * - Setup at SS, worst
     - +21.4 ps (``s1_field[2]`` to ``s2_hits[1]`` in comparator 1)
     - +22.7 ps
   * - Hold at FF, worst
     - +6.5 ps
     - +12.3 ps
   * - Power at SS, sustained window of the workload
     - 8.73 mW
     - 86.2 mW, tiles included
   * - Static drop (limit)
     - 0.27% ``VDD``, 0.30% ``VSS`` (0.4%)
     - 1.23% ``VDD``, 1.12% ``VDD_SW``, 1.85% ``VSS`` (2.0%)
   * - Cells, routed
     - 20,590
     - 12,657 of its own, 177,377 over both levels
   * - Die
     - 7,372 um2 (goal 7,400)
     - 89,617 um2 (goal 90,000), 68.2% utilization
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20 (survivor 93)
     - 29 of 30 / 18 of 20 (survivors 23, 95, 104)
   * - Gate-level runs
     - 20 items
     - 24 items
   * - Results a cycle, latency, March
     - 1.0, 12 cycles, 1,293 cycles
     - 1.0, 12 cycles, 1,293 cycles

A routed cell count is the sign-off's placed cells: every standard cell of
the routed layout except the fill (filler cells and the decap cells that the
fill step places) and the taps and end caps. It includes the clock tree,
the repair buffers and the hold cells, and no decap is placed other than as
fill. Over both levels that makes 8 x 20,590 + 12,657 = 177,377 cells. This
record first gave 137,430 there, which is the sign-off's figure
``all_levels_cells``: the synthesized cells of both levels without buffers
and ties (8 x 16,649 + 4,238), not routed cells.

The worst paths of these runs, from the ``slack`` items of the sign-off
reports (a path that ties in several modes is named once):

.. list-table::
   :header-rows: 1

   * - Level, check
     - Start
     - End
     - Slack
     - Mode, corner
   * - ``pfe_tile``, setup
     - ``g_cmp[1].u_cmp.s1_field[2]``
     - ``s2_hits[1]`` (D)
     - +21.4 ps
     - ``func``, SS
   * - ``pfe_tile``, hold
     - ``s2_hits[21]``
     - ``g_cmp[21].u_cmp.hi[6]`` (SI)
     - +6.5 ps
     - ``func`` and ``shift``, FF
   * - ``eumelanin_pfe``, setup
     - ``scan_in[8]``
     - ``u_tile2/scan_in[0]``
     - +22.7 ps
     - ``func`` and ``func_swoff``, SS
   * - ``eumelanin_pfe``, hold
     - ``scan_in[35]``
     - ``u_power.u_pgood_sync.first_stage`` (SI)
     - +12.3 ps
     - every mode, FF

Our own checks
--------------

``make signoff`` then ran ``make checks`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain
     - pass at both levels
   * - Flat timing, every mode at SS and FF, no untimed endpoint
     - pass: setup +15.3 ps (``func`` SS), hold +6.8 ps (FF, inside
       ``u_tile3``)
   * - Clock tree of ``clk_core`` over 55,349 registers
     - pass: SS 442.5 to 507.1 ps, skew 64.6 ps; FF 274.6 to 321.1 ps,
       skew 46.6 ps
   * - SLVT share
     - pass: 0% at both levels
   * - Four-state isolation and reset runs
     - pass
   * - Power intent of the switched tiles, routed top
     - pass: 80 clamp nets, 1,050 nets between switched tiles, no other load
   * - Static drop over both levels at 1.25 times the sustained workload
     - pass: 1.88% ``VDD``, 1.73% ``VDD_SW``, 2.68% ``VSS`` (3%)

``make signoff`` ended with exit 0 after 4,138 s (69 minutes). The two
four-state runs of *Power cycle and off-write checks* joined the checks
after ``c520453``. We pulled them into the same clone (commit ``7a0d17e``,
which changes no RTL, constraint, flow script or sign-off configuration)
and ran ``make check-power-cycle check-off-writes`` on the same layouts:
both passed (1,431 lookups through a power cycle, 1,768 lookups around
1,392 writes to switched-off tiles). ``signoff run --only lock`` in the
clone, now beside the locked limits, passed at both levels. ``make handoff
THREADS=4`` then built the views of both levels from the release layouts
in 15 s, and its check of the views against the netlists passed (16 checks
at each level).

Release runs
------------

In the same clone we ran ``signoff run signoff/pfe_tile.toml -j 4
--release --out build/signoff/release_pfe_tile`` beside the whole runs
(07:13 to 07:57), and ``signoff run signoff/eumelanin_pfe.toml -j 8
--release --out build/signoff/release_eumelanin_pfe`` after them (from
07:58).

Both passed::

    SIGNOFF PASS pfe_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS eumelanin_pfe: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The tile's release run took 36 minutes and the top's 25. At a release the
coverage and the mutants of the tile count its own bench alone, not the
top's bench around it. Coverage stays at 100% of lines and branches, and
the control mutants go from 19 of 20 to 18 of 20: survivor 100
(``s2_valid`` stuck at 1, ``rtl/pfe_tile.sv`` line 193) joins 93 (bar 70%).
The top's release run compared the lock (2 of 2 items), and every other
check gave the items and figures of the whole run. Nothing is open at
either level, and no pending row exists.

Release 1.0 is commit ``c520453``. On a clean checkout of that commit, with
an empty ``HOME``, ``.ci/run`` passed all nine steps in 829 s, mutants of
both levels included (tile 600 s, top 825 s, beside the other steps).

What stays open
---------------

* Mutant survivors: top 23 (``s1_valid`` held in a tile, which the top's
  ports cannot show), 95 and 104 (a complement mask rewritten with its own
  value, which the prover left undecided), tile 93 of the same kind, and at
  a release tile 100, which the tile's own bench catches and the top-level
  bench, the only one that counts at a release, cannot see
  (*Tests for the surviving mutants*).
* The SRAM's views are typical only, so timing and power through it are
  estimates, as the sign-off notes.
* The four-state runs have zero delays. A power-down started by ``pm_pgood``
  falling, and a reset during a power cycle, are not simulated on the
  netlist.
* The top's LEF and Liberty have not been read by a level above. The M5
  grid straps end 23 nm outside the die, so the top's LEF obstructions do
  too.
* Under Verilator ``$urandom`` is one generator for all processes, so a
  gate-level or mutant build may not replay the RTL bench's stimulus
  exactly.

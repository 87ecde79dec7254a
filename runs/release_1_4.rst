Clean-checkout sign-off and release 1.4
=======================================

Release 1.4 is release 1.3 with ECO 1 applied to its routed top (*ECO 1 on
the release 1.3 top*). The frozen design, both levels' layout scripts, the
port budgets and the locked testbench are release 1.3's, so the tile and the
base top are rebuilt byte for byte as before, and the ECO top is a third
sign-off configuration, ``eumelanin_pfe_eco1``, with the same locked limits.

Clean checkout
--------------

We cloned the repository at commit ``97cb233`` beside the locked limits,
linked ``build/`` to an empty folder and ran ``make signoff THREADS=8`` on
2026-12-27 from 08:12. Both levels went from RTL to GDS again with DEFs byte
for byte equal to the working tree's, and the tile's whole run passed::

    SIGNOFF PASS pfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

The top's whole run then stopped at 09:05 with no space left on the
machine's disk (``OSError: [Errno 28]``), after its timing sessions and one
bench run had failed to write their output. We freed the disk and ran the
remaining steps of ``make signoff`` by hand in the same clone, in the
recipe's order but with the top's and the ECO's whole runs side by side:
``signoff run signoff/eumelanin_pfe.toml``, then ``make eco1-synth
eco1-final`` and ``signoff run signoff/eumelanin_pfe_eco1.toml``, then
``make checks``. Before those steps the clone was moved forward to commit
``05f1cee``, which takes the table port's assertion out of the RTL patch
again (it fired before reset in the bench's runs from a random state, see
*ECO 1 on the release 1.3 top*), and later to ``00efbd1``, which adds the
ECO top's recorded figures. Neither commit touches an input of the tile's or
the base top's stages.

Whole runs
----------

All three whole runs passed with the lock compared inside the run and every
figure within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS pfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults                        (08:12 to 08:45)
    SIGNOFF PASS eumelanin_pfe: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults                                         (09:08 to 10:39)
    SIGNOFF PASS eumelanin_pfe_eco1: 31 passed; not applicable: antenna,
    rebuilt, faults                                         (09:10 to 10:55)

The ECO's run holds the frozen check (15 items, the 7 new clock sinks
allowed by ``except``), equivalence with the resynthesized netlist and with
the patched RTL, the bench of the patched copy in 12 runs, gate-level runs
of both netlists, coverage and the mutants (29 of 30 and 18 of 20; the
survivors are 23, 95 and 104, as in release 1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top
     - Release 1.4 top (ECO 1)
   * - Setup at SS, hold at FF, every mode
     - +48.9 ps, +10.1 ps
     - +48.9 ps, +10.1 ps
   * - Power at SS, sustained window
     - 86.09 mW
     - 86.10 mW
   * - Static drop, ``VDD``, ``VDD_SW``, ``VSS``
     - 1.27%, 1.11%, 1.78%
     - 1.27%, 1.11%, 1.78%
   * - Drop over both levels at 1.25 times the workload
     - 1.91%, 1.71%, 2.59%
     - 1.91%, 1.71%, 2.59%
   * - Placed cells, cell area
     - 11,519, 1,466.4 um2
     - 11,519, 1,466.4 um2
   * - Synthesized cells (the sign-off's count)
     - 4,239
     - 4,227 (the patched RTL's netlist)
   * - Spares free
     - 372
     - 364 (7 ``SDFHx1`` and 1 ``INVx1`` of g17 in use)
   * - Flat timing, setup / hold
     - +18.1 / +7.2 ps
     - +18.1 / +7.2 ps
   * - Key inputs' flat hold at FF
     - 10.5 ps
     - 9.7 ps
   * - Skew at SS and FF, insertion at SS
     - 61.5, 48.2, 487.3 ps
     - 61.5, 48.3, 487.3 ps
   * - Masks changed
     - n/a
     - 9 (M1 to M5, V1 to V4)
   * - Nets routed again
     - n/a
     - 42 (34 existing with changed pins, 8 new), none moved

Our own checks
--------------

``make checks`` ran in the clone in two parts: every check but the two drop
budgets while the top's and the ECO's whole runs were still going, and the
drop budgets once they had ended. All passed on the tile, the base top and
the ECO top:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile and base top
     - ECO top
   * - Flat timing over both levels, every mode at SS and FF
     - +18.1 ps setup, +7.2 ps hold
     - +18.1 ps setup, +7.2 ps hold; into the new registers +96.3 ps
       (setup, SS) and +75.0 ps (hold, FF), out of them +531.0 ps and
       +52.6 ps
   * - Clock tree at SS and FF
     - skew 61.5 and 48.2 ps, insertion 487.3 ps
     - skew 61.5 and 48.3 ps, insertion 487.3 ps
   * - Scan shift through every chain
     - pass
     - pass, the 7 new flops off the chains as listed
   * - Four-state isolation, reset, power cycle, off writes
     - pass
     - pass, on the patched model
   * - Power intent, SLVT share
     - pass, 0% and 0.4%
     - pass, 0.4%
   * - Drop over both levels at 1.25 times the workload
     - 1.91%, 1.71%, 2.59%
     - 1.91%, 1.71%, 2.59%
   * - Spare check
     - pass
     - pass, the 8 spares in use left out; all 97 result registers under
       the bar of 16 flops, no logic cell under its bar
   * - Wiring against the start, and on three bad copies
     - n/a
     - pass (42 nets routed again, none moved, nothing on V5 and above);
       every bad copy caught
   * - Chain trace with an unlisted spare in use
     - n/a
     - caught
   * - ECO stage on a wrong start
     - n/a
     - refused at the start check

DRC on the ECO top
------------------

Thirteen draws of the ECO top's GDS ran, the whole run's and twelve with
seeds 6 to 17 (``--only drc --seed N``, each in its own folder), and every
one had 0 judged markers. Three draws were first stopped by the full disk
and ran again; the failed attempts are not counted.

* Every one of the 10 windows of 10 um that hold a changed wire was drawn,
  by 1 to 13 draws each. In them the ECO added no marker of the rules that
  the sign-off does not judge, and removed two M4.S.5 markers that release
  1.3's draws had.
* Of the 434 windows with the top's own cells or a tile's edge, the ECO's
  draws covered 396 (136 of 146 and 260 of 288), and 810 of the die's 946.
  Release 1.3's draws had covered 311 of those 434.
* The ECO's GDS differs from release 1.3's only in the top cell's shapes on
  M2 to M5 and its vias VIA12 to VIA45, inside x 376.0 to 409.1 um and y 96.2
  to 121.4 um (a comparison of every cell, layer and instance in KLayout).
  Counting release 1.3's draws for the windows more than 2 um from any
  difference, 416 of the 434 are covered, and 883 of 946.
* Not drawn by any ECO draw: 10 windows with the top's own cells and 28 on a
  tile's edge; with release 1.3's draws, 7 and 11. Twenty-seven of them were
  drawn by none of the 32 top draws of releases 1.1 to 1.3 either. The aim
  of every such window was not reached, and the draws stopped at 11:20
  short of 25.

Release runs
------------

``signoff run --release`` ran on the working tree, whose DEFs are those of
the clone byte for byte, each in its own folder::

    SIGNOFF PASS pfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults          (build/signoff/release14_pfe_tile)
    SIGNOFF PASS eumelanin_pfe_eco1: 31 passed; not applicable: antenna,
    rebuilt, faults                  (build/signoff/release14_eumelanin_pfe_eco1)

Views and the chip-level read
-----------------------------

``make handoff`` in the clone built and checked the views of the tile, the
base top and the ECO top, wrote the spare lists (117, 372, and 364 for the
ECO top, less the 8 in use) and read both tops' views at the chip level::

    views of pfe_tile: 19 checks, 0 failed
    views of eumelanin_pfe: 19 checks, 0 failed
    views of eumelanin_pfe: 19 checks, 0 failed        (the ECO top)
    hand-off list of 364 spares in build/handoff/eumelanin_pfe_eco1_spares.csv, less the 8 in use
    chip read of the timing view: 22 checks, 0 failed  (each top)
    chip read of eumelanin_pfe: passed                 (each top)

The ECO top's LEF, SDC files and UPF are those of release 1.3 byte for byte.
For the ECO top the sign-off picks ``u_gather.gathered[12]`` as its
reference register at FF, whose late arrival is 300.0 ps against the 299.9
ps of the notes' table, and every group of the read agrees within its
limits. ``make chip-read-bad`` (``chip-read bad inputs: every case failed as
it should``) and ``make check-spares-bad`` (``spare check: failed on every
bad input``) passed in the clone as well.

Continuous integration
----------------------

``.ci/run`` on a clean checkout of ``174a478`` with an empty ``HOME`` passed
all 14 steps in about 1,100 s (10:58 to 11:16), with the ECO's release run
and the clone's checks beside it. The three function runs in the background
set the time (1,095 s for the top, 1,093 s for the ECO top's lock, design
and bench).

What stays open
---------------

* The key inputs' flat hold at FF is 9.7 ps on the ECO top, under the
  layout's aim of 10 ps, because the new clock sinks moved the port budgets'
  reference register. No fix was applied.
* The 7 new registers are on no scan chain: the ECO top is not full scan.
* All 97 result registers are under the bar of 16 spare flops within 30 um.
* That a lookup never shares its slot with an entry write or the memory
  test is shown by the bench, not proved.
* DRC on the ECO top covered 396 of 434 windows with the top's own cells or
  a tile's edge, short of all of them, in 13 of the 25 draws allowed.
* The ``make signoff`` of the release was not one uninterrupted command: its
  top run stopped on a full disk, and its later steps were run by hand in
  the same clone.
* The mutant survivors and the other open items of release 1.3 stand (see
  the README, Known weaknesses).

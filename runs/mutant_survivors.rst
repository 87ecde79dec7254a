Tests for the surviving mutants
===============================

The clean-checkout sign-off of release 1.0 left five mutants alive (record
*Clean-checkout sign-off and release 1.0*, section *What stays open*). We
looked at each of them against the RTL and the interface, tried a white-box
check of every tile's ``match`` in the top-level bench, and ran the function
part of the sign-off at both levels. The bench is unchanged in the end,
because the sign-off does not accept a bench that reaches inside the design.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Outcome
   * - Tile 100 (release only)
     - ``s2_valid`` stuck at 1 (``rtl/pfe_tile.sv`` line 193)
     - Not visible at the top's ports. Caught by the tile's own bench, which
       counts in a normal run but not at a release.
   * - Top 23
     - ``s1_valid`` of ``u_tile7`` loaded with 1 (line 123)
     - Not visible at the top's ports
   * - Tile 93, top 95 and 104
     - ``complement_wr`` of one term without ``s2_term_wr`` (line 237)
     - Differs from the design only where the interface leaves the outcome
       open, so no test within the interface can catch it

Valid bits of the tile (100 and 23)
-----------------------------------

With ``s2_valid`` or ``s1_valid`` held high, the later valid bits stay high
outside tile resets, the terms register loads in every cycle, and the
tile's ``match`` shows the filters of whatever the key register holds in
cycles with no lookup. In the cycle where a lookup is in the last stage the
match is the design's, because every register on its path loads at the same
edges as before. The top reads a tile's match only into the alignment
registers of columns 0 to 2 and the gather register, and these load only
for lookups (``lookup[6]`` to ``lookup[9]``). So no value at the top's ports
ever differs, and a check of these mutants has to look at ``match`` itself.

We added such a check to ``tb/pfe_tb.sv``. It kept a history of accepted
lookups and, at the falling edge, failed any tile whose ``match`` was
non-zero when no lookup had been accepted 5 + c edges earlier (c being the
tile's column). Tiles 4 to 7 were skipped unless the bench had them live,
and the check was off while ``scan_en`` was high. It read the tiles through
``dut.u_tile0.match`` to ``dut.u_tile7.match``. All twelve runs passed on the
RTL, and the check failed on scratch copies of ``rtl/pfe_tile.sv``.

.. list-table::
   :header-rows: 1

   * - Scratch copy, run ``config``
     - First failing lines
   * - ``s2_valid <= 1'b1``, four-state
     - ``edge 950: tile 0: match 000X in a cycle with no lookup in its last stage``
   * - ``s2_valid <= 1'b1``, two-state from zeros
     - ``edge 1089: tile 0: match 8000 in a cycle with no lookup in its last stage``
   * - ``s1_valid`` of tile 7 loaded with 1, two-state from zeros
     - ``edge 2511: tile 7: match 0002 in a cycle with no lookup in its last stage``

The bench as committed passed on both copies (four-state). The sign-off then
rejected the check. Its design check failed with ``fail bench/inside: 8
places where the bench reaches inside the design: tb/pfe_tb.sv:106
dut.u_tile0, ...``, and at the top the mutant bench did not build, since the
mutated design is flat (``Can't find definition of 'u_tile0' in dotted
scope/variable: 'dut.u_tile0'``). At the tile level the mutants did run, and
mutant 100 was caught in ``core_reset`` by the design's own bench (control
95% by that bench alone, survivor 93 only). We removed the check again, so
``tb/pfe_tb.sv`` is as at release 1.0.

So 23 stays a survivor at the top, and 100 survives whenever the top-level
bench is the only one counted. The tile's own bench (``tb/pfe_tile_tb.sv``)
checks ``match`` in every cycle from the tile's ports and catches 100 in a
normal run.

Complement mask written without the write flag (93, 95 and 104)
---------------------------------------------------------------

The mutant loads the complement mask of term N whenever ``s2_addr`` is
``{1, N}``, whatever ``s2_term_wr`` says. ``s2_addr`` and ``s2_data`` share
one clock gate and load together, only for a term or OR-mask write at S1.
OR-mask addresses (0x80 to 0x8F) give bit 5 of ``s2_addr`` low, so
``s2_addr`` becomes ``{1, N}`` only from a complement write to term N. In
normal operation the design writes that word too, and the mutant then keeps
reloading the same data. When the next term or OR write moves through S2, the
mutant's last load takes the old address and old data, which leaves the mask
as it was. So the two differ only when ``s2_addr`` and ``s2_data`` were
loaded without the write landing in the design. There are three such cases:

* A tile reset at the edge where a complement write moves from S1 to S2. The
  carry registers have no reset and load, while ``s2_term_wr`` is cleared,
  so the design drops the write and the mutant lands it one edge later.
* ``scan_en`` high, which opens every clock gate. Scan is test use
  (``test_mode`` is low in functional use).
* A start from an unknown state, before term N's complement mask is first
  written. The bench already fails any lookup that rests on a word never
  written.

In the first case, at the top, the tile takes the core reset at F+3, so the
write was accepted at F-c for a tile in column c. The interface says a
write accepted from F-7 to F+1 may be lost or land in part, and that software
writes again every such word that it sent from F-7 on. Until that happens
the OR masks are cleared, and a lookup can only see term N after an OR mask
that uses it is reloaded. Its result then rests on a word the interface
leaves open, and once the word is written again both have the same mask. For
tiles 4 to 7 the switched reset comes from the power sequencer. A write that
it could carry (accepted three or four edges before ``switched_reset`` rises)
falls while the tiles are powering down or in Off, where the interface's
power table does not list them as writable, and the bench treats such a
write as an error of its own.

We confirmed the first case with a throwaway bench in a scratch folder (not
committed) that drove tile 0 and a copy with the mutation at term 13 side by
side from the index set, then wrote the complement mask of term 13 so that
filter 13 could not match and raised ``tile_rst`` at various edges.

.. list-table::
   :header-rows: 1

   * - ``tile_rst`` first sampled
     - After the reset, OR masks reloaded
     - After the word is written again
   * - 1 edge after the write enters (S0)
     - design 1, mutant 1
     - design 0, mutant 0
   * - 2 edges after (S1)
     - design 1, mutant 0
     - design 0, mutant 0
   * - 3 edges after (S2)
     - design 0, mutant 0
     - design 0, mutant 0

The figures are ``match[13]`` for a lookup of filter 13. Only the S1 case
differs, and only until the word is written again, as the interface
requires. We added no test, since one that caught these mutants would pin
down an outcome that the interface leaves open. The prover's "undecided"
stands, and the argument above is the reason to keep them as survivors.

Runs
----

``make -j2 bench`` (the simulator with four threads a run) passed all 14
runs in 16 s with the white-box check and in 17 s without it. The twelve top
runs simulate 97.1 us together (``handshake_cycles`` 26.2 us, ``bist``
17.4 us). In the sign-off's Verilator build the tile's runs took 11.4 s in all
(13.2 s with the check) and the top's 18.5 s, against the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - Folder under ``build/signoff``
     - Bench
     - Verdict, time
     - Mutants caught, all / control
     - Survivors
   * - ``whitebox_mutants_pfe_tile``
     - white-box check
     - FAIL (design), 9 min 58 s
     - 30 of 30 / 19 of 20, also by the design's own bench alone
     - 93
   * - ``whitebox_mutants_eumelanin_pfe``
     - white-box check
     - FAIL (design, mutants did not build), 6 min 15 s
     - none
     - not known
   * - ``mutants_pfe_tile``
     - as committed
     - PARTIAL, all five checks passed, 9 min 53 s
     - 30 of 30 / 19 of 20, 18 of 20 by the design's own bench alone
     - 93, and 100 at a release
   * - ``mutants_eumelanin_pfe``
     - as committed
     - PARTIAL, all five checks passed, 13 min 51 s
     - 29 of 30 / 18 of 20
     - 23, 95, 104

Before and after, with the figures of the clean-checkout record as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tile, all / control
     - 30 of 30 / 19 of 20 (93)
     - 30 of 30 / 19 of 20 (93)
   * - Tile at a release, control
     - 18 of 20 (93, 100)
     - not run
   * - Top, all / control
     - 29 of 30 / 18 of 20 (23, 95, 104)
     - 29 of 30 / 18 of 20 (23, 95, 104)

``signoff run signoff/pfe_tile.toml -j 4 --release --only
lock,design,bench,coverage,mutants`` was refused (``SIGNOFF ERROR: a
release runs every check: drop --only``). We did not run a whole release,
which needs the layouts, so the release figure is unchecked here. Going by
the tile run above, its control figure would stay at 18 of 20 (bar 70%). The
partial runs are not a sign-off. Gate-level runs were not made for this
change, as the bench is unchanged.

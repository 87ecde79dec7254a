Writes in test mode and the acknowledgement after a sequencer reset
===================================================================

Two defects were found in the top's RTL after release 1.4, in release 1.3's
base top and in the ECO 1 top alike. The tile was not affected. Both were
repaired in the RTL, and the top was laid out again (*Clean-checkout
sign-off and release 1.5*). The runs below were made on 2026-12-27 on the
working tree.

The defects
-----------

**Writes in test mode.** ``test_mode`` takes the switched tiles' reset from
the core reset alone (*Eumelanin-PFE interface*, Top ports), so with
``test_mode`` high a write to tiles 4 to 7 must land whatever the sequencer
does. ``pfe_cfg_decode`` dropped such a write whenever the core side's
``switched_reset`` was set, which follows the sequencer's request, while the
tiles' own reset is ``rst | (switched_reset & ~test_mode)``. In test mode
with the sequencer in Off, no filter from 64 to 127 could be loaded, and a
power-down under ``test_mode`` froze the switched tiles' configuration.

**pm_off_ack ahead of the clamps.** ``pfe_power_seq`` reset its state to
Off, encoded as ``{pm_off_ack, reset_request, iso_request} = 3'b111``, so a
reset of ``clk_pm`` alone raised ``pm_off_ack`` at P+2, in the same cycle in
which it first asked for isolation. The core side applies the clamps two to
six ``clk_core`` cycles later, so lookups accepted in the last cycles before
that still passed tiles 4 to 7 into the gather register after the
acknowledgement, which tells the board that ``VDD_SW`` may drop.

Repairs
-------

* The write gate drops a write to tiles 4 to 7 only under the tiles' own
  reset condition: ``~(switched_tile & switched_reset & ~test_mode)``.
* In reset the sequencer asks for isolation and the switched reset, as in
  the second step of a power-down, and enters Off only once the core side
  reports the switched reset, which it applies behind both clamps. The
  report counts from the second reset edge on, when the requests have stood
  for a ``clk_pm`` cycle, and once in Off the sequencer stays there for the
  rest of its reset. From On, ``pm_off_ack`` now rises at P+5 instead of
  P+2 (*Eumelanin-PFE interface*, section Power sequencer reset).

The first form of the second repair trusted every report from the second
reset edge on. The new bench found that a sequencer reset one cycle into a
power-up then made ``pm_off_ack`` pulse low again: a report from before the
reset let the sequencer into Off at P+3, and the fall of that report took it
out again at P+4 (``handshake_reset``)::

    edge 1741: pm_off_ack is 0 at edge P+4 of a clk_pm reset after it rose at
    P+3, expected it to stay 1 until the sequencer leaves reset at Q+2

The sequencer now keeps Off once it is there, and the run passes.

Tests
-----

The sign-off allows twelve bench runs and the bench already had twelve, so
the new cases went into two existing runs, and the check on the clamps
applies to every run.

* ``power`` starts in test mode with ``pm_off_req`` and ``pm_pgood`` high
  from power-up, so the sequencer stays in Off. From R+7 it loads a filter
  in each of tiles 4 to 7 (64, 80, 96, 112) and looks them up (case A).
  It then powers the tiles up, loads them, powers them down, rewrites
  filter 64's OR mask to zero and looks it up, and reloads tiles 4 to 7
  after a core reset in Off (case B), before it leaves test mode and goes
  on with the run's earlier power cycle.
* ``pm_reset`` presents a lookup whose result comes from a tile 4 to 7
  filter on every ``clk_core`` edge through twelve sequencer resets of 4, 5
  and 9 edges at different phases. A lookup accepted at E meets the column 2
  clamps at E+8 and the column 3 clamps at E+9, so every lookup with E+9 at
  or after the first ``clk_core`` edge after ``pm_off_ack`` rose must see
  tiles 0 to 3 alone. The run counts those that saw the switched tiles
  live and fails on any.
* The old check that ``pm_off_ack`` rises two ``clk_pm`` edges after P is
  replaced by the interface's edges: from On exactly P+5 (from P+3 where a
  core reset acted in the ``clk_pm`` cycle before P), in Off high
  throughout, in a power-up a fall at P+2, high by P+5 in every case and
  high from its rise until the sequencer leaves reset.

On the RTL before the repairs, with everything else equal:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the repairs
     - Repaired
   * - ``power``
     - fails at its first lookup of case A: "action 0000000000000000 (match
       field 00), expected 8efe864352c026ca (filter 64, match field c0)";
       case B alone fails on the OR-mask write and on the reload after the
       core reset
     - BENCH PASS, 2,230 lookups
   * - ``pm_reset``
     - "48 of 144 lookups met the clamps after pm_off_ack rose and saw tiles
       4 to 7 live", four a reset, accepted at C-9 to C-6, and "pm_off_ack
       is 1 at edge P+2 of a clk_pm reset from On, expected 0 until P+5"
     - BENCH PASS, 0 of 144
   * - ``both_resets``, ``reset_access``, ``handshake_reset``
     - 4 of 6, 21 of 68 and 3 of 160 such lookups
     - BENCH PASS
   * - the other seven runs and the tile's bench
     - pass
     - pass

In the simulator all twelve runs and both tile runs pass on the repaired RTL
(``make bench``), and in the sign-off's Verilator run the bench took 19.8 s
in all. The sign-off's configuration of the top lists both defects as
faults (``tests/faults/test_mode_write_gate.patch`` and
``tests/faults/ack_before_clamps.patch``), which the ``power`` and
``pm_reset`` runs must catch; run by hand on a copy, each failed its run
with the messages above.

Not covered: the four-state runs on the routed netlist do not toggle
``test_mode`` with the sequencer in Off, and none applies a sequencer reset
during a power cycle. Both cases are covered by the RTL bench and by the
sign-off's bench on the netlists.

Power cycle and off-write checks
================================

Two more four-state runs of ``tb/iso/iso_tb.sv``, on the routed top netlist
with the routed tile netlist inside, the kit's cell models without specify
blocks and ``sim/fakeram7_128x64.sv``. ``make check-power-cycle`` takes tiles
4 to 7 through a whole power cycle under back-to-back lookups, and ``make
check-off-writes`` sends configuration writes at them while they are off.
Both are part of ``make checks``, and each ends in a single verdict line
(``power_cycle: PASS``, ``off_writes: PASS``).

Both runs start like the isolation run: both resets, the power-up, one March,
then all eight tiles, the 128 action entries and the default action loaded,
here back to back (1,089 writes). From then on there is a packet in every
cycle, and every result is checked against the reference model in order and
exactly 12 cycles after its lookup. After the first 100 lookups, which load
the alignment registers, every always-on flop (the top's 1,778 and the 26,792
of tiles 0 to 3) is watched for X.

Taking the supply away
----------------------

While ``VDD_SW`` is down the bench forces ``match`` and ``scan_out`` of tiles
4 to 7 to X, as the isolation run does, and also every input of those tiles
except the clock. ``scripts/switched_tiles.py`` writes the forces for each
run from the tile netlist. Each input pin of the tile feeds exactly one
buffer, and it is that buffer's output that is forced, because the pins of
tiles 4 and 6 share their nets with the key outputs of tiles 1 and 3. A few
cycles of unknown inputs leave every flop that no reset holds unknown, so
when the rail comes back the tiles start from X as a real switched-off tile
would. The same script lists the 26,792 flops of tiles 4 to 7, so that the
run can count the unknown ones.

We first tried to set the flops to X directly, by toggling each kit flop's
timing-check notifier from the bench, or by forcing their 26,792 outputs.
Both slowed the simulator so far that a run did not finish in 15 minutes, so
the inputs are forced instead.

Power cycle
-----------

After the 100 lookups with all tiles live, ``pm_off_req`` rises with
lookups still in every cycle. Up to ``pm_off_ack`` a lookup may get
either its live or its isolated result (the model's lookup with tiles 4 to 7
left out), but once one lookup has got the isolated result where the two
differ, no later lookup may get the live one. A result that is neither, as a
lookup that saw only one switched column would give, fails. From
``pm_off_ack`` on, results must be the isolated ones.

The board then drops the rail (``pm_pgood`` low, X forced), takes
``pm_off_req`` low while the rail is still down, brings the rail back and
raises ``pm_pgood``. ``pm_off_ack`` must stay high until ``pm_pgood`` rises.
From the switched reset on, the model's OR masks of tiles 4 to 7 are clear, so
the live and the isolated result are the same until the reload. Once
``pm_off_ack`` is seen low, tiles 4 to 7 are reloaded with a new random set
(480 writes, a lookup after each), and 400 lookups with all tiles live close
the run. The model takes each write as it is sent, so a filter of tiles 4 to
7 counts from the write of its OR mask on.

Both edges of ``pm_off_ack`` must come within 16 ``clk_pm`` cycles of the
board's request, as *Eumelanin-PFE interface*, section Power handshake,
gives.

Writes while off
----------------

The writes start 8 ``clk_pm`` cycles after ``pm_off_ack`` rose, where the
interface says writes to tiles 4 to 7 are dropped. They are a new random set
for tiles 4 to 7 (480 words), new action entries for filters 64 to 127 (64)
and a rewrite of one of tiles 0 to 3 in the order that software follows (152),
mixed at random with lookups. The action table is always on, so its entries
for filters 64 to 127 are taken to land. The run has two such periods:

1. ``VDD_SW`` kept up. The tiles keep their comparators and term masks over
   the switched reset, so after power-up the bench writes back only their old
   OR masks, and 400 lookups then show whether any write had landed. A second
   model that takes every write as landing counts the lookups that would
   differ. On every tile write the bench also watches the key inputs of tiles
   4 and 6, where every write for tiles 4 to 7 enters the switched rows, and
   fails on a write for tile 4 or above.
2. ``VDD_SW`` down, with the forces above and the same kinds of writes. This
   period ends the run.

Results
-------

Netlists: ``eumelanin_pfe_logic.v`` of 2026-12-26 05:55 (the routed top,
MD5 ``c6b282d3``) and the routed tile ``6_final.v`` of 2026-12-25 20:19 (MD5
``d88455b2``), seed 1, four simulator threads. ``make check-iso`` and ``make
check-reset`` passed on the same netlists with the extended bench, and the
isolation run gave the same figures as before (89 of 400 isolated lookups
differ from all tiles live).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Lookups and writes
     - Figures
     - Result
   * - power cycle (100 s)
     - 4,493
     - 1,431 lookups, 1,431 results correct, 1,569 writes
     - 25 lookups during the power-down where live and isolated differ, 5
       with the live and then 20 with the isolated result.
       ``pm_off_ack`` rose and fell 9 ``clk_pm`` edges after the request.
       23,608 of 26,792 flops of tiles 4 to 7 unknown with the rail back
       and the switched reset held, none after the reload.
       28,570 always-on flops watched, none unknown
     - pass
   * - off writes (104 s)
     - 5,806
     - 1,768 lookups, 1,768 results correct, 2,545 writes (1,392 in Off)
     - 94 of the 400 lookups after power-up would differ had the writes
       landed. No write for tiles 4 to 7 reached tile 4 or 6.
       28,570 always-on flops watched, none unknown
     - pass

Bad inputs
----------

A copy of the top netlist in a scratch folder outside the repository
(``$SCRATCH``), with the clamp ``u_align.g_clamp[5].g_match[7].u_clamp``
replaced by a wire from tile 5's ``match[7]`` pin:

.. code-block:: text

    make check-power-cycle CHECKS=$SCRATCH/checks CHECK_TOP_NETLIST=$SCRATCH/eumelanin_pfe_logic.v

    2309346: always-on flop u_gather.gathered[87]$_DFF_P_ is unknown
    2311014: always-on flop u_table.hit_q$_DFF_P_ is unknown
    2311848: unknown output: res_valid 1 bist_done 0 bist_fail 0 pm_off_ack 1 res_tag aef17e8e res_action xxxxxxxxxxxxxxxx
    2311848: tag aef17e8e action xxxxxxxxxxxxxxxx, expected tag aef17e8e action 99b89e6ffb240ea9
    ERROR: tb/iso/iso_tb.sv:628: power_cycle: FAIL, 140 errors
    four-state power cycle: FAILED

    make check-off-writes CHECKS=$SCRATCH/checks CHECK_TOP_NETLIST=$SCRATCH/eumelanin_pfe_logic.v

    3859752: always-on flop u_gather.gathered[87]$_DFF_P_ is unknown
    3861420: always-on flop u_table.hit_q$_DFF_P_ is unknown
    3862254: tag 0654cf55 action xxxxxxxxxxxxxxxx, expected tag 0654cf55 action 4cb28fd85d73b1cb
    ERROR: tb/iso/iso_tb.sv:628: off_writes: FAIL, 334 errors
    four-state off writes: FAILED

A second copy (``$SCRATCH2``) with the first input of the OA211 that drops
the writes (``_09050_``, which drives ``kin_wr`` of tiles 0 and 2) tied high,
so that writes for tiles 4 to 7 are never dropped:

.. code-block:: text

    make check-off-writes CHECKS=$SCRATCH2/checks CHECK_TOP_NETLIST=$SCRATCH2/eumelanin_pfe_logic.v

    2395248: tile 4 sees a write for tile 4 while writes to tiles 4 to 7 are dropped
    2395248: tile 6 sees a write for tile 4 while writes to tiles 4 to 7 are dropped
    ERROR: tb/iso/iso_tb.sv:628: off_writes: FAIL, 1920 errors
    four-state off writes: FAILED

All 1,920 errors are from the input watch, two for each of the 960 tile
writes. The lookups after power-up stayed correct, because a tile held in
reset ignores the writes that reach it. The lookups alone therefore cannot
see a decode that stops dropping writes. Only the input watch does.

Writes during power-up
----------------------

*Eumelanin-PFE interface*, section Power handshake, says writes to tiles 4 to
7 are dropped whenever ``pm_off_ack`` has been high for 8 ``clk_pm`` cycles.
During a power-up that is not so: the sequencer releases the switched reset
before it drops ``pm_off_ack``. A scratch run of the bench (not committed) on
the netlists above sent a write to tile 4 every other cycle from
``pm_off_req`` falling, with the rail up:

.. code-block:: text

    pm_off_req low at 2476146, clk_pm edge 247
    first write reaches tile 4 at 2502834, clk_pm edge 3 after pm_off_req low, pm_off_ack 1
    pm_off_ack seen low at 2559546, clk_pm edge 9 after pm_off_req low

So for about 68 cycles of ``clk_core`` writes reach tile 4 while
``pm_off_ack`` is still high. Both runs keep writes for tiles 4 to 7 out of
that window. Their outcome there is unchecked until the interface gives it.

Not checked
-----------

- Writes for tiles 4 to 7 from ``pm_off_req`` falling to ``pm_off_ack``
  falling, and in the first 8 ``clk_pm`` cycles after ``pm_off_ack`` rises.
- A power-down started by ``pm_pgood`` falling in On, and a reset of either
  domain during a power cycle.
- The exact lookup at which isolation takes effect, which depends on the
  crossing. A lookup that sees one switched column only is caught only where
  its result differs from both the live and the isolated one.
- Any timing: the runs have zero delays. One seed only.
- The reference model keeps the comparators and term masks of tiles 4 to 7
  over a power cycle, as it has no supply loss. The power-cycle run is correct
  only because it rewrites every word of those tiles before their OR masks.

ECO 1 on the release 1.3 top
============================

ECO 1 puts the match into bits [23:16] of the result record (*Eumelanin-PFE
plan*, section ECO 1) as a change in metal and vias alone on the routed
release 1.3 top. The runs below were made on 2026-12-27 on the working tree;
the clean-checkout runs are in *Clean-checkout sign-off and release 1.4*.

Netlist change
--------------

The patched RTL was synthesized with the top's own script (``make
eco1-synth``): 4,236 cells and 1,777 registers against 4,248 and 1,778 for
the base. ``make eco1-cones`` compares each register's fan-in cone in the
two netlists by its sources (registers, ports and macro outputs), so gate
names and the shape of the logic do not matter::

    registers: 1803 in the base, 1802 in the new netlist
    only in the base (8): u_table.default_action[16] ... u_table.default_action[23]
    only in the new netlist (7): u_table.filter_q[0] ... u_table.filter_q[6]
    cones changed (8):
      u_table.res_action[16]: lost register u_table.default_action[16] u_table.u_sram.u_macro/rd_out[16]; gained register u_table.filter_q[0]
      ...
      u_table.res_action[23]: lost register u_table.default_action[23] u_table.u_sram.u_macro/rd_out[23]; gained none

The seven ``filter_q`` registers are new, and synthesis drops
``default_action[23:16]``, which nothing reads any more. The routed top had no net that carries the
encoder's index alone, so ``filter_q`` takes the SRAM's address, and the
edit list (``eco/eco1/netlist.csv``, 54 rows) maps the difference onto the
result group's spares and the cells that the change frees:

.. list-table::
   :header-rows: 1

   * - Cells
     - Taken from
     - Use
   * - ``spare_g17_flop0`` to ``flop6`` (``SDFHx1``)
     - spares of g17
     - ``filter_q[6:0]``, on the stage 11 clock leaf, on no scan chain
   * - ``spare_g17_inv0`` (``INVx1``)
     - spare of g17
     - true polarity of the SRAM's address bit 1
   * - 7 ``INVx1`` (``_10309_`` to ``_10321_``)
     - freed: the inverters of ``default_action[22:16]``
     - invert ``filter_q`` for the result mux
   * - 8 ``AO32`` (``_10310_`` to ``_10322_``, ``_10324_``)
     - the result mux of bits [23:16]
     - hit enable and ``filter_q``; bit 23 the hit enable alone

Left in place with no function: the inverter of ``default_action[23]``
(output open) and the eight ``default_action[23:16]`` registers, which are
still written and stay in their scan chain.

Equivalence passed in the sign-off against the resynthesized netlist and
against the patched RTL, with the 8 dead registers present.

Routing
-------

The ECO stage (``make eco1-route``, ``flow/eco/eco_stage.tcl``) first writes
the start's DEF and compares it with ``eco/eco1/start.sha256``. On the
release 1.3 top that passed; on the top's database before its fill stage it
stopped, as ``make eco1-wrong-start`` shows::

    ECO start check: FAIL, the start's DEF has sha256 4975ef42f433..., the ECO was made for 886c9e6dac6c...
    ECO stage: refused the wrong start

The stage then moves the 54 pins and routes the 42 nets that gained or lost
a pin (34 existing, 8 new) again. Two trials came first:

* With the detailed router's layers lowered to M2 to M5, it routed anew every
  net with wire above M5 (2,505 nets) and ended with 25,757 violations. That
  run was discarded.
* With the base's layer range for the detailed router and M2 to M5 for the
  global router only, 4 touched nets got M6 jogs (``_06506_``, ``net7100``
  and two of the new nets), which the wiring check failed.

The kept run gives the touched nets a layer range of their own (M2 to M5)
and leaves the detailed router's range at the base's. It routed in under a
second with 0 violations and 0 wiring faults. The wiring check (``make
check-eco1-wiring``) compares the ECO's final DEF with the start's::

    COMPONENTS: 109918 statements, unchanged
    SPECIALNETS: 3 statements, unchanged
    nets: 16180 before, 16188 after; 8 new, 0 removed, 42 with changed connections
    touched by the edit list: 42; routed again: 42; moved by the router, untouched: 0
    layers changed (nets): M1 39, V1 39, M2 42, V2 41, M3 41, V3 27, M4 27, V4 14, M5 14
    eco wiring: pass

So nine masks change (M1 to M5 and V1 to V4; M1 only in the enclosures of
the vias at the pins), and a foundry would remake those nine. Nothing
changes on V5 and above, and no cell, pin, special net or fill moves. The
check fails on a wire moved on M6, a moved filler and a rewired untouched net
(``make check-eco1-wiring-bad``).

Timing
------

The sign-off's slack is release 1.3's: +48.9 ps of setup and +10.1 ps of
hold in every mode. The worst paths through the new field, from the flat
timing of ``make checks-eco1`` (both levels' netlists and SPEF):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ps)
   * - ``u_gather.gathered[33]`` to ``filter_q[1]`` (setup)
     - SS
     - +96.3
   * - ``filter_q[3]`` to ``res_action[19]`` (setup)
     - SS
     - +531.0
   * - ``u_bist.address[5]`` to ``filter_q[5]`` (hold)
     - FF
     - +75.0
   * - ``filter_q[1]`` to ``res_action[17]`` (hold)
     - FF
     - +52.6

The change slows two existing paths, by the sign-off's timing reports of the
two tops: the SRAM's address pins lose up to 29 ps of setup at SS (bit 2,
+105.6 to +77.0 ps, an estimate on the SRAM's typical view), and every
``res_action`` bit loses 15 to 17 ps, since the hit enable gains 10 pins.

The key inputs' flat hold at FF fell from 10.5 to 9.7 ps, under the aim of
10 ps. No wire of those paths changed. The port budgets count from the
register whose arrival is nearest the mean, and the 7 new sinks moved the
mean enough that the sign-off's SDC procedure picks another reference register
(``u_tile4/g_term[27].u_term.true_mask[17]`` in place of
``u_tile1/g_key[6].key[57]`` in the flat session), whose early arrival at
FF is 0.8 ps later. Four key inputs are under 10 ps (9.69, 9.93, 9.96 and
9.97 ps). A trial that routed the 15 last nets of the worst key paths again
with a least wire length (the router's own setting) left 13 of them as they
were and moved no slack, and was dropped. A fix from spares (a buffer or an
inverter pair of the left strip's group g00 ahead of each of the four
registers) is written down and not applied.

Own checks on the ECO top
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - ECO 1
   * - Flat timing, setup / hold (ps)
     - +18.1 / +7.2
     - +18.1 / +7.2
   * - Key inputs' flat hold at FF (ps)
     - 10.5
     - 9.7
   * - Skew at SS / FF, insertion at SS (ps)
     - 61.5 / 48.2, 487.3
     - 61.5 / 48.3, 487.3
   * - Scan shift, every chain
     - pass
     - pass, 7 flops off the chains as listed
   * - Spare check
     - pass
     - pass, 8 spares in use left out
   * - Power intent, SLVT share
     - pass
     - pass

With 7 of g17's 16 flops in use, all 97 result registers fall below the bar
of 16 spare flops within 30 um, and a later change on the result path has 9
flops left in g17. No logic cell loses its bar of 4 flops or 12 gates.

Function
--------

On the patched copy, the sign-off's bench passed 12 of 12 runs (25.6 s in
Verilator), coverage was 100% of lines and branches, and mutants caught 29
of 30 and 18 of 20 control draws. The survivors are 23, 95 and 104, as in
release 1.3. ``make eco1-bench-bad`` runs the patched bench on release
1.3's action table, and every run fails on a result's match field::

    config: ... action f9ef85f131ff2c2f (match field ff), expected f9ef85f131002c2f (default, match field 00)

An assertion at the table port (a lookup has neither an entry write nor the
memory test) was added to the RTL patch after the plan's review, and a bad
copy whose lookups also raised the entry write made it fire. In the whole
run from 08:11 it fired at the first edge of the three bench runs that start
from a random state (bench 13 of 16), before reset had acted::

    %Error: pfe_action_table.sv:97: Assertion failed in pfe_tb.dut.u_table: 'assert' failed.

Nothing in the RTL can tell that reset has acted, so the assertion was taken
out again, and the bench's check of every result's field stands in for it.
The exclusion of a lookup and an entry write or the memory test is not
proved.

What failed or went unchecked
-----------------------------

* The key inputs' flat hold at FF is 9.7 ps, under the aim of 10 ps.
* The 7 new registers are on no scan chain, so the ECO top is not full scan.
* The 97 result registers are under the bar of 16 spare flops.
* The bench ran with seed 1 only.
* That a lookup never shares its slot with an entry write or the memory
  test, which ``filter_q`` relies on, is shown by the bench, not proved.

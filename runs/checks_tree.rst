Clock tree check
================

The sign-off counts clock latency and skew over each level's own registers
only. ``make check-tree`` measures ``clk_core`` from its port to the clock pin
of every register of both levels, flat, with the 5% late derate, at SS and
at FF in a session each. It fails when the skew is over 100 ps at either
corner or the longest insertion delay at SS is over 600 ps. The insertion
delay at FF is printed but not judged, since SS gives the longest. Skew
here is the spread between the earliest and the latest of these late
arrivals over all 55,349 registers, 53,584 of them in the tiles. The SRAM's
clock pin is left out, since it is no register of the tree.

``scripts/clock_tree.tcl`` runs in OpenSTA on the same netlists and SPEF
files as the flat timing check, with the clocks and derates of mode ``func``
(``constraints/eumelanin_pfe/clocks.sdc``) and the clocks propagated. The
clock port has no driving cell in this session. A level whose clock network
holds no buffer or inverter has no tree, and the check then fails whatever
the figures, because wire delays alone would pass it.

.. list-table::
   :header-rows: 1

   * - Database
     - Tree cells (top, ``u_tile0``)
     - Insertion delay (ps)
     - Skew (ps)
     - Result
   * - placed, placement estimates
     - 0, 0
     - 4,365.5 to 24,290.2
     - 19,924.7
     - fail: no clock tree
   * - routed, extracted (top of 18:47, tile of 18:33)
     - 255, 311
     - 433.0 to 497.2
     - 64.2
     - pass
   * - routed again (top of 19:23, tile of 19:23)
     - 285, 336
     - 470.9 to 565.5
     - 94.6
     - pass

On both routed layouts the earliest register is in tile 5 and the latest in
the top's own logic::

    shortest insertion delay 433.0 ps at u_tile5/g_key[0].key[54]$_DFF_P_/CLK
    longest insertion delay 497.2 ps at u_sideband.default_write_q[3]$_SDFF_PP0_/CLK
    pass clk_core at SS: insertion delay 433.0 to 497.2 ps, skew 64.2 ps

    shortest insertion delay 470.9 ps at u_tile5/s2_hits[2]$_DFF_P_/CLK
    longest insertion delay 565.5 ps at u_table.res_valid$_SDFF_PP0_/CLK
    pass clk_core at SS: insertion delay 470.9 to 565.5 ps, skew 94.6 ps

The second layout keeps 5.4 ps of the skew limit.

The placed database was the check's bad input. It has no tree, so the check
must fail there, and it did::

    FAIL clk_core at SS: insertion delay 4365.5 to 24290.2 ps, skew 19924.7 ps: no clock tree, insertion delay 24290.2 ps over 600 ps, skew 19924.7 ps over 100 ps

Not checked: ``clk_pm``. Until the final layouts below, the check ran at SS
only.

Final layouts
-------------

``make check-tree`` on the final layouts (tile of 20:20, top of 20:54, the
ones that the sign-off runs judged)::

    clock tree cells: 251 in the top, 336 in u_tile0
    registers: 55349, 53584 of them in the tiles
    shortest insertion delay 444.6 ps at u_tile1/s2_hits[2]$_DFF_P_/CLK
    longest insertion delay 509.0 ps at u_table.res_valid$_SDFF_PP0_/CLK
    pass clk_core at SS: insertion delay 444.6 to 509.0 ps, skew 64.4 ps

Final layouts with the input pad
--------------------------------

On the top rebuilt with the flow of commit ``39e9900`` (``make -k checks``,
top of 02:17, tile of 20:20)::

    shortest insertion delay 444.4 ps at u_tile1/s2_hits[2]$_DFF_P_/CLK
    longest insertion delay 503.9 ps at u_table.res_valid$_SDFF_PP0_/CLK
    pass clk_core at SS: insertion delay 444.4 to 503.9 ps, skew 59.6 ps

Both corners on the final layouts
---------------------------------

``make -j2 check-tree`` on copies of the routed top of 05:11 (the one that
the top's whole sign-off run of 05:17 passed, written again unchanged at
05:55) and the routed tile of 20:20.
The two sessions took 2 min 10 s together::

    clock tree cells: 251 in the top, 336 in u_tile0
    registers: 55349, 53584 of them in the tiles
    shortest insertion delay 442.5 ps at u_tile1/s2_hits[2]$_DFF_P_/CLK
    longest insertion delay 507.1 ps at u_table.res_valid$_SDFF_PP0_/CLK
    pass clk_core at SS: insertion delay 442.5 to 507.1 ps, skew 64.6 ps
    shortest insertion delay 274.6 ps at u_tile1/s2_hits[2]$_DFF_P_/CLK
    longest insertion delay 321.1 ps at u_sideband.entry_write_q[9]$_SDFF_PP0_/CLK
    pass clk_core at FF: insertion delay 274.6 to 321.1 ps, skew 46.6 ps

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Limit (ps)
     - Skew (ps)
     - Limit (ps)
   * - SS
     - 442.5 to 507.1
     - 600
     - 64.6
     - 100
   * - FF
     - 274.6 to 321.1
     - none
     - 46.6
     - 100

The earliest register is the same at both corners. The latest moves from
the result register at SS to a sideband register at FF, 46.6 ps after the
earliest.

The placed database, which has no tree, still fails at both corners, and
so does the check::

    FAIL clk_core at SS: insertion delay 4126.3 to 24562.7 ps, skew 20436.4 ps: no clock tree, insertion delay 24562.7 ps over 600 ps, skew 20436.4 ps over 100 ps
    FAIL clk_core at FF: insertion delay 4712.2 to 25822.7 ps, skew 21110.5 ps: no clock tree, skew 21110.5 ps over 100 ps
    clock tree at SS: FAILED, see .../checks_placed/tree/SS.log

The placed figures mean little as delays: with no buffer on the clock net,
FF even comes out slower than SS.


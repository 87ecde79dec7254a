Top sign-off, first pass
========================

The routed top of 20:54 (tile hand-off views of 20:20) was judged by the
sign-off command in partial runs, group by group, each with ``-j 4`` and an
``--out`` folder of its own. No whole run was made. The tile's own whole
run, which the check ``levels`` needs, was restarted at 20:20 on a new tile
layout and passed at 21:11, and a whole run of the top takes about an hour
on this machine (the bench and mutants alone took 36 minutes in an earlier
run of the function checks), so it could not end before the cut-off of
this pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``--only logic,timing,placement,grid,routing,macros``
     - size, structure, equiv, rtl, crossings, parasitics, electrical,
       slack, corners, placement, grid, routing, macros, clocks,
       constrained, exceptions, sdc
     - 17 passed
   * - ``--only decks``
     - drc, lvs
     - both passed
   * - ``--only levels,power,ir``, after the tile's own run passed at 21:11
     - levels, power, ir
     - levels and power passed, ir open (``VSS``, pending)
   * - ``--only logic,timing,layout,levels`` (routed top of 20:13)
     - as the first row, and levels
     - crossings and electrical failed (mended since), levels failed before
       the tile's run had passed

Timing, from the first row::

    PASS  slack        54 of 54 items passed, 79 s
    PASS  clocks       24 of 24 items passed, 207 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
   * - ``func``, ``func_swoff``
     - +27.3 ps
     - +44.0 ps
     - +10.2 ps
   * - ``shift``
     - +1,911.6 ps
     - +44.0 ps
     - +10.2 ps

The mean clock arrival at the top's registers is 467 ps at SS, their skew
47 ps, the skew at port registers 29 ps, and the worst clock-pin slew at TT
53 ps. These figures are those of the top's own paths. The tile is timed by its Liberty views as given, and
paths through the SRAM rest on its typical-only view, so those slacks are
estimates.

The decks, on the merged GDS::

    PASS  lvs          7 of 7 items passed, 168 s
    PASS  drc          3 of 3 items passed, 1467 s
            note: the deck ran on 190 of the die's 946 windows; --seed draws others
            note: 149486 markers lie in 14 rules that stock blocks break too, and are not judged

LVS traced the top's metal to the tile's pins and took the SRAM as its LEF
pins, since the kit has no layout for it. DRC covered a fifth of the die.

Two checks failed on the routed top of 20:13 and were mended in the flow
or the configuration before the run above. ``electrical`` found the
``scan_en`` tree over the slew limit (see *Top routing*). ``crossings``
found the resets, the power handshake inputs and the ``clk_core`` to
``clk_pm`` levels without a ``[[crossing]]`` entry::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: pm_off_req (asynchronous) to u_power.u_off_req_sync.first_stage (clk_pm), ...

They are now listed in the configuration, each with the plan's scheme (a
two-flop synchronizer, for the resets on assertion and release alike), and
the check passes with 9 of 9 items.

The drop on ``VSS`` at the SRAM is pending, with its figure and cause, and
*Top power grid and drop* tells the steps that led there::

    OPEN  ir           2 of 3 items passed, 1175 s
            fail drop/VSS: 4.5544 % (at most 2), 28.7 mV at u_table.u_sram.u_macro (412.982, 111.408)
    figures: power_mw=68.593

Not run on this layout: lock, design, bench, coverage, mutants and gatesim
(the function group, run separately on the same RTL and bench), goals,
faults, record, and rebuilt.

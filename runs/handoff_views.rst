Hand-off views of both levels
=============================

``make handoff`` gathers what the level above needs into ``build/handoff/``,
one folder a level. Files that the flow already writes are copied from the
final layouts, and the top's own abstract and timing views are written from
its routed database (``5_4_fill.odb``, which the top's final views also read).
Each view is remade when the content of its inputs changes, and nothing in
``build/handoff/`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``pfe_tile/``
     - ``eumelanin_pfe/``
   * - LEF abstract
     - copy of the tile's own hand-off LEF
     - written from the routed top
   * - GDS
     - copy
     - copy (the SRAM stays a LEF abstract)
   * - Netlist
     - ``6_final.v``, taps and fill left out
     - ``eumelanin_pfe_logic.v``, taps and fill left out
   * - Liberty, SS, TT and FF
     - copies of the tile's own hand-off views
     - written from the routed top, one corner a session
   * - SPEF, SS, TT and FF
     - copies
     - copies
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``func_swoff``, ``shift``
   * - UPF
     - none (supplies ``VDD`` and ``VSS``)
     - copy

The top's Liberty views
-----------------------

Each corner's view is written in a session of its own, with only that
corner's kit Liberty, the tile's view of the same corner and the SRAM's view
loaded. The kit's cell files are named by date, because the kit also holds a
second SIMPLE RVT file at FF (``_250407``) that sign-off does not read. The
session reads the routed top, its constraints, then its SPEF, and propagates
the clocks, so the views carry the tree's insertion delay.

The constraints are those of ``func`` without the input drivers
(``constraints/eumelanin_pfe/views/views.sdc``), with ``test_mode`` and
``scan_en`` left free so that the test arcs are in the views too, as in the
tile's views. The level above can hold both pins by case analysis in its own
modes. The file is kept in a folder below ``constraints/eumelanin_pfe/``,
because every layout stage of the top takes all SDC files of that folder as
inputs, and one more file there would redo the top from synthesis.

A trial with the top's input drivers added back (``boundary.sdc``) wrote
Liberty files identical to these at SS and FF, so our place-and-route tool
does not count the clock port's driving cell into the arcs. The SDC without
drivers stays, since another version of the tool may.

The kit's SRAM model is typical only. The SS and FF views therefore rest on
the typical SRAM, with the 0.90 and 1.10 derates of the top's clock
constraints on its delays, and any arc through the SRAM at those corners is
an estimate.

The corners come out apart, as they should with one corner a session (ps, at
the smallest slew and load of each table):

.. list-table::
   :header-rows: 1

   * - Arc of the top's view
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion delay
     - 492.0
     - 378.1
     - 313.4
   * - ``clk_pm`` insertion delay
     - 43.6
     - 33.5
     - 27.6
   * - ``clk_core`` to ``res_valid``, late
     - 698.6
     - 509.6
     - 403.4
   * - ``key_valid`` setup / hold at ``clk_core``
     - -168.7 / 299.4
     - -151.0 / 240.3
     - -138.7 / 205.3

Each session warns that the model cannot tell which tile pins switch
together, that tied pins (``tile_id``) may hide such gates, and that the
model leaves out path exceptions with ``-through`` or ``-to``. Those
exceptions are the crossing bounds between ``clk_core`` and ``clk_pm``,
which lie inside the top, so the model can only be tighter for them.

The run
-------

We ran ``make handoff THREADS=4`` on the routed tile of 2026-12-25 20:19
(hand-off views of 20:20) and the routed top of 2026-12-26 05:11. The top's
layout was being rebuilt in the same tree, so the first runs held its
checkpoint and final files and started no stage of it::

    T=build/eumelanin_pfe
    make handoff THREADS=4 -o $T/5_4_fill.odb -o $T/final/eumelanin_pfe.def \
      -o $T/final/eumelanin_pfe.gds -o $T/final/eumelanin_pfe_func.sdc \
      -o $T/final/eumelanin_pfe_func_swoff.sdc -o $T/final/eumelanin_pfe_shift.sdc

The first run took 16 s, each Liberty session 2 to 3 s. It also rewrote the
tile's two final SDC files through their own rule, since the checkout had
given the tile's constraints newer dates. Their sizes did not change. Once
every stamp of the top's stages was seen to match its inputs, plain ``make
handoff THREADS=4`` found everything up to date. After an edit of
``views.sdc`` it wrote the three Liberty views again and checked the top's
views, and did nothing else.

Views check
-----------

``scripts/check_views.py`` holds each LEF abstract and each Liberty view to
the level's netlist. It passes when:

* the LEF macro and the Liberty cell carry the module's name,
* every port bit of the netlist is a pin of the view, with the same
  direction, and the view has no other signal pin,
* the LEF's supply pins and the Liberty's ``pg_pin`` groups are exactly the
  supplies, power and ground alike (the UPF's supply ports for the top,
  ``VDD`` and ``VSS`` for the tile),
* the Liberty's clock pins are exactly the ports that the level's SDC files
  clock, and each is a netlist input.

``make handoff`` runs it on both levels and stops when it fails::

    views of pfe_tile: 16 checks, 0 failed
    views of eumelanin_pfe: 16 checks, 0 failed

It was seen to fail on these bad inputs, each made from the hand-off files
and checked by the same command that make runs, with exit code 1 every time::

    H=build/handoff
    mkdir -p $H/bad
    sed -e 's/^  PIN res_valid$/  PIN res_vld/' -e 's/^  END res_valid$/  END res_vld/' \
      $H/eumelanin_pfe/eumelanin_pfe.lef > $H/bad/eumelanin_pfe.lef
    python3 scripts/check_views.py --top eumelanin_pfe --netlist $H/eumelanin_pfe/eumelanin_pfe.v \
      --lef $H/bad/eumelanin_pfe.lef --upf $H/eumelanin_pfe/eumelanin_pfe.upf
    FAIL build/handoff/bad/eumelanin_pfe.lef signal pins: 1 ports missing (res_valid);
      1 pins not in the netlist (res_vld)

    sed '/pin("kin_data\[5\]")/,/direction/ s/direction : input;/direction : output;/' \
      $H/pfe_tile/pfe_tile_SS.lib > $H/bad/pfe_tile_SS.lib
    python3 scripts/check_views.py --top pfe_tile --netlist $H/pfe_tile/pfe_tile.v \
      --lib $H/bad/pfe_tile_SS.lib --sdc $H/pfe_tile/pfe_tile_func.sdc --power VDD --ground VSS
    FAIL build/handoff/bad/pfe_tile_SS.lib pins: 1 directions differ (kin_data[5] output for input)

    sed '/pin("clk_pm")/,/clock : true/ {/clock : true/d}' \
      $H/eumelanin_pfe/eumelanin_pfe_FF.lib > $H/bad/eumelanin_pfe_FF.lib
    sed '/^  PIN VDD_SW$/,/USE/ s/USE POWER/USE GROUND/' \
      $H/eumelanin_pfe/eumelanin_pfe.lef > $H/bad/eumelanin_pfe_supply.lef
    python3 scripts/check_views.py --top eumelanin_pfe --netlist $H/eumelanin_pfe/eumelanin_pfe.v \
      --lef $H/bad/eumelanin_pfe_supply.lef --lib $H/bad/eumelanin_pfe_FF.lib \
      --sdc $H/eumelanin_pfe/eumelanin_pfe_func.sdc --upf $H/eumelanin_pfe/eumelanin_pfe.upf
    FAIL build/handoff/bad/eumelanin_pfe_supply.lef supply pins: wrong kind (VDD_SW ground for power)
    FAIL build/handoff/bad/eumelanin_pfe_FF.lib clock pins: clock ports not marked as clocks (clk_pm)

    head -c 200000 $H/pfe_tile/pfe_tile_TT.lib > $H/bad/pfe_tile_TT_cut.lib
    python3 scripts/check_views.py --top pfe_tile --netlist $H/pfe_tile/pfe_tile.v \
      --lib $H/bad/pfe_tile_TT_cut.lib --lib $H/bad/none.lib \
      --sdc $H/pfe_tile/pfe_tile_func.sdc --power VDD --ground VSS
    FAIL build/handoff/bad/pfe_tile_TT_cut.lib: unexpected 'v' at line 5612
    FAIL build/handoff/bad/none.lib: [Errno 2] No such file or directory: 'build/handoff/bad/none.lib'

With the renamed LEF copied over ``build/handoff/eumelanin_pfe/eumelanin_pfe.lef``,
``make handoff`` printed the same ``FAIL`` line and stopped with exit code 2.
Once the copy was removed, make wrote the abstract again and passed.

Per-mode tables
---------------

``scripts/mode_report.py`` reads a sign-off run folder and writes
``runs/mode_reports.rst``, with the modes taken from the ``[[mode]]`` entries
of the level's sign-off configuration. It stops on a missing report and on
one it cannot read. It was seen to fail on copies of the tile's timing
reports, each with exit code 1::

    B=build/handoff/bad
    mkdir -p $B/run_missing $B/run_cut
    cp -r build/signoff/pfe_tile/timing $B/run_missing/
    cp -r build/signoff/pfe_tile/timing $B/run_cut/
    rm $B/run_missing/timing/func/FF/hold.rpt
    python3 scripts/mode_report.py --run signoff/pfe_tile.toml $B/run_missing
    mode_report: build/handoff/bad/run_missing/timing/func/FF/hold.rpt: missing

    sed -i 's/(MET)/(met)/' $B/run_cut/timing/func/SS/max_slew.rpt
    python3 scripts/mode_report.py --run signoff/pfe_tile.toml $B/run_cut
    mode_report: build/handoff/bad/run_cut/timing/func/SS/max_slew.rpt: unreadable line
      '_18374_/C2    0.320000    0.178476    0.141524 (met)'

    cp build/signoff/pfe_tile/timing/func/SS/max_slew.rpt $B/run_cut/timing/func/SS/
    head -n 40 build/signoff/pfe_tile/timing/shift/SS/setup.rpt > $B/run_cut/timing/shift/SS/setup.rpt
    python3 scripts/mode_report.py --run signoff/pfe_tile.toml $B/run_cut
    mode_report: build/handoff/bad/run_cut/timing/shift/SS/setup.rpt:1: last path has no slack

    : > $B/run_cut/timing/shift/SS/setup.rpt
    python3 scripts/mode_report.py --run signoff/pfe_tile.toml $B/run_cut
    mode_report: build/handoff/bad/run_cut/timing/shift/SS/setup.rpt: no paths, and no 'No paths found.'

The worst slack that it takes from each setup and hold report equals the
smallest slack line of that report in every mode and corner of both levels.
Neither kit Liberty nor SDC sets a fanout limit, and the timer then writes
an empty ``max_fanout.rpt``. The tables show such a report as "no limit".

Not checked
-----------

* The check compares names, directions, clocks and supplies. It does not
  compare pin shapes, layers or positions of the LEF with the GDS or the
  DEF, nor any number in the Liberty views.
* The top's views have not been tried at a level above, nor compared with
  flat timing of the top.
* The top's LEF obstructions reach 23 nm below and above its outline
  (``RECT 0 -0.023 423.36 211.703`` on every layer). The M5 stripes of the
  top's grid end that far outside the die at the lower and upper edges (for
  example ``( 421692 -23 ) ( 421692 99923 )`` in the final DEF), and the
  abstract takes their box for every layer. A level above must keep 23 nm
  clear there, or the grid must end at the die edge.
* The views are only as current as the routed top that they were written
  from. A rebuilt top makes new views at the next ``make handoff``.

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
tile's views. A case analysis on those pins at the level above does not
reach the arcs inside the Liberty cell, so ``scan_out[35:32]``, which are
held at 0 in ``func``, keep only their shift arcs there and need a false
path in the chip's ``func`` constraints (*Chip-level read of the top's
views*). The file is kept in a folder below ``constraints/eumelanin_pfe/``,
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

Outline check
-------------

A shape of a hand-off view that lies past the block's outline can touch or
crowd a neighbour at the level above, where none of our checks would see it.
``scripts/check_views.py`` therefore also holds three views of each level to
the outline:

.. list-table::
   :header-rows: 1

   * - View
     - Shapes
     - Outline
   * - LEF abstract
     - every ``RECT``, ``POLYGON``, ``PATH`` and ``VIA`` of the pins' ports
       and of ``OBS``
     - ``SIZE``, from the origin
   * - Final DEF
     - the wires of ``SPECIALNETS`` with their width and end extension, and
       the vias placed on them, from the DEF's ``VIAS`` or else from the
       kit's technology LEF
     - ``DIEAREA``
   * - GDS
     - the top cell, every layer, through the hierarchy
     - ``DIEAREA``, or ``SIZE`` where no DEF is given

A shape that ends on the outline is within it. The DEF also fails when its
die area and the LEF's ``SIZE`` differ. A failure names each layer with its
count of shapes outside and how far the worst one reaches, in nm, and a file
that cannot be read fails as well. A flat walk over the top's GDS had passed
68 million shapes after three minutes without finishing, so the check takes
each layer's extent from the cell tree and walks only the rim of a layer that
sticks out. The whole script then takes 2 s on the tile and 4 s on the top.
The GDS part needs the klayout module, and make runs the script with
``$PYTHON_EXE`` for that reason.

We ran the check on copies of the release 1.0 views of both levels (the
layout of commit c520453), kept in ``release10/`` one folder a level as in
``build/handoff/``, each with its level's final DEF. The commands are those of
``make handoff`` with the new options::

    R=release10
    K=$FLOW_HOME/platforms/asap7
    OUTLINE="--tech-lef $K/lef/asap7_tech_1x_201209.lef --lyt $K/KLayout/asap7.lyt"
    $PYTHON_EXE scripts/check_views.py --top pfe_tile --netlist $R/pfe_tile/pfe_tile.v \
      --lef $R/pfe_tile/pfe_tile.lef --lib $R/pfe_tile/pfe_tile_SS.lib --lib $R/pfe_tile/pfe_tile_TT.lib \
      --lib $R/pfe_tile/pfe_tile_FF.lib --sdc $R/pfe_tile/pfe_tile_func.sdc --sdc $R/pfe_tile/pfe_tile_shift.sdc \
      --power VDD --ground VSS --def $R/pfe_tile/6_final.def --gds $R/pfe_tile/pfe_tile.gds $OUTLINE
    $PYTHON_EXE scripts/check_views.py --top eumelanin_pfe --netlist $R/eumelanin_pfe/eumelanin_pfe.v \
      --lef $R/eumelanin_pfe/eumelanin_pfe.lef --lib $R/eumelanin_pfe/eumelanin_pfe_SS.lib \
      --lib $R/eumelanin_pfe/eumelanin_pfe_TT.lib --lib $R/eumelanin_pfe/eumelanin_pfe_FF.lib \
      --sdc $R/eumelanin_pfe/eumelanin_pfe_func.sdc --sdc $R/eumelanin_pfe/eumelanin_pfe_func_swoff.sdc \
      --sdc $R/eumelanin_pfe/eumelanin_pfe_shift.sdc --upf $R/eumelanin_pfe/eumelanin_pfe.upf \
      --def $R/eumelanin_pfe/eumelanin_pfe.def --gds $R/eumelanin_pfe/eumelanin_pfe.gds $OUTLINE

.. list-table::
   :header-rows: 1

   * - View
     - ``pfe_tile``, release 1.0
     - ``eumelanin_pfe``, release 1.0
   * - LEF abstract
     - pass, 1122 shapes
     - FAIL, 40 of 4169 shapes, up to 23 nm out
   * - Final DEF
     - pass, 72819 shapes
     - FAIL, 2388 of 327809 shapes, up to 23 nm out
   * - GDS
     - pass, 35 layers
     - FAIL, 17 of 49 layers, up to 23 nm out
   * - Script
     - 19 checks, 0 failed, exit code 0
     - 19 checks, 3 failed, exit code 1

The tile passes because its rows and grid start 1.08 um inside the die. The
top fails on all three views::

    FAIL release10/eumelanin_pfe/eumelanin_pfe.lef outline: 40 of 4169 shapes outside 423.36 x 211.68 um:
      OBS LVTN: 1 shape up to 23 nm out; OBS LVTP: 1 shape up to 23 nm out; OBS RVTN: 1 shape up to 23 nm out;
      OBS RVTP: 1 shape up to 23 nm out; OBS M1: 1 shape up to 23 nm out; OBS M2: 1 shape up to 23 nm out;
      OBS M3: 1 shape up to 23 nm out; OBS M4: 1 shape up to 23 nm out; OBS M5: 1 shape up to 23 nm out;
      OBS M6: 1 shape up to 23 nm out; OBS M7: 1 shape up to 23 nm out; OBS M8: 1 shape up to 23 nm out;
      OBS M9: 1 shape up to 23 nm out; pin M9: 19 shapes up to 9 nm out (VDD, VDD_SW, VSS);
      pin M2: 4 shapes up to 9 nm out (VSS); pin M1: 4 shapes up to 9 nm out (VSS)
    FAIL release10/eumelanin_pfe/eumelanin_pfe.def outline: 2388 of 327809 special shapes outside 423.36 x 211.68 um:
      wire M5: 147 shapes up to 23 nm out (VSS); via M5: 158 shapes up to 23 nm out (VSS);
      wire M3: 158 shapes up to 17 nm out (VSS); via M3: 316 shapes up to 17 nm out (VSS);
      via M4: 316 shapes up to 12 nm out (VSS); via V4: 316 shapes up to 12 nm out (VSS);
      via V3: 316 shapes up to 12 nm out (VSS); wire M9: 19 shapes up to 9 nm out (VDD, VDD_SW, VSS);
      wire M2: 2 shapes up to 9 nm out (VSS); wire M1: 2 shapes up to 9 nm out (VSS);
      via M2: 160 shapes up to 9 nm out (VSS); via V2: 474 shapes up to 9 nm out (VSS);
      via M1: 2 shapes up to 9 nm out (VSS); via V1: 2 shapes up to 9 nm out (VSS)
    FAIL release10/eumelanin_pfe/eumelanin_pfe.gds outline: 17 of 49 layers outside 423.36 x 211.68 um:
      M5 50/0: 305 shapes up to 23 nm out; 10/0: 848 shapes up to 22 nm out; M3 30/0: 474 shapes up to 17 nm out;
      M4 40/0: 316 shapes up to 12 nm out; V4 45/0: 316 shapes up to 12 nm out; V3 35/0: 316 shapes up to 12 nm out;
      M1.PIN 19/251: 4 shapes up to 9 nm out; M1 19/0: 852 shapes up to 9 nm out; V0 18/0: 14832 shapes up to 9 nm out;
      M2 20/0: 162 shapes up to 9 nm out; V1 21/0: 23520 shapes up to 9 nm out; M2.PIN 20/251: 4 shapes up to 9 nm out;
      V2 25/0: 474 shapes up to 9 nm out; M9 90/0: 19 shapes up to 9 nm out; M9.PIN 90/251: 19 shapes up to 9 nm out;
      16/0: 848 shapes up to 8 nm out; GATE 7/0: 15680 shapes up to 5 nm out

Each of the 79 ``VSS`` stripes on M5 ends 23 nm past the lower and the upper
edge, on a stack of ``VIA23_1_3_36_36``, ``VIA34_1_2_58_52`` and
``VIA45_1_2_58_58`` with a short M3 fill strip, all centred on the edge rail.
The edge rails on M1 and M2, their ``via1_2`` arrays and the M9 straps, which
are also the top's supply pins, reach 9 nm out. The abstract takes the grid's
box for its obstructions on every layer, hence 23 nm there.

The GDS also shows shapes of the kit's cells outside. The top's rows run from
the lower to the upper edge of the die, and the cells of the two edge rows
(mostly decap cells, with tap, filler and a few logic cells) draw layers
10/0 and 16/0, ``GATE``, ``V0`` and ``M1`` up to 22 nm past their own
boundary. These shapes would stay outside with the grid alone moved inside the
die, so the rows had to keep clear of the lower and upper edges too.

The top's rows now start a row pair (0.54 um) inside both edges (commit
``c05c2a0``). On the rebuilt top, ``make handoff`` passed the outline rule at
both levels::

    pass build/handoff/eumelanin_pfe/eumelanin_pfe.lef outline: 4149 shapes within 423.36 x 211.68 um
    pass build/eumelanin_pfe/final/eumelanin_pfe.def outline: 322595 special shapes within 423.36 x 211.68 um
    pass build/handoff/eumelanin_pfe/eumelanin_pfe.gds outline: 50 layers within 423.36 x 211.68 um
    views of pfe_tile: 19 checks, 0 failed
    views of eumelanin_pfe: 19 checks, 0 failed

The check was seen to fail on bad tile inputs, each made from the release
1.0 copies, with exit code 1 both times. The first run holds a pin of the
LEF moved 0.05 um past the left edge, a ``VDD`` stripe of the DEF lengthened
by 1.12 um, and an M4 box added to the GDS 0.05 um past the left edge::

    B=bad
    sed '/^  PIN kin_data\[0\]$/,/^  END kin_data\[0\]$/ s/RECT  0 3.168 0.084 3.192/RECT  -0.05 3.168 0.034 3.192/' \
      $R/pfe_tile/pfe_tile.lef > $B/pfe_tile.lef
    sed 's/( 1080 82977 ) ( 84780 82977 )/( 1080 82977 ) ( 85900 82977 )/' $R/pfe_tile/6_final.def > $B/6_final.def
    $PYTHON_EXE -c "
    import klayout.db as db
    layout = db.Layout()
    layout.read('$R/pfe_tile/pfe_tile.gds')
    layout.cell('pfe_tile').shapes(layout.layer(40, 0)).insert(db.DBox(-0.05, 40, 0.2, 40.024))
    layout.write('$B/pfe_tile.gds')"
    $PYTHON_EXE scripts/check_views.py --top pfe_tile --netlist $R/pfe_tile/pfe_tile.v --power VDD --ground VSS \
      --lef $B/pfe_tile.lef --def $B/6_final.def --gds $B/pfe_tile.gds $OUTLINE
    FAIL bad/pfe_tile.lef outline: 1 of 1122 shapes outside 85.86 x 85.86 um: pin M4: 1 shape up to 50 nm out (kin_data[0])
    FAIL bad/6_final.def outline: 1 of 72819 special shapes outside 85.86 x 85.86 um: wire M6: 1 shape up to 40 nm out (VDD)
    FAIL bad/pfe_tile.gds outline: 1 of 35 layers outside 85.86 x 85.86 um: M4 40/0: 1 shape up to 50 nm out

    head -n 60000 $R/pfe_tile/6_final.def > $B/6_final_cut.def
    $PYTHON_EXE scripts/check_views.py --top pfe_tile --netlist $R/pfe_tile/pfe_tile.v --power VDD --ground VSS \
      --def $B/6_final_cut.def --gds $B/none.gds $OUTLINE
    FAIL bad/6_final_cut.def outline: no END SPECIALNETS
    FAIL bad/none.gds outline: [Errno 2] No such file or directory: 'bad/none.gds'

``make handoff`` has not yet been run with the outline check. It will run on
the rebuilt top.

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
* The outline check reads only the special wires of the DEF. Signal wires,
  pins and cells are held to the outline through the GDS alone.
* A via's cut ``PATTERN`` is not read, and the whole cut array is taken, which
  can only report more. A DEF wire ``STYLE`` and a die area that is no
  rectangle are not read and fail the check.
* The views are only as current as the routed top that they were written
  from. A rebuilt top makes new views at the next ``make handoff``.

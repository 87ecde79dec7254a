Hold cells of the routed top
============================

The top's hold repair runs after the clock tree and again on the routed
database, and names every cell that it inserts ``hold*``. On the routed top
of 05:11 (the one that the top's whole sign-off run of 05:17 passed, written
again unchanged at 05:55) it left
2,411 such cells among the top's 12,666 cells, fill, decap and tap cells not
counted. All but 12 are hold buffers (1,066 ``HB1xp67``, 151 ``HB2xp67``,
258 ``HB3xp67`` and 924 ``HB4xp67``), and the rest are ``BUFx2`` and
``BUFx3``. Another 27 ``HB`` cells carry other names.

Since the repair pads the minimum input delay of the ``clk_core`` inputs by
20 ps (``input_hold_pad``, see *Top ground at the SRAM and input hold*,
section The input budgets), we want to know how many of these cells sit on
the padded inputs, and whether the pad is still needed in full.

How the cells are grouped
-------------------------

``scripts/hold_cells.py`` reads the routed netlist
(``final/eumelanin_pfe_logic.v``), with the pin directions of the kit's
cell models and of the tile's and the SRAM's LEF views. From the input of
each hold cell it walks back through buffers and hold cells (``BUF*`` and
``HB*``) to the first other driver, the start point. From its output it
walks forward through buffers and hold cells to every other load, the end
points. Inverters and logic stop both walks. The first rule that fits
decides the group:

.. list-table::
   :header-rows: 1

   * - Group
     - Rule
   * - key inputs
     - the start is ``key_valid``, ``key_cfg``, ``key_tag`` or ``key_data``
   * - scan and test inputs
     - the start is ``scan_in``, ``scan_en`` or ``test_mode``
   * - memory test
     - the start is ``bist_run``, or the start or an end is in ``u_bist``
   * - tile to tile
     - the start is a tile output and every end a tile input
   * - other
     - the rest, split by start and end below

``make hold-cells`` runs it, together with the input hold report below,
and writes one line for each cell to ``build/checks/hold/hold_cells.tsv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Start to end
     - Sizes
   * - key inputs
     - 1,173
     - port to register
     - 920 ``HB4``, 173 ``HB3``, 77 ``HB2``, 3 ``HB1``
   * - scan and test inputs
     - 13
     - port to register (``SI``)
     - 2 ``HB4``, 3 ``HB3``, 4 ``HB2``, 1 ``HB1``, 3 ``BUFx3``
   * - memory test
     - 5
     - register to register or logic
     - 5 ``HB1``
   * - tile to tile
     - 0
     -
     -
   * - other: scan shift between registers
     - 487
     - register to ``SI``
     - mostly ``HB1`` (431)
   * - other: into registers from top logic
     - 481
     - logic to register
     - mostly ``HB1`` (385)
   * - other: inside the top logic
     - 116
     - logic or register to logic, 5 to the SRAM
     - mostly ``HB1`` (107)
   * - other: from a tile
     - 77
     - ``match`` of tiles 0 to 3 to the alignment registers
     - mostly ``HB1`` (75)
   * - other: to an output
     - 59
     - logic to ``res_action`` (52) and ``res_tag`` (7)
     - ``HB1``

Every one of the 546 key inputs has hold cells, two on 463 of them, three
on 82 and one on ``key_valid``. These 1,173 cells are 49% of the hold
cells, and they hold 920 of the 924 ``HB4xp67``, the largest size. Of the 13
on scan inputs, 12 are on ``scan_in[32]`` to ``scan_in[34]`` into the
sideband's first flops, and one is on ``scan_in[35]`` (the ``clk_pm`` chain,
which is not padded). No hold cell sits on ``scan_en``, ``test_mode`` or
``bist_run``, or between two tiles.

Is the whole pad still needed?
------------------------------

``make check-timing`` on the same copies (top of 05:11, tile of 20:20)
passes in every mode::

    pass func SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass func FF: setup WNS 203.3 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    pass func_swoff SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass func_swoff FF: setup WNS 203.3 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    pass shift SS: setup WNS 2119.7 ps TNS 0.0 ps, hold WNS 44.3 ps TNS 0.0 ps
    pass shift FF: setup WNS 2300.2 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps

The worst FF hold path (6.8 ps) is inside ``u_tile3``, a scan hop from
``s2_hits[21]`` to a comparator flop, not an input. ``scripts/input_hold.tcl``
reads the same files and constraints and reports the worst hold path from
each group of padded inputs, and how many endpoints of the group have less
than 20 ps:

.. list-table::
   :header-rows: 1

   * - Inputs
     - ``func`` at FF
     - ``shift`` at FF
   * - key inputs
     - 16.2 ps, ``key_tag[31]`` to ``u_ingress.in_tag[31]``, 22 endpoints
       under 20 ps
     - 31.1 ps, ``key_valid`` to ``u_ingress.in_valid``
   * - ``scan_in[0]`` to ``scan_in[34]``
     - 22.8 ps, ``scan_in[32]`` to the sideband, none under 20 ps
     - no constrained path (see below)
   * - ``scan_en``, ``test_mode``
     - constant under case analysis, not timed
     - constant, not timed
   * - ``bist_run``
     - 21.8 ps, to ``u_bist.state[1]``
     - 26.1 ps

The binding group is the key inputs, with 16.2 ps in ``func`` at FF. One
``input_hold_pad`` serves all the padded inputs, so that is the figure that
decides. Before the pad, the same check failed on a key input by 3.2 ps
(top of 20:54, *Flat timing check*, Final layouts). The repair aims at
10 ps over the padded budget after the tree and at global route
(``hold_margin``), and 5 ps in the routed ECO. The flat slack of the
tightest key input therefore follows the pad roughly as pad minus 4 ps
(20 - 3.8 = 16.2 here, 0 - 3.2 before). On this tree that means:

* about 4 ps of pad is what flat timing needs to reach zero slack, so some
  16 ps of the 20 ps could go with no flat margin left;
* about 14 ps keeps a 10 ps margin in flat timing too, the repair's own
  after the tree, which spares about 6 ps.

This is an estimate from two layouts, not a run with a smaller pad, and the
offset between the flat mean arrival and the top's own moves with every
tree. We have not changed the flow.

Not checked
-----------

In the ``shift`` mode the flat session finds no constrained path from
``scan_in[0]`` to ``scan_in[34]``, neither setup nor hold, at the top's
sideband flops or inside the tiles, while scan hops between flops and
``scan_in[35]`` are timed. ``scan_in[32]`` to its first flop's ``SI`` is
reported as unconstrained::

    Startpoint: scan_in[32] (input port clocked by clk_core)
    Endpoint: u_sideband.g_stage[2].stage_q[12]$_DFF_P_ (rising edge-triggered flip-flop)
    Path Group: unconstrained

The top's sign-off times the same path in ``shift`` at FF with 35.9 ps of
hold slack (``timing/shift/FF/sta.tsv``), so the gap is in the flat
session, which the ``shift`` rows of *Flat timing check* share. We did not
find its cause. The scan inputs' flat hold in ``shift`` is therefore
unknown here.

The grouping follows buffers only. A hold cell behind a clamp or other
logic is grouped by that logic, not by the port or tile pin in front of it.

Top hold cells at their cause
=============================

Release 1.1 signed the top off with 2,807 hold cells among its 12,979 routed
cells, 1,558 of them on the 546 key inputs (2.85 a bit), 385 more than
release 1.0 had there. This record breaks the hold requirement into its
terms, traces those 385 cells, and gives the changes that the terms
justified, each judged at the tree and at global route before the layout
was routed, with the before-and-after figures of the rebuilt top. The RTL,
the port budgets, the uncertainties, the derates and the tile are
unchanged, and no file of the testbench was edited (the lock check, which
now covers it, passed in the top's whole run below).

Hold cells are counted as *Hold cells of the routed top* counts them:
``scripts/hold_cells.py`` on the routed netlist, cells named ``hold*`` that
the repair inserted. Input buffers that the repair resized to an ``HB``
cell are not counted, as before (275 in release 1.1, 192 now); every port
had its buffer already.

The hold budget of a key bit
----------------------------

``make hold-terms`` (``scripts/hold_terms.tcl``) times the top after the
clock tree and before hold repair (``4_1_cts.odb``, placement parasitics)
with the sign-off constraints, so without the flow's input pad, and breaks
the worst and the median end of each group of the hold-cell list into its
terms. A term table that does not add up to the reported slack stops the
script; it did so on a sign error in its first version (the terms of the
path into ``u_sideband.g_stage[7].stage_q[52]`` summed to -660.32 ps
against a slack of -45.24 ps).

Release 1.1 top (flow of commit ``6587d1a``), hold-cell list of release 1.1,
key inputs (ps):

.. list-table::
   :header-rows: 1

   * - End
     - Corner
     - Reference register, early arrival
     - Port to ``D``
     - Key register, late arrival
     - Common-path credit
     - Uncertainty
     - Hold time
     - Slack
   * - worst, ``key_data[284]`` to ``g_slice[4].slice_q[28]``
     - FF
     - 290.6
     - 12.6
     - 329.8
     - 0
     - 8.0
     - 5.5
     - -40.0
   * - same
     - SS
     - 462.2
     - 27.2
     - 533.9
     - 0
     - 8.0
     - 8.2
     - -60.6
   * - median, ``key_data[27]`` to ``g_slice[0].slice_q[27]``
     - FF
     - 290.6
     - 13.9
     - 329.1
     - 0
     - 8.0
     - 3.8
     - -36.4
   * - same
     - SS
     - 462.2
     - 29.8
     - 533.6
     - 0
     - 8.0
     - 6.1
     - -55.7

The reference register is ``u_sideband.g_stage[5].stage_q[11]``, the top
register whose arrival lies nearest the mean. Its early arrival and the key
register's late one both carry their 5% derate, and an input's budget earns
no common-path credit, so the derates act on the whole latency of both
clock paths. At FF the key register's clock comes 6 ps before the
reference's, midway between early and late (307.2 against 313.2 ps), yet
39.2 ps after it early against late. The repair steps add
``input_hold_pad`` (20 ps) and ``hold_margin`` (10 ps) to this, so the
repair needed 70.0 ps on the worst bit at FF and 66.4 ps on the median one.
The key registers were the latest of both levels in the routed release
(*Integration notes*, Clock insertion delay); on this tree they lie on the
top's mean, and what they need comes from the spread of early against late.

The other groups, worst end at FF, same run (ps):

.. list-table::
   :header-rows: 1

   * - Group (ends)
     - Worst end
     - Launch early
     - Path
     - Capture late
     - Credit
     - Hold time
     - Slack
     - Slack range
   * - logic to register (297)
     - ``u_align.column2_edge9[26]`` to ``u_gather.gathered[106]/D``
     - 284.4
     - 43.0
     - 333.6
     - 15.6
     - 3.2
     - -1.8
     - -1.8 to 71.7
   * - scan hops (359)
     - ``u_align.column1_edge8[9]`` to ``u_gather.gathered[27]/SI``
     - 273.2
     - 36.6
     - 333.1
     - 15.6
     - 5.5
     - -21.1
     - -21.1 to 38.1
   * - ``match`` of tiles 0 to 3 to the alignment registers (46)
     - ``u_tile0`` to ``u_align.column0_edge7[15]/D``
     - 167.6 (tile pin)
     - 157.1 (view and wire)
     - 322.5
     - 22.3
     - 5.9
     - 10.6
     - 10.6 to 44.3
   * - outputs (50)
     - ``u_table.res_action[24]`` to ``res_action[24]``
     - 282.5
     - 62.9
     - 335.7
     - 15.6
     - 0
     - 17.3
     - 17.3 to 40.0
   * - scan and test inputs (4)
     - ``scan_in[34]`` to ``u_sideband.g_stage[7].stage_q[52]/SI``
     - 290.6
     - 16.9
     - 336.4
     - 0
     - 8.4
     - -45.2
     - -45.2 to -9.1

The uncertainty is 8.0 ps everywhere. Between registers the credit for
the shared clock path takes back 15.6 to 22.3 ps, so those groups start
near zero: every ``match`` path and every output met the 10 ps margin before
repair, and of the register-to-register ends only the scan hops miss by
more than a few picoseconds, where a flop's ``QN`` drives the next one's
``SI`` directly.

Where the cells came in
-----------------------

The same list, counted on each stage's netlist of both releases:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 after the tree
     - 1.0 routed
     - 1.1 after the tree
     - 1.1 routed
   * - key inputs
     - 1,173
     - 1,173
     - 1,090
     - 1,558
   * - scan and test inputs
     - 9
     - 13
     - 9
     - 9
   * - memory test
     - 1
     - 5
     - 0
     - 3
   * - scan hops
     - 209
     - 487
     - 241
     - 515
   * - ``match`` to the alignment registers
     - 0
     - 77
     - 0
     - 79
   * - outputs
     - 0
     - 59
     - 6
     - 52
   * - logic to register
     - 98
     - 481
     - 141
     - 526
   * - inside the logic
     - 10
     - 116
     - 32
     - 65
   * - total
     - 1,500
     - 2,411
     - 1,519
     - 2,807

The repair on the global routes added 911 cells in release 1.0 and 1,288 in
release 1.1, though it found only 57 and 52 ends under its margin. Taken
step by step on the release 1.1 top (a scratch session from
``4_2_cts_repair.odb`` that runs the stage's commands and times the key
inputs after each, at FF with the pad), the key inputs' worst slack was
14.7 ps on the global routes, 16.9 ps after the slew and setup repairs, and
18.3 ps after the hold repair, with the median going from 25.1 to 38.5 ps:
the repair keeps slack in hand by default at ends that already meet its
margin, and padded them. Its log::

    [INFO RSZ-0046] Found 52 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -25.667 | -70.285 | u_sideband.default_write_q\[8\]$_SDFF_PP0_/SI
    final |     283 |    1285 |            0 |    +0.1% |  11.547 |   0.000 | u_power.u_off_req_sync.first_stage$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1285 hold buffers.

The 385 cells that release 1.1 added on the key inputs are 468 ``HB1``
cells inserted so on the global routes, less 83 fewer after the tree. In
release 1.0 the global routes raised the key inputs' hold by 16 ps (worst
39.7 to 56.1 ps without the pad), so with the pad every bit stood 26 ps or
more over the margin and got nothing; in release 1.1 they lowered it by
3 ps (37.7 to 34.7 ps), and every bit stood 4.7 to 24 ps over it. The
difference is the reference register. Release 1.0's was
``u_align.iso_column3`` on a tap's free branch, whose early arrival at FF
went from 287.8 to 291.0 ps on the global routes, while the key registers'
late arrival fell by 12.9 ps. Release 1.1's, after its clock gates had
moved to their registers (*Top grid inside the outline*), is
``u_sideband.g_stage[5].stage_q[11]`` behind a clock gate, whose early
arrival fell from 290.7 to 277.0 ps and took the key registers' gain with
it.

Hold cells by delay, area and power
-----------------------------------

``scripts/hold_cell_choice.py`` reads the kit's RVT Liberty at FF and
compares the delay cells with the small buffers at an input slew of 10 ps
and a load of 0.72 fF (a scan flop's ``D`` and a few microns of wire):

.. code-block:: text

    cell                      area um2  leak nW  delay ps     energy   ps/um2   ps/nW  ps/energy
    HB1xp67_ASAP7_75t_R         0.0583    0.033     15.07     0.1416    258.3  461.86      106.4
    HB2xp67_ASAP7_75t_R         0.0729    0.029     22.92     0.1533    314.4  802.92      149.4
    HB3xp67_ASAP7_75t_R         0.0875    0.028     31.73     0.1665    362.7 1123.42      190.6
    HB4xp67_ASAP7_75t_R         0.1021    0.028     41.52     0.1786    406.8 1464.58      232.5
    BUFx2_ASAP7_75t_R           0.0729    0.087     14.99     0.3550    205.7  172.39       42.2
    BUFx3_ASAP7_75t_R           0.0875    0.130     14.17     0.5173    162.0  108.62       27.4

``HB4`` gives the most delay for its area, leakage and energy, and every
``HB`` cell beats a buffer of its size by two to five times. The repair
already takes the four ``HB`` sizes and sizes each cell to what its end
lacks, so a bit that lacks 15 ps gets an ``HB1`` rather than an ``HB4`` of
twice its area. The set of cells was not changed. The script fails on a
cell that the library lacks (``NOPE: not in this library``, exit 1).

Trials
------

Each trial ran from the release 1.1 placement (``3_3_place.odb``, the tile
of release 1.1) in a scratch folder of its own, at 3 or 4 threads, with the
flow of the working tree changed only as listed. Each was judged after the
tree and on the global routes, and taken to the final views and
``signoff run --only slack,clocks`` (each with its own ``--out``) where those
looked right. The hold-repair option of the first row is in every later
one. Hold cells are counted on the routed netlist, or on the global-route
netlist where the trial stopped there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Key inputs
     - All
     - Sign-off setup SS / hold FF (ps)
     - Result
   * - A
     - the repair pads only ends under its margin
     - 1,090 (global route)
     - 1,548 (global route)
     - not run
     - kept
   * - B
     - A, and the key registers 35 ps early
     - 905
     - 1,268
     - 38.6 / 5.4
     - kept; hold at FF 5.4 ps, under 8, with the ECO at 5 ps
   * - C
     - B, and the tiles' lead 10 ps
     - 1,090 (global route)
     - 1,421 (global route)
     - not run
     - the pad still at 20 ps; led to D
   * - D
     - C, pad 5 ps, ECO hold margin 10 ps
     - 666
     - 1,011
     - 43.8 / 9.2
     - flat key-input hold 14.0 ps (``make input-hold-func.FF``); taken
   * - E
     - B, pad 10 ps, ECO hold margin 10 ps, setup margins 30 and 28 ps
     - 594
     - 963
     - 51.2 / 9.3
     - the setup margins had no cause at sign-off (B and D had 38 ps and more);
       not taken
   * - F
     - E with the key registers 45 ps early
     - 658
     - 1,054
     - 35.3 / 8.6
     - key registers 40.0 ps from the mean at SS, against the sign-off's 41.7;
       not taken
   * - G
     - B, pad 10 ps, ECO hold margin 10 ps
     - 597
     - 966
     - 44.7 / 8.5
     - flat timing failed: key inputs -1.5 ps at FF (below)
   * - H
     - G with the ECO hold margin 12 ps, from G's routed database
     - 613
     - 1,035
     - 44.7 / 9.4
     - the margin taken

Trial G was built in the working tree itself (its layout equal to the
scratch copy's, cell for cell) and ``make check-timing`` failed there::

    FAIL func FF: setup WNS 209.2 ps TNS 0.0 ps, hold WNS -1.5 ps TNS -15.4 ps

The worst path is ``key_data[469]`` into ``u_ingress.g_slice[7].slice_q[21]``.
Flat timing counts the input budgets from a reference register among the
tiles' registers, since those set the mean over both levels, and that
register's early arrival at FF was 250.4 ps, against 272.1 ps for the top's
own reference in our timing of the same layout (20.1 ps of slack there).
The 13 ps that *Top ground at the SRAM and input hold* gave for this gap
was the difference of the means; the early arrivals lie 21.7 ps apart. With
the tiles' lead cut to 10 ps (trial D) the flat reference's early arrival
came within 1.1 ps of the top's (14.0 ps flat against 15.1 ps at the top on
the key inputs), so the pad could fall to 5 ps. The tiles' scan outputs
into the top's ``scan_out`` ports lost that setup in the flow's own timing
(19.2 ps at SS), but the sign-off, which picks its reference in each corner
on its own, read 43.8 ps.

The layout that was built is trial D with the ECO's hold margin at 12 ps
(the margin of trial H).

What changed
------------

* Every hold repair of the top takes an option that pads only the ends under
  its margin (``hold_repair_options``, in the layout's hooks).
* The tree script finds the registers that capture a key input, from the key
  ports through buffers in the database, and the clock gates whose
  registers are all such registers (the eight slices' and the tag's, 545
  registers) get a target 35 ps (at SS) before the other top registers
  (``clock_key_lead``). They set no target of their own.
* The tiles lead the top's registers by 10 ps instead of 25
  (``clock_tile_lead``).
* ``input_hold_pad`` falls from 20 to 5 ps and ``eco_hold_margin`` rises from
  5 to 12 ps; ``hold_margin`` stays at 10 ps. The plan derives both
  (*Eumelanin-PFE plan*, section Hold of the key inputs).

The set of hold cells, the port budgets, the uncertainties, the derates, the
sign-off's checks and the tile are as they were.

The built layout
----------------

``make gds`` rebuilt the top from its tree on in 1 min 31 s at 8 threads;
the tile was not rebuilt. The layout is trial D's with the ECO's margin of
trial H. Then, on it:

* the top's whole run, ``signoff run signoff/eumelanin_pfe.toml -j 6
  --record``, took 35 min 26 s and ended ``SIGNOFF PASS`` (29 checks, the
  lock with the testbench in it included); its figures are in
  ``runs/signoff.csv``;
* ``make check-timing check-tree hold-cells`` and then ``make -j3 checks``
  passed, every check of the latter in 10 min 23 s.

After the tree and before hold repair (``make hold-terms`` on the built
layout, with its own hold-cell list) the key inputs now lack 23.7 ps at FF
on the worst bit and 20.0 ps on the median one (40.0 and 36.4 before). The
key registers' late arrival came 32.7 ps earlier (297.1 against 329.8 ps on
the worst bit), and the reference register's early arrival 17.4 ps earlier
(273.2 against 290.6 ps), since the whole top now stands nearer the tiles.
The scan hops' worst end lacks 9.4 ps (21.1 before), and the worst end of
logic to register meets the margin's zero with 0.6 ps (-1.8 before). The
scan and test inputs, on registers that do not lead, lack 51.0 ps (45.2
before).

Hold cells by group (``make hold-cells``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Rebuilt
   * - key inputs
     - 1,558
     - 670 (417 ``HB4``, 127 ``HB3``, 13 ``HB2``, 104 ``HB1``, 9 ``BUFx2``)
   * - scan and test inputs
     - 9
     - 7
   * - memory test
     - 3
     - 1
   * - scan hops
     - 515
     - 267
   * - ``match`` to the alignment registers
     - 79
     - 0
   * - outputs
     - 52
     - 0
   * - logic to register
     - 526
     - 107
   * - inside the logic
     - 65
     - 4
   * - total
     - 2,807
     - 1,056

Cells, area and power of the top (its whole sign-off runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt
   * - Routed (placed) cells
     - 12,979
     - 11,214
   * - Standard-cell area
     - 1,536.3 um2
     - 1,407.5 um2
   * - Power at SS on the sustained window, total
     - 86.34 mW
     - 86.15 mW
   * - of it the top's own (total less the tiles and the SRAM, 77.22 mW)
     - 9.12 mW
     - 8.93 mW
   * - of it leakage
     - 0.178 mW
     - 0.180 mW

Margins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.1
     - Rebuilt
     - Run
   * - Top setup at SS, worst mode
     - 25 ps or more
     - +31.0 ps
     - +43.8 ps
     - top's whole run
   * - Top hold at FF, worst mode
     - 8 ps or more
     - +12.2 ps
     - +10.1 ps
     - top's whole run
   * - Flat timing, setup and hold over every mode
     - 10 ps and 5 ps or more
     - +15.3 ps, +6.8 ps
     - +15.3 ps, +6.8 ps
     - ``make check-timing``
   * - Flat hold of the key inputs at FF
     - 10 ps or more
     - 13.1 ps
     - 16.1 ps
     - ``make hold-cells``
   * - Skew over both levels, SS and FF
     - 90 ps or less
     - 59.4 ps, 51.3 ps
     - 66.6 ps, 58.0 ps
     - ``make check-tree``
   * - Insertion delay at SS
     - 560 ps or less
     - 502.0 ps
     - 492.0 ps
     - ``make check-tree``
   * - Key registers from the mean, worst corner
     - 41.7 ps or less (sign-off)
     - 12.3 ps
     - 32.1 ps
     - top's whole run
   * - Drop in the top, ``VDD``, ``VDD_SW``, ``VSS``
     - 2% or less
     - 1.26%, 1.12%, 1.85%
     - 1.21%, 1.12%, 1.80%
     - top's whole run
   * - Drop over both levels at 1.25 times the workload, same rails
     - 3% or less
     - 1.90%, 1.73%, 2.68%
     - 1.84%, 1.73%, 2.61%
     - ``make check-ir-budget``
   * - SLVT share of the top's cells
     - 25% or less
     - 0.3%
     - 0.8% (86 cells)
     - ``make check-slvt``

The worst hold at FF in the sign-off is now a scan hop between alignment
registers (10.1 ps, ``u_align.column1_edge8[16]`` to
``u_align.tile_rst[1]``), then hops inside the input stage at 11.1 ps, ends
that the ECO repairs to its margin. In our own timing of the routed top the key inputs have 81.2 ps of
setup at SS (57.3 ps before) and the input stage's paths into the tiles
134.6 ps (123.7 ps), and the key inputs' hold at FF is 17.1 ps, 1.0 ps over
their flat figure.

Against the job's targets: the key inputs' 670 cells meet the bar of 779
and miss the aim of one a bit (546): 422 bits have one cell, 121 two, two
bits three, and one (``key_valid``) none.
The top's 1,056 meet the bar of 1,870. Routed cells, standard-cell area and
the top's own power are each lower.

Bench items
-----------

No bench item failed, so none is listed in ``tb/pending``, and no file of
``tb/`` changed.

Not done
--------

* The key registers' lead is set at SS and follows at the other corners as
  the tree gives it. At 45 ps (trial F) they came within 1.7 ps of the
  sign-off's bound for registers on port paths, so 35 ps is near what the
  bound allows.
* Two of the flat reference's properties decide the pad: which tile register
  lies nearest the flat mean, and its early arrival. Both move with every
  tree. Flat timing checks the result on each layout; the pad is not
  derived again by itself.
* The flow's own timing reads the tiles' scan outputs into ``scan_out`` at
  19.2 ps of setup at SS, where the sign-off reads 43.8 ps, because each
  picks its reference register on its own (the flow over both corners
  together). The flow's setup repair does not act on these paths.

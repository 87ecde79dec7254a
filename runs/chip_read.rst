Chip-level read of the top's views
==================================

``make chip-read`` does with the top's hand-off views what the chip team
will do first. It places the LEF abstract on a die of its own and routes to
every pin from a chip pin, then times the Liberty view at SS and FF in a
wrapper against the port budgets of *Eumelanin-PFE integration notes*, and
holds each group of ports to the same slack in the top's own sign-off. A
check that fails prints a ``FAIL`` line and the target stops with a non-zero
exit code. ``make chip-read-bad`` runs each check once on a bad input.

We ran both on the views of release 1.0 (commit ``c520453``), because the top
was being rebuilt in the same tree. The views are copies of its hand-off
folder, and the sign-off folder is a copy of the clean-checkout run of that
release (``release10/`` below stands for the folder of those copies, outside
the repository)::

    V="CHIP_READ_VIEWS=release10/eumelanin_pfe CHIP_READ_SIGNOFF=release10/signoff_eumelanin_pfe"
    make chip-read THREADS=4 $V CHIP_READ=release10/read
    make chip-read-bad THREADS=4 $V CHIP_READ=release10/read

The read takes 3 s and the bad inputs 5 s on 4 threads. On release 1.0 the
read fails on two faults, the abstract's obstructions at the lower edge and
the reference of the port budgets in the notes. A third, the derate of the
view's delay arcs, does not fail the read because the read applies it. All
three are described below, and all three were put right for release 1.1,
on whose views the read passes (section `Release 1.1`_).

How the views are read
----------------------

The inputs of the target are in ``tests/cases/chip_read/``: a wrapper
``chip_top`` with a chip port of the same name for each of the top's 727
ports, its constraints, the known differences and the recipes of the bad
inputs.

For the abstract, the kit's technology and cell LEFs and the top's LEF are
read into a new database. The die is 475.20 x 263.52 um with the block at
(25.92, 25.92) um. That origin is three times 8.64 um, the least common
multiple of every track pitch and of the site, so the platform's tracks
cross the block as the block's own did. A signal pin passes when one of its
shapes lies inside the outline with a side on it, on a layer whose preferred
direction crosses that edge (horizontal at the left and right, vertical at
the lower and upper edge), with its centre on a chip track of that layer.
The chip pins are then placed on M4 and M3, and the 727 nets are routed on
M2 to M7, globally and in detail. The supplies are left out, since they are
reached from the bumps on M9.

For timing, each corner runs in a session of its own with the kit's buffers
and the view. Every input has a ``BUFx2_ASAP7_75t_R`` driver, clock ports
included as in the top's sign-off, and every output 4 fF. The clocks are
propagated through those drivers, the uncertainty is 25 ps for setup and
8 ps for hold, and ``test_mode`` and ``scan_en`` are held at 0. The budgets
count from the clock arrivals that ``scripts/chip_read.py`` reads from the
notes (table *Mean clock arrival at the top's own registers*), so an input
of the key gets 464.3 + 330 ps at SS. The view is derated by 5% as the notes
state for the block. This matters, as shown below.

``scripts/chip_read.py compare`` takes the worst setup slack at SS and the
worst hold slack at FF of each group from the view and from the ``slack``
rows of ``timing/func/{SS,FF}/sta.tsv`` in the sign-off folder. A group
passes when the two agree within 5 ps, or when the difference lies within
the bound of a known cause. A port that is timed on one side only, a port of
no group, a negative slack in the view and a missing or unreadable report
fail as well. The results go to ``build/handoff/chip_read/`` unless
``CHIP_READ`` names another folder (``physical.txt``, ``timing_SS.tsv``,
``timing_FF.tsv``, ``compare.tsv`` and a log for each step).

Abstract
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Pins on the edge
     - 727 signal pins pass (644 on M4 at the sides, 82 on M3 at the lower
       edge, ``clk_core`` on M6)
   * - Pins on tracks
     - 727 pass
   * - Global route
     - 727 nets routed, no overflow
   * - Detailed route
     - **fails**, 82 shorts on M3

Every short is at one of the 82 pins on the lower edge::

    violation type: Short
        srcs: net:scan_in[32] inst:u_pfe
        bbox = (32.1840, 25.8970) - (32.2020, 25.9580) on Layer M3

The abstract's obstructions reach 23 nm below the outline on every layer
(``RECT 0 -0.023 423.36 211.703``), because the M5 stripes of the grid end
there. A wire to a pin on the lower edge must cross that band on M3, so the
notes' advice to keep the 23 nm clear cannot be followed there. A copy of
the LEF with the obstructions cut back to the outline routed without a
violation. The global route works on gcells and does not see this.

Timing view
-----------

The first two value columns are the read as committed. The last column is
the same read with the notes' table replaced by the arrivals of the
sign-off's reference register, given in the next section.

.. list-table:: Worst slack of each group, view against sign-off (ps)
   :header-rows: 1

   * - Group
     - Check
     - View
     - Sign-off
     - Difference
     - Difference at the reference arrivals
   * - Key inputs
     - setup SS
     - 143.5
     - 111.2
     - +32.2
     - -3.1
   * - Results
     - setup SS
     - 88.7
     - 121.8
     - -33.1
     - +2.2
   * - ``bist_run``
     - setup SS
     - 79.8
     - 48.0
     - +31.8
     - -3.5
   * - ``bist_done``, ``bist_fail``
     - setup SS
     - 58.5
     - 89.4
     - -30.9
     - +4.4
   * - ``scan_in[34:0]``
     - setup SS
     - 56.2
     - 22.7
     - +33.5
     - -1.8
   * - ``scan_out[31:0]``
     - setup SS
     - -1.6
     - 27.1
     - -28.8
     - +6.5 (known, extraction)
   * - ``scan_in[35]``
     - setup SS
     - 4,868.3
     - 4,862.8
     - +5.5
     - -0.1
   * - ``pm_off_ack``
     - setup SS
     - 4,737.2
     - 4,744.8
     - -7.6
     - -2.0
   * - Asynchronous inputs
     - setup SS
     - 740.8
     - 341.8
     - +399.0 (known)
     - +399.0 (known)
   * - Key inputs
     - hold FF
     - 56.0
     - 32.0
     - +23.9
     - +1.1
   * - Results
     - hold FF
     - 39.4
     - 62.4
     - -22.9
     - -0.1
   * - ``bist_run``
     - hold FF
     - 61.5
     - 40.0
     - +21.4
     - -1.4
   * - ``bist_done``, ``bist_fail``
     - hold FF
     - 98.3
     - 124.0
     - -25.7
     - -2.9
   * - ``scan_in[34:0]``
     - hold FF
     - 62.5
     - 35.9
     - +26.6
     - +3.8
   * - ``scan_out[31:0]``
     - hold FF
     - 73.0
     - 95.3
     - -22.4
     - +0.4
   * - ``scan_in[35]``
     - hold FF
     - 14.9
     - 12.3
     - +2.6
     - -0.1
   * - ``pm_off_ack``
     - hold FF
     - 80.5
     - 82.4
     - -1.9
     - +0.8

``test_mode`` and ``scan_en`` have no path on either side, and the
asynchronous inputs have no hold check. ``scan_out[32]`` to ``scan_out[35]``
have arcs in the view only (worst -182.8 ps at SS), which is a known cause
below. The committed read ends its timing with ``15 failed``, every one of
them a group of the table or the slack of ``scan_out[22]``, and the read at
the reference arrivals ends with ``0 failed``. With the reference arrivals and
the LEF's obstructions cut back to the outline, the whole target passed.

Causes
------

**The notes and the sign-off count the budgets from different arrivals.**
The sign-off counts a maximum delay from the late arrival at its reference
register and a minimum delay from the early arrival, as its ``setup.rpt`` at
SS shows for ``scan_in[8]`` (times in ns)::

    0.0365    0.0042    0.4996 ^ u_sideband.g_stage[3].stage_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.4166    0.9163 v input external delay

The notes give the mean between early and late, 464.3 ps at SS, which is
35.3 ps before the late arrival of 499.6 ps. A chip team that sets the
budgets as port delays from the notes is therefore 35 ps optimistic on the
inputs and 35 ps pessimistic on the outputs at SS, and about 23 ps either
way at FF. It sees ``scan_out[22]`` fail by 1.6 ps, where the sign-off has
+27.1 ps. We propose a table for the notes, section Budgets, that gives the
arrivals the sign-off counts from, with a sentence that maximum delays count
from the late one and minimum delays from the early one:

.. list-table:: Clock arrival at the reference register (ps), proposed
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``clk_pm`` early
     - ``clk_pm`` late
   * - SS
     - 424.8
     - 499.6
     - 57.0
     - 68.1
   * - FF
     - 266.0
     - 310.7
     - 32.5
     - 38.1

The late figures and the early ones of ``clk_pm`` are read from the
sign-off's ``setup.rpt`` and ``hold.rpt``. The sign-off reports show no early
arrival of ``clk_core``, so those two figures come from our own timing of
the release layout with the flow's SPEF. That timing gave the late arrival
4.9 ps below the sign-off at SS, so the early figures should be taken from
the sign-off's own session before they go into the notes. The reference
register is chosen in each sign-off session, so the table must be read
again from the 1.1 sign-off. ``scripts/chip_read.py`` takes this table when
the notes have it, and the mean table otherwise.

**The view's delay arcs carry no derate.** We timed the routed top of
release 1.0 itself in the same frame, from its DEF and SPEF with the tiles'
views and the block's derates, in a one-off session outside the target.
Without a derate at the chip level the view agreed with it within 1.0 ps on
every input, but its outputs on ``clk_core`` came out 30 to 41 ps optimistic
at SS and 17 to 23 ps at FF, for setup and for hold alike (``pm_off_ack`` 14
and 7 ps). With the 5% derate on cells and wires the view agreed within
0.9 ps on every synchronous port. The view's setup and hold
arcs thus carry the block's derate, and its clock-to-output arcs are
nominal. The notes should say that a chip-level run must derate the view's
delay arcs by 5% (``set_timing_derate -cell_delay``), and must not derate its
check arcs again.

**The abstract blocks the lower-edge pins**, as shown above. The grid's M5
stripes should end at the die edge, or the abstract should keep each
layer's obstruction within the outline.

Known causes, with their bounds in ``known_differences.toml``:

* The view is written with ``test_mode`` and ``scan_en`` free, so it
  carries the shift paths of ``scan_out[32]`` to ``scan_out[35]``, which are
  held at zero in ``func``. A case analysis on the view's pins cannot reach
  the arcs inside a Liberty model. The record *Hand-off views of both levels*
  says that the level above can hold both pins by case analysis, which is
  not enough for these four outputs. The notes should ask for a false path
  to them in ``func``.
* The sign-off bounds the asynchronous inputs by a maximum delay that ignores
  clock latency. The view cannot carry that exception and times them as setup
  through the clock tree, which gains up to the insertion delay (bound 0 to
  600 ps).
* The sign-off extracts its own parasitics, and the view is written on the
  flow's SPEF. The launch clock of ``u_align.iso_column3``, which drives the
  clamped scan outputs, arrives 6.8 ps later in the sign-off at SS
  (``clock_free_3`` drives 11.84 fF there and 10.33 fF in the SPEF). Bound
  -8 to +8 ps on ``scan_out[31:0]`` at SS.

Port by port the differences spread further than by group, and they are
not checked. The sign-off lists the worst path of each endpoint, so an input
whose worst path ends where another port's path is worse is hidden. At the
reference arrivals the view gives ``key_valid`` 36 ps less than the
sign-off's worst row from it, because its path to ``u_ingress.in_valid`` ends
behind one from ``bist_run``.

Bad inputs
----------

Each case is made from the same inputs by a recipe in
``tests/cases/chip_read/`` and must fail with its own line. All did, each
with exit code 1:

.. list-table::
   :header-rows: 1

   * - Bad input
     - FAIL line
   * - ``key_valid`` 12 nm off its M4 track
     - ``pins on tracks: 1 of 727 signal pins off track (key_valid (M4 centre
       at y = 158.7120 um on the chip, between tracks))``
   * - ``bist_done`` 0.5 um inside the lower edge
     - ``pins on the edge: 1 of 727 signal pins touch no edge of the outline
       (bist_done)``
   * - ``res_valid`` on M1
     - ``pins on tracks: ... (res_valid (M1 runs along the right edge))``
   * - ``res_valid`` on M8
     - ``global route: stopped with GRT-0029, see the log``
   * - No setup arc at ``key_data[5]`` (SS)
     - ``setup at SS: 1 ports timed in the sign-off have no arc in the view
       (key_data[5])``
   * - No arc at ``bist_run`` (FF)
     - ``hold at FF: BIST input: no path in the view``
   * - No arc at ``res_valid`` (SS)
     - ``timing at SS: 1 unconstrained endpoints (res_valid)``
   * - Sign-off folder without ``FF/sta.tsv``
     - ``.../timing/func/FF/sta.tsv: missing``
   * - A cut ``slack`` row
     - ``.../SS/sta.tsv:6566: unreadable slack row ...``
   * - A port of the view renamed
     - ``setup at SS: ports of no group (key_vld)``
   * - No known causes
     - ``setup at SS: 4 ports have arcs in the view and no path in the
       sign-off (scan_out[32], ...)``
   * - The asynchronous bound lowered to 100 ps
     - ``setup at SS: asynchronous inputs: ... difference +399.0 ps, outside
       the known +0 to +100, more than 5 ps``
   * - Notes without the arrival table
     - ``notes.rst: no table 'Mean clock arrival at the top's own registers'``
   * - No FF Liberty view
     - ``input: .../eumelanin_pfe_FF.lib is missing``
   * - No LEF
     - ``physical: stopped with exit code 1, see .../physical.log``

The detailed route and a negative slack in the view fail on the release
views themselves, as above.

Not checked
-----------

* Only setup at SS and hold at FF are compared. The TT view, mode ``shift``
  and mode ``func_swoff`` are not read.
* The netlist, SPEF, GDS and UPF views are not read. The supply pins are not
  routed.
* The clocks reach the view through a ``BUFx2_ASAP7_75t_R``, so only that
  clock slew at the block's pins is tried.
* The timing of the routed top that showed the missing derate and the
  clipped copy of the LEF were one-off sessions on the release copies and
  are not part of the target.

Release 1.1
-----------

For release 1.1 the top's rows and grid were moved inside the outline
(*Top grid inside the outline*), the notes were given the table *Clock
arrival at the reference register* with the arrivals of the rebuilt top's
sign-off, and they now tell the chip team to derate the views' delay arcs
by 5% and to false-path ``scan_out[35:32]`` in ``func``. The read's own
constraints keep those four outputs timed, as a known difference, so that
their arcs stay in sight.

We ran ``make handoff THREADS=4`` on the rebuilt top of 2026-12-26, with
the sign-off folder of its run of 11:31 (``CHIP_READ_SIGNOFF``), whose
timing equals that of the whole run that followed on the same layout. The
abstract passed every check, the detailed route included (727 nets, no
violation). The timing view passed 22 checks:

.. list-table:: Worst slack of each group, release 1.1 view against sign-off (ps)
   :header-rows: 1

   * - Group
     - Check
     - View
     - Sign-off
     - Difference
   * - Key inputs
     - setup SS
     - 60.6
     - 64.7
     - -4.1
   * - Results
     - setup SS
     - 143.7
     - 148.5
     - -4.9
   * - ``bist_run``
     - setup SS
     - 57.1
     - 57.1
     - 0.0
   * - ``bist_done``, ``bist_fail``
     - setup SS
     - 118.5
     - 122.3
     - -3.8
   * - ``scan_in[34:0]``
     - setup SS
     - 30.8
     - 31.0
     - -0.2
   * - ``scan_out[31:0]``
     - setup SS
     - 88.7
     - 84.5
     - +4.1
   * - ``scan_in[35]``
     - setup SS
     - 4,856.4
     - 4,856.9
     - -0.5
   * - ``pm_off_ack``
     - setup SS
     - 4,742.2
     - 4,745.1
     - -2.8
   * - Asynchronous inputs
     - setup SS
     - 747.6
     - 329.8
     - +417.7 (known)
   * - Key inputs
     - hold FF
     - 31.7
     - 29.5
     - +2.3
   * - Results
     - hold FF
     - 60.1
     - 60.3
     - -0.2
   * - ``bist_run``
     - hold FF
     - 40.8
     - 32.9
     - +7.9 (known, extraction)
   * - ``bist_done``, ``bist_fail``
     - hold FF
     - 110.4
     - 113.3
     - -2.8
   * - ``scan_in[34:0]``
     - hold FF
     - 36.6
     - 32.0
     - +4.6
   * - ``scan_out[31:0]``
     - hold FF
     - 80.3
     - 82.2
     - -1.9
   * - ``scan_in[35]``
     - hold FF
     - 12.0
     - 12.2
     - -0.2
   * - ``pm_off_ack``
     - hold FF
     - 83.1
     - 81.8
     - +1.3

One group differs by more than 5 ps beyond the asynchronous inputs. The
hold of ``bist_run`` at FF runs to ``u_ingress.in_valid`` through five
repair buffers and a hold cell. Timed in one of our sessions with the
sign-off's netlist, Liberty and constraints, that path has 39.6 ps of slack
with the flow's SPEF, from which the view is written, and 32.9 ps with the
sign-off's own parasitics. The difference is the extraction's, so it is
listed in ``known_differences.toml`` with a bound of 8 ps. The clamped scan
outputs, which differed by 6.5 ps for the same reason on release 1.0, now
differ by 4.1 ps. ``make chip-read-bad`` passed again: every bad input
failed with its own line. The clean-checkout runs of release 1.1 repeat
the read (*Clean-checkout sign-off and release 1.1*).

Read of the release 1.2 views
-----------------------------

The top rebuilt for its hold cells (*Top hold cells at their cause*) moved
the reference registers and the key registers' clock, so the integration
notes' arrivals were taken again from the top's whole sign-off run (SS
407.5 and 472.7 ps, FF 256.6 and 296.3 ps for ``clk_core``) and ``make
handoff`` read the new views on the working tree's build. Five groups then
differed by more than 5 ps or their bound:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - View (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - key inputs
     - setup SS
     - 78.2 (``key_valid``)
     - 180.2 (``key_valid``)
     - -102.0
   * - results
     - setup SS
     - 131.4
     - 138.0
     - -6.5
   * - scan outputs on ``clk_core``
     - setup SS
     - 63.0
     - 53.7
     - +9.3 (bound 8)
   * - BIST outputs
     - hold FF
     - 108.7
     - 114.5
     - -5.8
   * - scan inputs on ``clk_core``
     - hold FF
     - 24.0
     - 18.1
     - +5.9

Each path was timed in two of our own sessions with one corner loaded, the
same netlist, Liberty and constraints, once with the flow's SPEF (from which
the view is written) and once with the sign-off's:

* ``key_valid``'s worst path ends at ``u_ingress.in_valid``: 80.8 ps with the
  flow's SPEF, 95.0 ps with the sign-off's. The sign-off's slack rows give
  one path an endpoint, and that endpoint's worst path starts at
  ``bist_run`` (92.3 ps), so the sign-off's row for ``key_valid`` is its
  next endpoint, the tag gate's enable (180.2 ps). Before the rebuild the
  key group's worst was a key data bit behind its hold cells, which both
  sides showed. The bound is -110 to 0 ps, which leaves this group's setup
  at SS compared only loosely.
* ``res_action[60]``: 88.0 and 96.1 ps; ``u_align.iso_column3`` to
  ``scan_out[23]``: 20.5 and 11.8 ps. Extraction; the scan outputs' bound
  widens from 8 to 10 ps.
* ``bist_fail``: 87.2 and 89.4 ps, and ``scan_in[33]``: 21.4 and 18.2 ps.
  Extraction explains 2.2 and 3.2 ps of the 5.8 and 5.9 ps; the rest is not
  traced.
* ``bist_run`` hold, an earlier entry: 30.3 and 26.3 ps now, within its
  bound.

Our sessions do not repeat the sign-off's own slacks (they pick their
reference register from the same helper but got other figures on the
output paths), so they show the extraction's share, not the sign-off's
figure. With the five entries in ``known_differences.toml`` the read passed
(22 checks, none failed), and ``make chip-read-bad`` again saw each of its
bad inputs fail with its own line.

Read of the release 1.3 views
-----------------------------

On the top rebuilt with its spare cells, ``make handoff`` read the new views
against the top's whole sign-off run, and one group failed at both corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - View (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - handshake and scan outputs on ``clk_pm``
     - setup SS
     - 4,742.6 (``pm_off_ack``)
     - 4,749.4 (``pm_off_ack``)
     - -6.8
   * - handshake and scan outputs on ``clk_pm``
     - hold FF
     - 85.6 (``pm_off_ack``)
     - 80.4 (``pm_off_ack``)
     - +5.2

We timed ``pm_off_ack`` in two ``sta`` sessions for each corner, one corner
loaded, on the hand-off netlist with the sign-off's Liberty and
``func.sdc``. The path starts at ``u_power.state[2]``, which is also the
sign-off's reference register for ``clk_pm`` at both corners:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow's SPEF (ps)
     - Sign-off's SPEF (ps)
   * - setup SS
     - 4,746.9
     - 4,749.4
   * - hold FF
     - 81.4
     - 80.4

The sessions with the sign-off's SPEF repeat the sign-off's slacks exactly.
In these sessions the launch register is the reference register, so its
clock arrival cancels and the 2.5 and 1.0 ps are the data path's, which is
longer on the flow's SPEF. The same SPEF brings the clock to
``u_power.state[2]`` 3.2 ps earlier at SS (103.1 against 106.3 ps) and
1.6 ps earlier at FF, so the arrival at the port moves by less than 1 ps.
The view carries that arrival in its clock-to-output arc, and it agrees with
the sign-off within 0.2 ps (332.1 and 331.9 ps at SS, 140.1 and 140.0 ps at
FF). Its required time does not, because the view counts the budget from the
notes:

* The notes' *Clock arrival at the reference register* still gives the
  release 1.2 figures for ``clk_pm``, 86.0 and 99.7 ps at SS and 46.5 and
  53.6 ps at FF. The release 1.3 sign-off counts from 92.0 and 106.3 ps at
  SS and 51.7 and 59.2 ps at FF (its ``NOTE`` lines in the read). The late
  arrival is 6.6 ps apart at SS and the early one 5.2 ps at FF, which is the
  whole difference.
* With those four figures put into a copy of the notes outside the
  repository, the same read gave -0.2 and +0.0 ps for this group and
  passed (22 checks, none failed).

Extraction is therefore not the cause, and no entry was added to
``known_differences.toml``. The notes' table must be taken again from the
release 1.3 sign-off. Its ``clk_core`` late arrivals are stale as well
(472.7 against 477.4 ps at SS, 296.3 against 299.9 ps at FF), although every
group on ``clk_core`` still agrees within 5 ps. The early ``clk_core``
figures come from our own timing, as the notes say, and were not taken again.

On the notes as they then stood, ``make chip-read THREADS=2`` ended with
``chip read of the timing view: 22 checks, 2 failed`` (these two). The
notes' table was then taken again from the release 1.3 sign-off: the late
arrivals from its ``NOTE`` lines, and the early ones (412.2 ps at SS and
260.0 ps at FF for ``clk_core``, 92.0 and 51.7 ps for ``clk_pm``) from one
session of ours a corner with the sign-off's parasitics and derates, which
gave its late figures to 0.1 ps. The read then passed: ``chip read of the
timing view: 22 checks, 0 failed``. ``make
chip-read-bad THREADS=2`` ends with ``chip-read bad inputs: every case failed
as it should``. The other groups read as follows. Key inputs differ by
-6.0 ps and results by -6.6 ps, both within their known bounds, and the
asynchronous inputs by +393.7 ps (known). The rest agree within 4.2 ps, the
largest being ``scan_in[35]`` (+3.8 ps at SS, -4.2 ps at FF), which shifts by
the same stale ``clk_pm`` arrivals and comes to -2.8 and +1.0 ps with the
sign-off's figures.

Flat timing check
=================

The sign-off times the top against the tile's Liberty view, so it never sees
a path inside a tile together with the top's clock tree and wires.
``make check-timing`` times the whole chip flat instead. OpenSTA reads every
cell library of the corner, the tile netlist and the top netlist, links the
top, reads the top's SPEF and the tile's SPEF once for each of ``u_tile0`` to
``u_tile7`` (``read_spef -path``), and reads the mode's SDC from
``constraints/eumelanin_pfe``. Each of the modes ``func``, ``func_swoff`` and
``shift`` runs at SS and at FF in a session of its own
(``scripts/flat_timing.tcl``), two at a time under ``make -j2``. A session
prints setup and hold WNS and TNS and exits 1 on a negative slack, and the
check fails unless all six sessions print a ``pass`` line. A session takes
about a minute on placement estimates and four and a half with propagated
clocks, where reading the SDC finds the mean arrival of every register.

Before routing there is no SPEF. The check then writes one for each level
from placement estimates (``estimate_parasitics -placement`` in OpenROAD, on
the placed DEF), times with ideal clocks, and says so in every log. With SPEF
files the clocks are propagated, and ``clock_tree_built`` is set before the
SDC is read, so the port budgets count from the mean register arrival as in
the sign-off. ASAP7 has one set of RC rules, so the SS and FF SPEF files of a
level are the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placed, estimates, ideal clocks
     - ``func``
     - SS / FF
     - +5.7 / +158.6
     - +15.1 / +0.5
   * - placed, estimates, ideal clocks
     - ``func_swoff``
     - SS / FF
     - +21.6 / +196.9
     - +15.1 / +0.5
   * - placed, estimates, ideal clocks
     - ``shift``
     - SS / FF
     - +2053.2 / +2239.2
     - +15.1 / +0.5
   * - routed, extracted, propagated clocks
     - ``func``
     - SS / FF
     - +11.7 / +187.8
     - +22.3 / +5.5
   * - routed, extracted, propagated clocks
     - ``func_swoff``
     - SS / FF
     - +11.7 / +197.7
     - +22.3 / +5.5
   * - routed, extracted, propagated clocks
     - ``shift``
     - SS / FF
     - +2122.8 / +2286.8
     - +26.1 / +10.3
   * - routed again, extracted, propagated clocks
     - ``func``
     - SS / FF
     - +15.3 / +197.0
     - +21.8 / **-0.8**
   * - routed again, extracted, propagated clocks
     - ``func_swoff``
     - SS / FF
     - +15.3 / +197.0
     - +21.8 / **-0.8**
   * - routed again, extracted, propagated clocks
     - ``shift``
     - SS / FF
     - +2125.8 / +2292.8
     - +28.9 / +7.1

Both layouts were being rebuilt while these runs were made, so they read
copies: the placed top of 18:40, the routed top (``eumelanin_pfe_logic.v``
and its SPEF) of 18:47 with the routed tile (``6_final.v``) of 18:33, and
the routed top of 19:23 with the routed tile of 19:23. TNS is zero except
where a slack is negative.

On the routed layout the worst setup path is inside the tiles, from the
slice register to the compare register of comparator 15 (the same in every
tile)::

    Startpoint: u_tile2/g_cmp[15].u_cmp.s1_field[1]$_DFF_P_
    Endpoint: u_tile2/s2_hits[15]$_DFF_P_
             11.7   slack (MET)

The worst hold path at FF runs from ``key_valid`` to the clock gate of a key
slice in the input register (+5.5 ps), followed by the tiles' filter masks
(+6.4 ps). Placed and with estimates, the worst setup path was
``u_align.iso_column3`` to ``scan_out[28]``, a port path.

The layout of 19:23 fails hold at FF in ``func`` and ``func_swoff`` by
0.8 ps (TNS -1.5 ps), on two key inputs into the input register::

     263.0  263.0   clock network delay (propagated)
       0.0  263.0 v input external delay
      15.4  280.2 v input424/Y (BUFx2_ASAP7_75t_R)
       0.0  347.5 v u_ingress.g_slice[0].slice_q[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     336.2  336.2   clock network delay (propagated)
       4.1  348.3   library hold time
      -0.8   slack (VIOLATED)

The input delay counts from the mean clock arrival over the registers
(263.0 ps at FF), and flat that mean takes in the 53,584 tile registers. The
sign-off of the top times the tile by its Liberty view and averages over the
top's own registers only, so its reference is another one. We did not run it
on this layout. The key register of slice 0 gets its clock 73 ps after the
flat mean, and the input's minimum delay of 0 leaves no room for that. Whether the key register should hang earlier
on the tree or the budget should count from the top's registers is for the
owners of the top's tree and constraints to decide. The check stays failed
on this layout.

Bad input
---------

A scratch copy of ``func.sdc`` with ``core_period`` at 600 ps instead of
833.3, read through ``CHECK_SDC_DIR`` on the placed database, with the check
cut to that mode and corner (``TIMING_MODES=func TIMING_CORNERS=SS``):

.. code-block:: text

    flat timing on placement estimates, no routing yet
    FAIL func SS: setup WNS -201.4 ps TNS -100940.4 ps, hold WNS 15.1 ps TNS 0.0 ps
    flat timing: FAILED, see build/checks/bad/timing_run/timing

Not checked
-----------

Crosstalk and the SRAM's own timing beyond its typical view with the SDC's
10% derate. The placed runs time ideal clocks, so their hold figures say
little.

Final layouts
-------------

``make -j2 -k checks`` on the final layouts (tile of 20:20, top of 20:54).
Every other check passed on them. Flat timing still fails hold at FF, now
by 3.2 ps, on key inputs whose hold padding the top sized against the mean
clock arrival of its own registers, which is later than the mean over both
levels that this check counts from::

    pass func SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 28.6 ps TNS 0.0 ps
    FAIL func FF: setup WNS 203.7 ps TNS 0.0 ps, hold WNS -3.2 ps TNS -12.7 ps
    pass func_swoff SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 28.6 ps TNS 0.0 ps
    FAIL func_swoff FF: setup WNS 203.7 ps TNS 0.0 ps, hold WNS -3.2 ps TNS -12.7 ps
    pass shift SS: setup WNS 2117.4 ps TNS 0.0 ps, hold WNS 44.4 ps TNS 0.0 ps
    pass shift FF: setup WNS 2298.0 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps

The worst path is ``key_tag[3]`` into ``u_ingress.in_tag[3]``, with two
hold buffers already on it. The miss stays listed. Closing it needs the
top's hold repair to count from the same reference, or a few picoseconds
more padding on the key inputs.

Final layouts with the input pad
--------------------------------

``make -k checks`` on the top rebuilt at commit ``818800c`` (flow changes
of *Top ground at the SRAM and input hold*) with the routed tile of 20:20.
The repair steps now pad the minimum delay of the ``clk_core`` inputs by
20 ps, and flat timing passes in every mode::

    pass func SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass func FF: setup WNS 205.8 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    pass func_swoff SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass func_swoff FF: setup WNS 205.8 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    pass shift SS: setup WNS 2122.6 ps TNS 0.0 ps, hold WNS 44.5 ps TNS 0.0 ps
    pass shift FF: setup WNS 2298.0 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps

``make -j2 -k checks`` on the slotted top (commit ``963e425`` flow, top of
04:08) gave the same figures in every mode, as the netlist is the same.

Shift mode times every endpoint
-------------------------------

The shift sessions above passed while timing almost nothing. ``scan_en``
and ``test_mode`` are held at 1 in shift, and the timer passes no clock edge
through an ICG whose SE is held at 1, so every register behind a clock gate
was unclocked: ``check_setup`` found 105,281 unconstrained endpoints in
shift at FF, the result ports included. The func modes had none.

The script now sets a case value of 0 on the SE pins of the 1,737 clock
gates in shift. That clashes with the port's value, and the timer then
drops the constant on the whole ``scan_en`` net, so shift times the scan
paths and, beyond them, the functional paths at the shift clocks. Every
session now fails when any endpoint is left untimed. With the old shift
handling it fails::

    unconstrained endpoints: 105281
    FAIL shift FF: setup WNS 2300.2 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps, 105281 endpoints untimed

On the top of 05:11 and the tile of 20:20 (``make -j6 check-timing``),
every session has no untimed endpoint and passes::

    pass func SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass func FF: setup WNS 203.3 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    pass func_swoff SS: setup WNS 15.3 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass func_swoff FF: setup WNS 203.3 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    pass shift SS: setup WNS 1913.7 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
    pass shift FF: setup WNS 2187.8 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps

The shift hold figures are now those of the functional paths inside the
tiles, which shift times too.

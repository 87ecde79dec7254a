Isolation and reset checks
==========================

Two four-state runs of the top netlist with the tile netlists inside, both in
``tb/iso/iso_tb.sv``, on the kit's cell models without specify blocks. The
SRAM is ``sim/fakeram7_128x64.sv``. Every register starts unknown, since no
ASAP7 flop has a reset of its own.

Isolation
---------

``make check-iso`` resets both domains, lets the sequencer power the tiles
up, runs one March so that the memory test's flops (which no reset clears)
are known, and loads all eight tiles with random filter sets, all 128 action
entries and the default action. 200 lookups then check the results with all
tiles live. Next ``pm_off_req`` rises, and once ``pm_off_ack`` is high every
output of tiles 4 to 7 (``match``, ``scan_out`` and the key outputs of tiles
4 and 6) is forced to X. 400 more lookups follow, each checked against the
reference model with tiles 4 to 7 left out.

From the moment of the X on, every always-on flop is watched at every cycle:
the top's own 1,778 scan flops and the 26,792 of tiles 0 to 3, 28,570 in all.
``scripts/flop_list.py`` lists them from the netlists. A flop that was
already unknown before the X came would be reported as well, and none was.

Reset from an unknown state
---------------------------

``make check-reset`` holds ``rst_core_n`` and ``rst_pm_n`` low for exactly the
minimum of 4 rising edges of their clocks, with every other input known, then
idles for 200 cycles. From the end of the minimum reset on, ``res_valid``,
``res_action``, ``res_tag``, ``bist_done``, ``bist_fail`` and ``pm_off_ack``
must be known at every cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
   * - isolation
     - placed top (copy of 18:40), placed tile
     - pass: 600 results correct, 214 of the 400 isolated lookups differ
       from what all eight tiles would give, no always-on flop unknown
   * - isolation
     - routed top (``eumelanin_pfe_logic.v`` of 18:47), routed tile
     - pass, the same figures
   * - reset
     - placed top, placed tile
     - pass
   * - reset
     - routed top, routed tile
     - pass
   * - isolation
     - routed again (top of 19:23, tile of 19:23)
     - pass: 600 results correct, 89 of the 400 isolated lookups differ
       from all tiles live, no always-on flop unknown
   * - reset
     - routed again
     - pass

The runs also report an unknown ``scan_out``, which they do not count. On
the netlists above, ``scan_out`` was unknown after reset::

    38364: note: scan_out 0000000000000000000011x111x111x111x1 is unknown

*Eumelanin-PFE interface*, section Scan chains, says every ``scan_out`` bit
is zero in functional mode. In those netlists bits 0 to 15 came straight
from the last flop of each chain of tiles 0 to 3 through a buffer, and bits
16 to 31 through the clamps, which pass them while tiles 4 to 7 are live.
The tile's scan stitch has since put an AND with ``scan_en`` at each
``scan_out``. On the routed top of 19:23 with the routed tile of 19:23 both
runs passed again and the note no longer appears.

Bad inputs
----------

A scratch copy of the placed top netlist with the ``B`` pin of
``u_align.g_clamp[4].g_match[0].u_clamp`` tied to ``1'b1``, so that the clamp
passes tile 4's X:

.. code-block:: text

    3499464: always-on flop u_align.column2_edge9[0]$_DFF_P_ is unknown
    3500298: always-on flop u_gather.gathered[64]$_DFF_P_ is unknown
    3501132: always-on flop u_table.hit_q$_DFF_P_ is unknown
    3501966: tag 49e23eb4 action xxxxxxxxxxxxxxxx, expected tag 49e23eb4 action bb449886ab10f5e4
    ERROR: tb/iso/iso_tb.sv:269: isolation: FAIL, 509 errors

A scratch copy of the placed top netlist with the ``D`` pin of
``u_table.res_valid`` on a net that nothing drives:

.. code-block:: text

    38364: unknown output: res_valid x bist_done 0 bist_fail 0 pm_off_ack 1 res_tag 00000000 res_action 0000000000000000
    ERROR: tb/iso/iso_tb.sv:269: reset: FAIL, 205 errors

Not checked
-----------

Lookups during the transition itself (traffic stops before ``pm_off_req``
and resumes after ``pm_off_ack``), power-up from off, and writes to tiles 4
to 7 while they are off are not in these two runs. The power-cycle and
off-write runs cover them (*Power cycle and off-write checks*).
Any timing is unchecked: every run has zero delays. A random start of the
registers other than X was not tried.

Static drop over both levels
============================

The requirement is a static drop of 3% or less on each of ``VDD``,
``VDD_SW`` and ``VSS`` at 1.25 times the peak workload, with the drops of
the levels added. The sign-off measures each level on its own, against 2.0%
at the top and 0.4% in the tile, at the workload's power. ``make
check-ir-budget`` (part of ``make checks``) adds the two levels up and
scales the sum.

How the figures add
-------------------

A tile's supply pins hang below the top's grid, so the worst cell in a tile
sees the top's drop at the tile pins plus the tile's own drop. Tiles 0 to 3
sit on ``VDD`` and tiles 4 to 7 on ``VDD_SW``, and all eight are the same
tile, so the tile's ``VDD`` drop adds to both top rails and its ``VSS`` drop
adds to the top's ``VSS``. A static analysis with ideal sources is linear in
current, and at a fixed supply the current scales with power, so 1.25 times
the power gives 1.25 times the drop::

    VDD:    1.25 * (top VDD    + tile VDD) <= 3%
    VDD_SW: 1.25 * (top VDD_SW + tile VDD) <= 3%
    VSS:    1.25 * (top VSS    + tile VSS) <= 3%

``scripts/ir_budget.py`` reads ``report.json`` of the top's and the tile's
sign-off runs (by default ``build/signoff/eumelanin_pfe`` and
``build/signoff/pfe_tile``, where ``make signoff`` writes them). It takes
each rail's figure from the ``ir`` check's ``drop/NET`` items, which give
five digits (``ir/NET.log`` rounds the same figure to two decimals). It
fails on a missing report, an item that it cannot read, a missing rail, or a
sum over 3%. The two reports must also name the same hash for every layout
file that both read (the tile's GDS), so that the tile's drop belongs to the
tile that the top was judged with.

The workload
------------

The sign-off takes the power of both levels from the testbench's workload
run (``+test=workload`` in ``tb/pfe_tb.sv``), since no window or other run
is configured. With all eight tiles powered throughout, the run loads every
tile with a random filter set (all 40 comparators, 32 term masks and 16 OR
masks of each tile), writes all 128 action entries and the default action,
and then runs 300 rounds of random lookups with action writes between them.
It ends with a sustained window of 2,400 cycles with one random 512-bit key
every cycle (2,450.3 to 4,449.5 ns), in which 115 of the 128 filters and the
default action win. The whole run is 4,479 ns (5,376 ``clk_core`` cycles at
0.833 ns) with 3,753 lookups, and configuration packets arrive on the key
port at up to one per cycle too. The tile's run is the same run seen at
``u_tile0``, and the top counts each tile with that run's 6.637 mW.

Results
-------

Top: the whole sign-off run in ``build/signoff/eumelanin_pfe``, from 05:17
to 05:43 on 2026-12-26, ``SIGNOFF PASS``, on the routed top of 05:11. Tile:
the whole run in ``build/signoff/pfe_tile``, from 20:20 to 21:11 on
2026-12-25, on the routed tile of 20:20. The top was run again on its own,
so the two are not from one ``make signoff``, but both judged the same tile
GDS.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (%)
     - Tile (%)
     - Sum (%)
     - Times 1.25 (%)
     - Limit (%)
   * - ``VDD``
     - 1.168
     - 0.193 (``VDD``)
     - 1.360
     - 1.70
     - 3
   * - ``VDD_SW``
     - 0.849
     - 0.193 (``VDD``)
     - 1.042
     - 1.30
     - 3
   * - ``VSS``
     - 1.726
     - 0.225
     - 1.951
     - 2.44
     - 3

.. code-block:: text

    top run: build/signoff/eumelanin_pfe, 2026-12-26 05:17 to 2026-12-26 05:43
    tile run: build/signoff/pfe_tile, 2026-12-25 20:20 to 2026-12-25 21:11
    same tile layout in both runs: build/pfe_tile/6_final.gds
    rail        top %   tile %    sum %    x1.25
    VDD         1.168    0.193    1.360    1.700
    VDD_SW      0.849    0.193    1.042    1.303
    VSS         1.726    0.225    1.951    2.439
    pass static drop over both levels at 1.25 times the workload's power: worst 2.44% on VSS, within 3%

The top's previous whole run (03:00 to 03:39, since emptied by the run
above) gave 1.257%, 0.849% and 1.818%, which come to 1.81%, 1.30% and
2.55% with the same tile.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the top's folder while a sign-off run had emptied it (05:18)
     - ``FAIL top run build/signoff/eumelanin_pfe: unreadable report
       (FileNotFoundError ...)``
   * - a copy of the top's report with ``drop/VSS`` raised from 1.7263 to
       2.3%
     - ``FAIL ...: VSS 3.16% over 3%``
   * - a copy with the ``drop/VDD`` text made ``n/a``
     - ``FAIL top run ...: unreadable report (ValueError: drop/VDD: no
       percentage in 'n/a (at most 2), ...')``
   * - a copy without the ``drop/VDD_SW`` item
     - ``FAIL ...: no figure for VDD_SW``
   * - a copy of the tile's report with another hash for its GDS
     - ``FAIL the two runs judged different tile layouts:
       build/pfe_tile/6_final.gds``
   * - the top's run of 21:27 on 2026-12-25
       (``build/signoff/eumelanin_pfe.final_ir``), before the SRAM's ground
       was widened
     - ``FAIL ...: VSS 5.97% over 3%``

The copies were made with ``sed`` on the figure's text and with a short
Python edit of the JSON for the missing item.

Over the sustained window
-------------------------

The power was the average over the whole workload run, whose sustained
window is 2,400 of its 5,376 cycles. Both configurations now count the
activity of that window alone (``[power]`` ``from_ns = 2450.3``, ``to_ns =
4449.5``, the bench's ``sustained_from_ns`` and ``sustained_to_ns``), which
is the peak that the requirement names. The tile went from 6.64 to 8.73 mW
and the top, with its tiles, from 68.6 to 86.2 mW.

``make signoff`` from a clean checkout of commit ``c520453`` (*Clean-checkout
sign-off and release 1.0*) ran the check on its own tile and top runs::

    VDD         1.234    0.266    1.500    1.875
    VDD_SW      1.117    0.266    1.383    1.729
    VSS         1.847    0.295    2.143    2.678
    pass static drop over both levels at 1.25 times the workload's power: worst 2.68% on VSS, within 3%

.. list-table::
   :header-rows: 1

   * - Rail
     - Whole run average (top of 05:17, tile of 20:20)
     - Sustained window (clean checkout)
   * - ``VDD``
     - 1.70%
     - 1.88%
   * - ``VDD_SW``
     - 1.30%
     - 1.73%
   * - ``VSS``
     - 2.44%
     - 2.68%

Not checked
-----------

Dynamic drop, current density and the bumps' own resistance are outside
this check, and the SRAM counts with its Liberty power plus the 4 mW that
the sign-off configuration adds, about 7.4 mW in all.

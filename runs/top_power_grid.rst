Top power grid and drop
=======================

Sign-off feeds the top's grid at one point on the M9 strap under each bump
of the plan's 50 um checkerboard: ``VDD`` at 20 bumps, ``VDD_SW`` at 16 and
``VSS`` at 32. The points are written by ``make top-bumps`` from the M9
straps of the routed top and pasted into the sign-off configuration. The
plan gives no bump size, so no footprint wider than the strap is assumed.

Without the tiles the top draws 15.5 mW on the workload at SS, 4 mW of it
in the SRAM, which
sits in the right strip 25 um from the nearest ``VSS`` bump column
(x = 387.5 um) and 13 um from a ``VDD`` bump. Every run below failed at the
SRAM first.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
     - ``VDD_SW``
   * - M8 every 21.6 um (each net every 64.8 um), M9 1.6 um wide
     - 4.50%
     - 5.76%
     - pass
   * - M8 every 10.8 um, M9 3.2 um wide
     - 3.07%
     - 3.75%
     - pass
   * - and dense M5 to M7 straps of the SRAM's own
     - 2.23%
     - 4.46%
     - pass
   * - and a ``VSS`` M9 strap along the right edge, joined from M7
     - pass
     - 6.05%
     - pass
   * - and M8 straps of the SRAM's own, joined to M9
     - pass
     - 4.37%
     - pass

The first change halved the M7 run from a cell to its net's M8 strap, and
away from the SRAM every net then stayed under 2%. On the last grid
``VDD`` drops 1.04% at worst (left strip) and 0.67% at the SRAM, and
``VSS`` 1.52% in the left strip and 2.12% at the output buffers on the
right edge, beside the SRAM. The SRAM's own straps helped ``VDD``, whose M9
strap crosses the SRAM, but the top's straps stop at the SRAM's grid, M8
too, so ``VSS`` lost the one M8 strap that had crossed it (6.05%). With M8
straps of its own the SRAM reaches the right edge's ``VSS`` strap, but that
strap is fed only over the top's M8 ``VSS`` straps from x = 387.5 um, each
30 um long::

    fail drop/VSS: 4.3695 % (at most 2), 27.5 mV at u_table.u_sram.u_macro (412.982, 111.408)

The last row was run again on the final layout of 20:54, once the tile's
own run had passed, and sign-off then counted each tile with the 6.637 mW
of that run, 68.6 mW in all. ``VDD`` and ``VDD_SW`` still pass (0.67% and
0.85% at worst at the pins of the SRAM and the tiles), and ``VSS`` reads
4.55% (28.7 mV) at the SRAM and 2.29% at the output buffers beside it,
while the tiles' ``VSS`` pins stay at 1.11% or less.

What is left is the distance from the ``VSS`` bumps to the SRAM, which the
grid cannot shorten much. A ``VSS`` bump in the right strip beside the SRAM,
or the SRAM beside a ``VSS`` column, would; both change the plan's bump map
or floorplan, so the miss is listed as pending.

Not checked: current density (the kit gives no limits), and the drop inside
the tiles, which the tile's own run reports.

Tile size at N_CMP = 40
=======================

The plan asks for the ``N_CMP`` between 24 and 40 that brings the tile nearest
26,000 cells. At 32 the first synthesis gave 15,228 cells and at 40 it gave
18,389, so 40 stands. These are the counts of the current flow at 40, from
``make tile-place`` on ``0f5cdf5`` with the stage checks (see *Tile
placement with stage checks*).

Synthesis now gives 16,380 cells at 40, not 18,389. The synthesis script has
changed since that figure was taken, and it now leaves the buffers of 127
high-fanout nets to the layout (FLOW-045 in its log), which may be part of
the difference. We did not trace it further. Either figure is well below the
estimate, and 40 is the largest value allowed, so the choice stands.

.. list-table::
   :header-rows: 1

   * - Count
     - Synthesis
     - Placed
   * - Cells (taps aside)
     - 16,380
     - 19,153
   * - Flops
     - 6,697 (``DFFHQN``)
     - 6,697 (``SDFH`` scan flops)
   * - Clock gates
     - 214 (``ICGx1``, LVT)
     - 214
   * - Buffers and inverters
     - 1,952
     - 4,705, of which 1,079 are port buffers
   * - Cell area
     - 3,093 um2 (without scan)
     - 3,863 um2
   * - RVT, LVT, SLVT
     - 16,166, 214, 0
     - 16,635 (86.9%), 2,518 (13.1%), 0
   * - Utilization
     - 52% (the floorplan's aim, with flops counted as scan flops)
     - 55.9%

The core is sized so that the synthesized cells, with every flop counted at
the size of its scan twin (3,582 um2), fill 52% of it. That gives a core of
83.16 um and a die of 85.32 um square, against the plan's estimate of 90 um.
Port buffers, the buffer trees of ``scan_en`` and ``tile_rst``, and timing
and hold repair then add 3.9 points.

Tile route stage checks
=======================

Two checks now stop the tile flow before a layout that has not converged goes
further. Global routing stops on its own where overflow remains. After the
repair on the global routes, the stage also stops when setup at SS misses by
more than 2% of the period (16.7 ps at 833 ps), so that a large miss is
mended before detailed routing rather than after it. The detailed route stage
stops when the router leaves any violation in its report.

Each was seen to fail once, in a scratch copy of the flow and constraints with
one change, on copies of the checkpoints of the signed-off run:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Layout SDC with a period of 700 ps
     - passed: repair on the global routes went from -115.5 ps to +10.7 ps,
       with no SLVT, so this is no bad input for the check
   * - Layout SDC with a period of 500 ps
     - stopped: ``setup misses by 75.4 ps on the global routes`` (from
       -319.8 ps, with 1,463 SLVT cells)
   * - Detailed route cut to one iteration
     - stopped: 1,431 violations, ``detailed routing left violations``

On the real flow both checks pass, and adding them changed no output file.
The scratch copies are not kept in the repository.

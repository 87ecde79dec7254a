Tile placement with stage checks
================================

This run is the first with the stage checks, the corrected list of barred
clock gates, a cell count by flavour and a routability estimate at the end
of placement. It ran on ``0f5cdf5`` with the changes to ``flow/pfe_tile``
that *Tile stage checks* describes, and gives the tile's current figures.

Setup still meets with 31.9 ps to spare at SS, where placement may miss by
5% of the period (42 ps). The loss of 17.6 ps against the first run comes
from global placement, which repairs virtually as it places and now sees a
shorter list of clock gates. Its timing-driven estimate fell from 48.5 ps to
40.2 ps, and the repair after it started from 25.3 ps instead of 32.7 ps. A
scratch run with only the old pattern restored gave +49.5 ps again, and two
runs of the new flow gave the same figures, so this is not noise between
runs. The flow uses no clock gate other than the ``ICGx1`` of the RTL either
way.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup WNS, TNS at SS (mode ``func``)
     - +49.5 ps, 0
     - +31.9 ps, 0
   * - Hold WNS at FF
     - +1.9 ps
     - +1.8 ps
   * - Cells (taps aside)
     - 19,158
     - 19,153
   * - LVT, SLVT
     - 1,970 (10.3%), 0
     - 2,518 (13.1%), 0
   * - Utilization
     - 55.8%
     - 55.9%
   * - Global route overflow
     - 0
     - 0 (160 tracks on 87 edges after the first routes)
   * - Unconstrained endpoints
     - 0
     - 0

The worst path is now a register path inside a comparator, from the masked
slice to the compare register. It is 13 cells deep, all RVT, and repair left
it alone because it meets::

    g_cmp[28].u_cmp.s1_field[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   98.4   98.4
    ...
    _24198_/Y (XOR2x2_ASAP7_75t_R)                                35.4  752.5
    library setup time                                          -23.9  784.4
    slack (MET)                                                         31.9

The tightest clock-gate enable starts at ``tile_id``, which has the port
budget of half a period, and meets with +132.6 ps at ideal clocks. A clock
gate is clocked ahead of the registers once the tree is built, so this check
will tighten then. Ports to ``kout_data`` have +69.9 ps.

The views, the equivalence check and the early sign-off passed on this
placement:

* ``make tile-views``: LEF (85.32 um square) and Liberty at SS, TT and FF,
  each corner in a session of its own and from ``views.sdc``, which sets no
  driving cell. ``kout_valid`` leaves the clock after 180, 127 and 95 ps at
  the three corners (smallest load). The clock is still ideal in these
  views.
* ``make tile-equiv``: equivalent, exit 0, with ``scan_en`` held at 0 and
  ``scan_out`` left out of both designs.
* ``make tile-early``: ``SIGNOFF PARTIAL``, 5 checks passed (lock,
  placement, exceptions, constrained, sdc), none failed, 28,306 endpoints
  timed.
* ``make tile-picture``: ``doc/img/pfe_tile_place.png`` (244 kB).

Not run: clock tree, routing, extraction and the full sign-off. Hold is
repaired at ideal clocks only.

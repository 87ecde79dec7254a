Top early sign-off
==================

The sign-off configuration of the top names the synthesized netlist and the
placed DEF, the three modes with their constraints, the tile as a hardened
block with the tile flow's LEF and Liberty, the SRAM from the kit, and the
top's own scan chains as inserted in the layout. Its early run reads the
constraints of every mode at every corner and, on the DEF, the taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Verdict
     - Items
   * - ``make top-early``
     - ``1_synth/eumelanin_pfe.v``
     - SIGNOFF PARTIAL
     - lock, constrained, exceptions, sdc passed; placement N/A
   * - ``make top-early-placed``
     - ``3_3_place.def``
     - SIGNOFF PARTIAL
     - lock, placement, constrained, exceptions, sdc passed

No item failed in either run, on the tile flow's views of 18:02, of 17:45, and before
that on our own views of the earlier tile placement. The figures of the
placed run::

    PASS  placement    2 of 2 items passed, 5 s
            note: only taps were judged, by the rows and by the 7486 of 7486 cells that lie on one
    PASS  constrained  26 of 26 items passed, 51 s
            note: timed by set_max_delay alone, with no port budget: pm_off_req, pm_pgood, rst_core_n, rst_pm_n
    figures: timed_endpoints=23998 exceptions=15 excepted_endpoints=46 max_delays_ns=15.833

The note on the four asynchronous inputs is expected. Each enters through a
synchronizer, and its ``set_max_delay`` bounds the wire to the first stage,
so the sign-off does not hold it to a port budget.

Not run: every check beyond the early ones. The tile's ``[[macro]]`` entry
has no GDS yet, since the tile is not routed, so a whole run will fail
``macros`` until the tile flow writes one.

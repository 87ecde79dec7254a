Tile stage checks
=================

The tile flow now stops, with a non-zero exit, on four kinds of fault. Every
check is part of the stage scripts and uses the place-and-route tool's
OpenROAD commands, so a run through global placement already exercises all
four.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Stages
   * - A constraint that names nothing
     - ``read_constraints`` counts every warning that ``read_sdc`` prints
     - every stage that reads an SDC, and the views
   * - An unconstrained endpoint, or an input or output without a delay
     - ``check_constraints`` reads the list of ``check_setup -verbose``
     - floorplan, global placement, scan stitch, placement
   * - An illegal macro
     - ``check_macros`` (fixed, inside the core, on the site grid, no
       overlap), and ``check_placement`` once the cells are legal
     - floorplan, global placement, placement
   * - An unconnected supply
     - ``check_supplies``: every supply pin on VDD or VSS, and
       ``check_power_grid`` on both nets
     - floorplan, scan swap, global placement, scan stitch, placement

The tile has no macro today, so ``check_macros`` reports 0 macros and guards
against one added later.

The first run with these checks stopped at global placement::

    Error: global_place.tcl, 9 pfe_tile: Warning: There are 6697 unconstrained endpoints.

These are the ``SI`` pins of the scan flops, which stay open from the scan
swap until the chains are stitched after global placement. At that one stage
we now pass over exactly the ``SI`` pins that no net reaches, and the stage
log says how many (6,697). Any other gap still stops the stage, and from the
stitch onwards nothing is passed over.

Each check was then seen to fail once. Every case ran on a scratch copy of
the tree with one change, through ``3_1_global_place.odb``, and none of these
copies is kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage that stopped
     - Message
   * - ``kin_vaild`` for ``kin_valid`` in ``ports.sdc``
     - floorplan
     - ``port 'kin_vaild' not found``, then ``1 warnings while reading
       constraints/pfe_tile/flow.sdc``
   * - The ``match`` output delays deleted
     - floorplan
     - ``16 output ports missing set_output_delay`` and ``16 unconstrained
       endpoints``
   * - A ``fakeram7_128x64`` fixed across the bottom core edge, off the grid
     - floorplan
     - ``u_scratch_ram is not inside the core; u_scratch_ram is off the
       site grid``
   * - Two such macros on the grid, inside the core, overlapping
     - floorplan
     - ``u_ram_a overlaps u_ram_b``
   * - ``global_connect`` left out after the scan swap
     - scan swap
     - ``13394 supply pins are not on VDD or VSS`` (two for each new flop)
   * - The M2 to M5 grid connection left out
     - floorplan
     - ``PSM-0069`` from ``check_power_grid``: 154 parts cut off from VDD
   * - The VSS global connection left out
     - floorplan
     - ``pdngen`` stops on its own (``PDN-1004``), before the check

The SDCs of modes ``func`` and ``shift`` are not read by the flow, since they
differ from the layout SDC only by the ``scan_en`` case analysis and the
period. The early sign-off reads each of them and fails on a name that matches
nothing.

The same change fixed a pattern in the cells that the stages bar. The
pattern ``ICGx[2-9]*`` matched no cell, because the brackets are not read as
a character class (the logs said ``STA-0101``), so the larger LVT clock gates
were free. They are now listed one by one. No run had used them, but the
placement changed with the list (see *Tile placement with stage checks*).

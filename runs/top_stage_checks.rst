Top stage checks
================

The top's flow stops, with a non-zero exit, on four kinds of fault, and
``make check-floorplan`` holds both placed levels to the floorplan and scan
targets. Each check was seen to fail once on a scratch input with one fault.
Every scratch run read a copy of a real checkpoint from a folder outside the
tree, through the committed stage script, and none of these copies is kept.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Stages
   * - A constraint that names nothing
     - ``read_constraints`` stops on any ``not found`` that ``read_sdc``
       prints
     - every stage
   * - An unconstrained endpoint
     - ``check_endpoints`` reads the list of ``check_setup
       -unconstrained_endpoints -verbose``
     - floorplan, global placement, placement
   * - An illegal macro
     - ``check_macros`` (fixed, in an allowed orientation, inside the core,
       no overlap), then ``check_placement`` after legalization
     - floorplan, placement
   * - An unconnected supply
     - ``check_supplies`` (every supply pin on a net), and
       ``check_power_grid`` on ``VDD``, ``VDD_SW`` and ``VSS``
     - power grid, global placement (pins only), placement

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage
     - Message
   * - ``set_false_path -from [get_ports key_dta*]`` added to ``func``
     - floorplan
     - ``port 'key_dta*' not found``, then ``names an object that the design
       lacks``
   * - ``func`` without the clk_pm port budgets
     - floorplan, and placement from a good stitch
     - ``the constraints leave 4 endpoints untimed`` at the floorplan
       (``pm_off_ack`` and three synchronizer inputs), 5 at placement, where
       ``scan_in[35]`` also reaches a chain
   * - The SRAM moved 10 um past the right edge, tile 5 onto tile 4
     - placement
     - ``u_table.u_sram.u_macro reaches outside the core``, ``u_tile5
       overlaps u_tile4``, ``2 illegal macro placements``
   * - The global connection rules cleared after the scan stitch
     - placement
     - ``supply pin on no net: scan_out_gate_34/VDD`` and ``8 supply pins are
       on no net``

The scan swap leaves every ``SI`` pin open until the stitch, so global
placement passes over exactly those (1,778, which its log gives) and stops
on any other.

The last case shows why the place stage connects supplies itself. The scan
stitch adds the AND gates at the top's scan outputs, which join no supply
until ``global_connect`` runs again.

The floorplan check was run on a copy of the placed DEF with tile 2 turned
from ``FS`` (mirrored) to ``N``, and tile 5 moved 2 um to the right::

    FAIL  lower row mirrored (MX): u_tile2 u_tile3 u_tile6 u_tile7
    FAIL  widest channel 13.988 um, at most 12
    FAIL  no cell in a macro's keep-out, but 34: {_09634_ at u_tile5} ...
    eumelanin_pfe: 3 floorplan targets missed

On the real placement it had already failed once: 54 cells stood in the
SRAM's keep-out, which led to the blockage that *Top placement* describes.

Not tried on a bad input: the tile's half of the floorplan check, and the
scan chain checks of either level. The first version of the chain walk did
report chains that end nowhere, but that was the walk, which did not yet
follow the buffers that repair puts between a flop and the next one.

Top synthesis
=============

The top is synthesized at SS with the eight tiles and the action-table SRAM
as macros, known by their Liberty views alone (``make top-synth``). The run
that counts used the views that the tile flow wrote from its placed database
at 18:02. Before those existed we synthesized against views made the same
way from an earlier placement of the tile, kept apart from the tile's own
folder. The netlists differ by a few cells only.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cells (tiles and SRAM included)
     - 4,256
   * - Registers, all ``DFFHQN`` so that each has a scan twin
     - 1,778
   * - Isolation clamps, ``AND2x2_ASAP7_75t_R`` as instantiated
     - 80 (64 on ``match``, 16 on ``scan_out``)
   * - ``tile_rst`` registers, each kept on its own
     - 8
   * - Clock gates (``ICGx1_ASAP7_75t_L``, from the RTL)
     - 25

Every clamp keeps its instance name (``u_align.g_clamp[T].g_match[B].u_clamp``
and ``g_scan``) and its cell, which the layout needs in order to place each
clamp at its tile pin. The register record lists ``u_align.tile_rst[0]`` to
``[7]`` as kept, although four pairs are equal from reset on. The synthesis
tool reports the instantiated LVT clock gates as cells it may not choose
(``OUT-012``), which is expected, since only the RTL places them.

The first run missed its own estimate of the layout::

    [FLOW-040] ... the clock of 833 ps is missed by 37 ps, at clk_core, by an
    estimate of the layout (wires, clock tree, buffers at the ports)
    [FLOW-046] the latest path runs from u_tile4/scan_out[1] to scan_out[17]

The estimate charged a clock tree latency at the ports, while the port
budgets count from the registers' mean clock arrival. The tile's synthesis
had met the same problem, so we gave the top the same setting (no latency in
the estimate, in ``tools/synth_top.tcl``). The netlist hardly changed, and
the estimate now meets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier views, latency
     - Earlier views, none
     - Tile flow's views, none
   * - Estimate of the layout
     - -37 ps
     - +34 ps
     - +11 ps
   * - Latest path
     - ``u_tile4/scan_out[1]`` to ``scan_out[17]``
     - ``u_bist.expected`` to ``u_bist.bist_fail``
     - ``u_bist.expected`` to ``u_bist.bist_fail``
   * - Cells
     - 4,253
     - 4,249
     - 4,256

The netlist slack before repair (-128.7 ps, from the core reset's fan-out of
89 before any buffering) means nothing for the layout and is not tracked.
No equivalence check of the top was run.

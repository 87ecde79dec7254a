Tile clock tree probe
=====================

Placement meets with ideal clocks, but a clock gate is clocked ahead of the
registers once the tree is built, while the port delays count from the mean
register arrival. To see how much of the placed margin survives, we built one
tree on ``3_3_place.odb`` of *Tile placement with stage checks* in a scratch
session that is not part of the flow: ``clock_tree_synthesis`` with LVT
``BUFx4``, ``BUFx8`` and ``BUFx12``, clock wires estimated on M5,
propagated clocks, ``func.sdc`` read again after the tree, and no repair
after it.

The tree reached the registers after 202 to 216 ps at SS. Setup then failed
by 22.1 ps, on clock-gate enables only, and every failing path starts at
``tile_id``::

    clkbuf_leaf_3_clk_core/Y (BUFx12_ASAP7_75t_L)         39.9  928.2
    u_s1_carry_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)           3.0  931.2
    ...
    g_cmp[28].u_cmp.mask[0]$_DFF_P_/CLK                      0.5  215.4
    input external delay                                   417.0  632.4
    _16458_/Y (OA331x1_ASAP7_75t_L)                         90.7  857.6
    u_s1_carry_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)          12.1  869.7
    slack (VIOLATED)                                              -22.1

The gate sees its clock 117 ps before the register that sets the input's
reference, and the tile number then passes five levels of the write decode.
The input budget of ``tile_id`` is half a period by the sign-off limits, so
the constraint cannot give way. The fix belongs in the RTL. The tile number
should be compared with ``kin_wr_tile`` ahead of the S0 register, so that the
write decode starts at a register. That is one flop, and it is proposed for
``rtl/pfe_tile.sv``.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placed, ideal clock
     - After the probe tree
   * - ``u_s1_carry_gate.u_icg/ENA``
     - +132.6 ps or more
     - -22.1 ps
   * - ``g_cmp[35].u_cmp.u_select_gate.u_icg/ENA``
     - +132.6 ps or more
     - -0.9 ps
   * - ``s2_hits`` (compare register)
     - +31.9 ps
     - +10.6 ps

Not checked: a tree built to the plan's structure, repair after the tree,
and hold, which failed by 21 ps with no hold repair after the tree and says
nothing yet.

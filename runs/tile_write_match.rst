Tile write match at S0
======================

The trial clock tree of *Tile clock tree probe* left the clock-gate enables
of the configuration writes 22 ps short. They started at the ``tile_id`` and
``kin_wr_tile`` ports, which have half a period of input budget, and went
through the tile-id compare and the address decode into the gates, which
the tree clocks ahead of the registers. We now register the tile match at
S0, beside ``kout_wr``, so every write enable starts at a flop. ``tile_id``
is strapped, so the behaviour is unchanged, and the equivalence check of
the placed netlist against the new RTL passed.

This run is ``make tile-place tile-views tile-equiv`` on commit ``12e568a``,
with the flow of *Tile placement with stage checks*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (*Tile placement with stage checks*)
     - This run
   * - Setup WNS, TNS at SS (mode ``func``, ideal clock)
     - +31.9 ps, 0
     - +50.4 ps, 0
   * - Hold WNS at FF
     - +1.8 ps
     - +1.8 ps
   * - Cells after synthesis, registers
     - 16,380, 6,697
     - 16,654, 6,698
   * - Cells after placement
     - 19,153
     - 19,381
   * - LVT, SLVT
     - 2,518 (13.1%), 0
     - 1,969 (10.2%), 0
   * - Utilization
     - 55.9%
     - 55.4%
   * - Equivalence with the RTL
     - proved
     - proved

The worst path is the comparator's compare stage, as before::

    g_cmp[36].u_cmp.s1_field[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   98.2   98.2
    ...
    _25543_/Y (XNOR2x2_ASAP7_75t_L)                               40.7  747.1

The gain in slack is larger than the enable paths alone explain, since the
placement also changed. Synthesis now keeps 274 more cells. We did not trace
them, and this run has no clock tree, so the gate-enable margin after the
tree is not yet measured.

Tile placement, first run
=========================

The first ``make tile-place THREADS=8`` ran on commit ``bf565a2`` (the tile's
inputs are unchanged in ``0f5cdf5``). A repeat from an empty build folder took
24 s and gave the same figures. It met setup at SS with ideal clocks, so
before building on it we checked that the figures mean what they claim: that
every endpoint is constrained, that the derates and the uncertainty are
really applied, and that scan shift is timed.

Each question was answered by reading ``3_3_place.odb`` again in a separate
session, with the mode constraints of sign-off instead of the layout ones.

.. list-table::
   :header-rows: 1

   * - Question
     - How it was checked
     - Result
   * - Unconstrained endpoints
     - ``check_setup -verbose`` in modes ``func`` and ``shift``
     - none in either mode
   * - OCV derates (5%)
     - worst slack again after ``unset_timing_derate``
     - +49.5 ps becomes +61.8 ps, the 12.3 ps that 5% adds to the 259 ps path
   * - Setup uncertainty (25 ps)
     - worst slack again with the uncertainty set to 0
     - +61.8 ps becomes +86.8 ps
   * - Scan shift
     - mode ``shift`` (5 ns, ``scan_en`` at 1)
     - setup +1716 ps, hold +1.9 ps, every scan input timed

The worst path runs from the key register to ``kout_data``, through the
inverter that the QN-only scan flop needs and the port buffer::

    g_key[0].key[40]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)   139.3  139.3
    _15903_/Y (INVx2_ASAP7_75t_L)                        57.9  197.2
    output3192/Y (BUFx2_ASAP7_75t_L)                     61.3  258.5
    output external delay                              -500.0  308.3
    slack (MET)                                                 49.5

The worst register path, from ``s1_field`` to ``s2_hits`` through the 16-bit
compares, had +53.7 ps. A global route of the placed tile, made only to read
congestion, ended with no overflow and 24% of the M2 to M6 tracks used. The
timing views, the equivalence check and the early sign-off all passed on this
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS (mode ``func``)
     - +49.5 ps, 0
   * - Hold WNS at FF
     - +1.9 ps
   * - Cells (taps aside)
     - 19,158, of which 1,970 LVT and none SLVT
   * - Utilization
     - 55.8%
   * - Global route overflow
     - 0 (336 tracks on 119 edges after the first routes)

Not checked here: clock tree, routing and extracted parasitics. The stage
logs also carry STA-1122 for ``XOR2`` and ``XNOR2``, because the kit's FF
Liberty has one more arc on those cells than the SS Liberty, so the FF arc
without a condition is passed by when both corners are loaded together. The
conditional arcs are still timed, and sign-off loads one corner a session.

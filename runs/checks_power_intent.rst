Power intent check of the switched tiles
========================================

Tiles 4 to 7 (``u_tile4`` to ``u_tile7``) sit in ``PD_SW`` on ``VDD_SW``,
which the board can turn off. An output of one of them may load only two
kinds of pin: the ``A`` input of an isolation clamp (the ``AND2`` cells
``u_align.g_clamp*u_clamp``, enabled at ``B`` from the always-on side), or an
input of another switched tile, which is how the key chain runs from
``u_tile4`` to ``u_tile5`` and from ``u_tile6`` to ``u_tile7``. Any other
cell on such a net would be an always-on cell fed from a rail that can be
off. Synthesis keeps the clamps, but the layout's repair steps may buffer any
net, and hold repair comes after placement, so we check both the placed and
the routed top.

The rule
--------

``scripts/check_floorplan.tcl`` takes the tiles of ``PD_SW`` from the
``-elements`` list of ``create_power_domain PD_SW`` in
``upf/eumelanin_pfe.upf``. For every output pin of those tiles that has a
net, it looks at every other pin and port on the net:

.. list-table::
   :header-rows: 1

   * - Net
     - Passes when
   * - into clamps
     - every load is pin ``A`` of an ``AND2`` named ``u_align.g_clamp*u_clamp``
   * - between switched tiles
     - every load is an input of a switched tile, with no other instance pin
       and no port on the net, not even a clamp
   * - unloaded
     - the tile pin is the only pin (the key outputs of ``u_tile5`` and
       ``u_tile7``, at the end of the chain)

Any other load fails the check, and the first three such nets are printed.
A second rule looks the other way: the ``A`` pin of every clamp must be on a
net driven by a switched tile, so that a clamp with its inputs swapped fails
too.

``make check-floorplan`` runs the rule in CI on the placed top, among the
floorplan targets. ``make check-power-intent``, part of ``make checks``, runs
it on the final routed DEF (``build/eumelanin_pfe/final/eumelanin_pfe.def``)
with ``ONLY=power_intent``, which leaves out the placement targets. Those no
longer hold on the routed top, where the fill counts as cells (88.9%
utilization) and the scan chain trace gives up on two chains.

Results
-------

The runs below read copies of the top's placed and routed DEF of 05:11. The
layout folder was written again at 05:55 with the same content (compared
byte for byte). Each switched tile has 545 outputs: 525 key outputs (``kout_data``,
``kout_valid``, ``kout_wr``, ``kout_wr_addr`` and ``kout_wr_tile``), 16
``match`` bits and 4 ``scan_out`` bits.

.. list-table::
   :header-rows: 1

   * - Top DEF (05:11)
     - Outputs on a net
     - Into clamps
     - Between switched tiles
     - Unloaded
     - Other loads
     - Result
   * - placed, ``3_3_place.def``
     - 2,180
     - 80
     - 1,050
     - 1,050
     - 0
     - pass
   * - routed, ``final/eumelanin_pfe.def``
     - 2,180
     - 80
     - 1,050
     - 1,050
     - 0
     - pass

On the routed top::

    pass  PD_SW holds 4 tiles: u_tile4 u_tile5 u_tile6 u_tile7
    pass  2180 switched tile outputs on nets: 80 into clamps, 1050 between switched tiles, 1050 unloaded
    pass  80 clamps, 80 fed at A by a switched tile
    eumelanin_pfe: every power intent target met

A count by hand of the routed netlist of 05:11 gave the same: no top cell
on these nets, the key outputs of ``u_tile4`` and ``u_tile6`` load only
``kin`` pins, and ``match`` and ``scan_out`` of tiles 4 to 7 load only the
clamps.

Bad inputs
----------

Two copies of the routed DEF of 05:11 were edited as text. In the first a
buffer splits the net from ``u_tile4`` ``kout_data[3]`` to ``u_tile5``
``kin_data[3]`` (net ``_05102_``):

.. code-block:: sh

    sed -e 's/^COMPONENTS 112730 ;/COMPONENTS 112731 ;/' \
      -e '/^END COMPONENTS/i\    - probe_buffer BUFx2_ASAP7_75t_R + PLACED ( 305208 121500 ) N ;' \
      -e 's/^    - _05102_ ( u_tile5 kin_data\[3\] ) ( u_tile4 kout_data\[3\] )/    - _05102_ ( probe_buffer A ) ( u_tile4 kout_data[3] )/' \
      -e 's/^NETS 17672 ;/NETS 17673 ;/' \
      -e '/^END NETS/i\    - probe_net ( probe_buffer Y ) ( u_tile5 kin_data[3] ) + USE SIGNAL ;' \
      eumelanin_pfe.def > bad_buffer.def

In the second the ``A`` and ``B`` pins of one clamp trade nets, so that
``match[0]`` of ``u_tile4`` reaches the clamp's enable input:

.. code-block:: sh

    CLAMP='u_align.g_clamp\\\[4\\\].g_match\\\[0\\\].u_clamp'
    sed -e "s/( $CLAMP A )/( $CLAMP SWAP )/" -e "s/( $CLAMP B )/( $CLAMP A )/" \
      -e "s/( $CLAMP SWAP )/( $CLAMP B )/" eumelanin_pfe.def > bad_clamp.def

Both fail ``make check-power-intent CHECK_TOP_ROUTED_DEF=...``:

.. code-block:: text

    FAIL  2180 switched tile outputs on nets: 80 into clamps, 1049 between switched tiles, 1050 unloaded, 1 with other loads: {u_tile4/kout_data[3] to probe_buffer/A}
    eumelanin_pfe: 1 power intent targets missed

    FAIL  2180 switched tile outputs on nets: 79 into clamps, 1050 between switched tiles, 1050 unloaded, 1 with other loads: {u_tile4/match[0] to u_align.g_clamp[4].g_match[0].u_clamp/B}
    FAIL  80 clamps, 79 fed at A by a switched tile, not: {u_align.g_clamp[4].g_match[0].u_clamp}
    eumelanin_pfe: 2 power intent targets missed

A DEF path that does not exist fails as well, since the log then never
ends in the pass line (``ORD-0003``, ``openroad exit 1``).

Held in the flow
----------------

The final top had no cell on these nets, so nothing needed a fix. The
top's global placement now also sets ``dont_touch`` on the 1,050 nets
between switched tiles, beside the clamp nets, so that no later repair can
put a cell there. The receiving tile carries the hold of its ``kin_*``
inputs itself. This went into the same layout run as the new ``VSS``
straps at the SRAM (*Top ground at the SRAM and input hold*, section The
ground drawn in the grid step), so its own timing cost can't be told apart;
the layout as a whole closed with hold +12.3 ps at FF in sign-off, and no
key-chain path between switched tiles is among the worst.

Not checked
-----------

The rule reads connectivity only. It does not check what drives the
clamps' ``B`` pins, which the four-state isolation run covers (see
*Isolation and reset checks*), nor the inputs of the switched tiles, which
the power intent leaves without isolation because they are driven from
``VDD``. Both rails are at 0.63 V, so there is no level shifting to check.

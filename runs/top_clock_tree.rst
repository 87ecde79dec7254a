Top clock tree
==============

``clk_core`` enters at the lower-left corner. A trunk of four LVT ``BUFx16f``
runs 317 um along the bottom strip and up the channel between columns 1 and
2 to the root of the H-tree, in the middle of the central channel. The
H-tree has a node at each channel crossing and one at each tile column,
where a buffer of its own drives the two tile clock pins that face each
other across the channel. The stage finds the tile clock pins by query and
builds the levels from their positions, so a moved tile moves its node::

    clk_core sinks: 8 tile pins, 1 SRAM pins, 93 registers and gates
    H-tree root at 207.693 111.804, 3 levels
    trunk: 317.4 um, 4 buffers

Each column also has a tap for the top's registers. Every clock gate gets a
driver of its own beside it, and the registers that no gate stops get one
at their median, so the tree builder only builds the leaves below these
drivers. We then delay each group with LVT ``BUFx2`` in front of its driver
until its mean arrival meets the latest group. The tiles are aimed 25 ps
earlier than the top's registers, and the SRAM clock pin is hung on the
nearest ungated leaf after the tree is built, as the sign-off notes advise.

The tree was developed against timing views written in a scratch session
from the tile's ``4_1_cts`` checkpoint, then rerun on the tile's routed
hand-off views, whose insertion delay at SS went from 185.6 ps (18:34) to
190.4 ps (19:22) as the tile changed.

What we changed and why
-----------------------

The first tree put the clock gates on the taps and let the tree builder
balance each tap. Top registers then arrived between 395 and 722 ps at SS.
Two faults stood behind the spread. The placement had left some clock
gates near the source of their enable, up to 150 um from their registers
(``u_gather.u_gate`` at the bottom strip, its 128 registers in the central
channel). And the floorplan's pattern for sideband stage ``N`` also caught
bit ``N`` of every other stage's register, so each stage had one or two
registers in a far region. We fixed the pattern in the floorplan, moved
each gate to the median of its registers before the tree, and gave the
gates their own drivers. The top's registers then arrived between 441 and
476 ps.

After the tree, the input ports count from a register's clock pin, and the
derates then work on the whole latency of both clock paths with no
reconvergence credit. Every key bit needs some 60 ps of hold padding at SS.
Hold repair stopped at its buffer cap (3,045 buffers) with 73 ps still
missing, so the stage now frees the kit's ``HB`` delay cells for hold
repair alone and raises the cap. It then closed with about 1,430 hold cells at that stage.

The same reference pin broke the bound on the asynchronous inputs. With the
input delay taken from a register pin, OpenROAD's timer counts that pin's
latency into ``set_max_delay -ignore_clock_latency``::

    675.8 ^ u_align.column2_edge9[0]$_DFF_P_/CLK
    416.6 1092.4 ^ input external delay
    ...
    -347.1   slack (VIOLATED)

``rst_core_n``, ``rst_pm_n``, ``pm_off_req`` and ``pm_pgood`` now take
their input delay from the clock edge at the port. Sign-off notes that
they are timed by the bound alone, which is the intent.

After routing, the tiles' registers came out 18 ps later than the top's,
and ``scan_out`` of the switched tiles (through the clamps and 110 um of
wire to the bottom edge) missed by 17.2 ps at SS. The tiles now lead by
25 ps. Paths into the tiles start at registers beside them and had the
room.

Every group is delayed to meet the latest one, so a single late group sets
the insertion delay. On the tile views of 19:19 the gather register's gate
(128 registers along the whole central channel) came out 80 ps behind all
other groups, and the balance took everything to 533 ps. We tried feeding
such a group from the H-tree node above its column, which estimated well
at the tree stage, but after extraction those groups arrived 60 to 100 ps
early and the top's skew grew to 105 ps, with setup at -6.0 ps. The early
feed was dropped again. The stage now prints the ten latest groups, so the
one that sets the target can be seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers at SS
     - Tile registers (pin + view)
     - Setup WNS at SS after ECO
   * - Gates on the taps (scratch views)
     - 395 to 722 ps
     - 439 ps
     - not routed
   * - Gates moved, own drivers, balanced (scratch views)
     - 441 to 476 ps
     - 443 ps
     - -17.2 ps (``scan_out[20]``)
   * - Tiles 25 ps ahead (hand-off views of 18:34)
     - 453 to 498 ps
     - 440 ps
     - +11.1 ps
   * - The same, final run (hand-off views of 20:20)
     - 447 to 500 ps
     - 443 ps
     - +14.5 ps

Final figures
-------------

On the routed top with extracted wires (``6_final_clock_tree.txt``, tile
views of 20:20), the top's 1,766 registers arrive between 447.4 and
499.6 ps at SS (mean 464.8 ps), and the tile clock pins at 252.9 to
253.5 ps, which with the view's 190.4 ps puts the tiles' registers at
about 443 ps. The insertion delay from the port is therefore 499.6 ps
nominal at SS, 525 ps with the 5% late derate, inside the plan's 600 ps.
Skew over the top's registers and the tiles' mean is 56.3 ps. The clock
trees hold 251 buffers in all, 52 of them delay buffers, and ``clk_pm`` has
its own small tree in the bottom strip.

Not checked here: the skew inside the tile, which the tile's own view gives
(its report shows 95 to 219 ps at SS), so the plan's 100 ps over every
register of both levels is not shown by this run. The SRAM's arrival rests
on its typical-only view and is an estimate.

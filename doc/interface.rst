Eumelanin-PFE interface
=======================

Eumelanin-PFE takes one header key per cycle of ``clk_core`` from the parser,
evaluates 128 capture filters on it, and returns a 64-bit action record with
the packet's tag exactly 12 cycles later. This page gives everything that can
be seen at the ports, the configuration packet format, the tile register map
and the outcome wherever two requests meet. The testbench and the reference
model are written from it.

Cycles are counted in rising edges of ``clk_core``. A key is *accepted at edge
E* when ``key_valid`` is high with setup to edge E and the key port is open at
E (see `Key port`_).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.2 GHz (833.3 ps). Enters at the lower-left corner.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Synchronized in both directions, see `Resets`_.
   * - ``key_valid``
     - in
     - 1
     - clk_core
     - A key or configuration packet is present. No backpressure.
   * - ``key_cfg``
     - in
     - 1
     - clk_core
     - The packet is a configuration packet, not a lookup.
   * - ``key_tag``
     - in
     - 32
     - clk_core
     - Packet tag, returned with the result. Ignored for configuration packets.
   * - ``key_data``
     - in
     - 512
     - clk_core
     - Extracted header key (lookup) or write header and data (configuration).
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - A result is present. Exactly one result for every accepted lookup.
   * - ``res_action``
     - out
     - 64
     - clk_core
     - Action record of the lowest-numbered matching filter, or the default
       action. Zero while ``res_valid`` is low.
   * - ``res_tag``
     - out
     - 32
     - clk_core
     - ``key_tag`` of the lookup. Zero while ``res_valid`` is low.
   * - ``clk_pm``
     - in
     - 1
     -
     - Management clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_pm_n``
     - in
     - 1
     - async
     - Power sequencer reset, active low. Synchronized in both directions.
   * - ``pm_off_req``
     - in
     - 1
     - async
     - Board asks to switch off ``VDD_SW``.
   * - ``pm_pgood``
     - in
     - 1
     - async
     - ``VDD_SW`` is up and stable.
   * - ``pm_off_ack``
     - out
     - 1
     - clk_pm
     - Tiles 4 to 7 are isolated and held in reset, so ``VDD_SW`` may drop.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test. Forces isolation off and takes the switched tiles' reset
       from the core reset alone. Low in functional use.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_in``
     - in
     - 36
     - shift
     - Scan chain inputs, see `Scan chains`_.
   * - ``scan_out``
     - out
     - 36
     - shift
     - Scan chain outputs.
   * - ``bist_run``
     - in
     - 1
     - clk_core
     - Requests a March C- test of the action table.
   * - ``bist_done``
     - out
     - 1
     - clk_core
     - The March has finished, see `Memory test`_.
   * - ``bist_fail``
     - out
     - 1
     - clk_core
     - The last March found a fault. Valid while ``bist_done`` is high and
       held until the next March starts.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
   * - ``scan_in[4t+c]``, ``scan_out[4t+c]``
     - Chain c (0 to 3) of tile t (0 to 7)
   * - ``[34:32]``
     - Top chains on ``clk_core``
   * - ``[35]``
     - Top chain on ``clk_pm`` (power sequencer and its synchronizers' outputs)

The outputs of tiles 4 to 7 pass through the isolation clamps, which
``test_mode`` holds open. In functional mode every ``scan_out`` bit is zero.

Packets
-------

Lookup
~~~~~~

A lookup is a packet with ``key_cfg`` low. Its key is split into 32 slices of
16 bits, slice s being ``key_data[16s+15:16s]``. It produces exactly one
result, 12 cycles after it was accepted: a lookup accepted at edge E has
``res_valid`` high after edge E+11, that is, in the cycle that ends at edge
E+12. Results leave in the order of their lookups, one per cycle at most, with
no gap that the lookups did not have.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``key_cfg`` high and carries one 64-bit write. It
produces no result, and its slot in the result stream stays empty.

.. list-table::
   :header-rows: 1

   * - Bits of ``key_data``
     - Field
   * - ``[63:0]``
     - Write data
   * - ``[71:64]``
     - Word address: tile word address, or the action entry in ``[70:64]``
   * - ``[74:72]``
     - Tile number, for tile words
   * - ``[79:76]``
     - Target: ``1`` tile word, ``2`` action-table entry, ``3`` default
       action. Any other value writes nothing.
   * - all others
     - Ignored

A write to a tile address that the map below does not list, or to a comparator
at or above ``N_CMP``, writes nothing.

Tile register map
-----------------

Each tile evaluates 16 filters with ``N_CMP`` comparators (40 in this design)
and 32 product terms. Tile t holds filters 16t to 16t+15. Every word is written
whole, so no write needs a read-modify-write. Unused bits of a word are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Word
     - Bits
   * - ``0x00 + k``, k < ``N_CMP``
     - Comparator k
     - ``[15:0]`` mask, ``[31:16]`` lo, ``[47:32]`` hi, ``[50:48]`` slice
       select, ``[53:52]`` operation, ``[56]`` invert
   * - ``0x40 + t``, t < 32
     - Term t true mask
     - ``[N_CMP-1:0]``, bit k takes comparator k
   * - ``0x60 + t``, t < 32
     - Term t complement mask
     - ``[N_CMP-1:0]``, bit k takes comparator k inverted
   * - ``0x80 + f``, f < 16
     - Filter f OR mask
     - ``[31:0]``, bit t takes term t

Comparator
~~~~~~~~~~

Comparator k reads slice ``(k mod 4) + 4 * select``, so that the four residue
classes together reach all 32 slices. The slice is ANDed with the mask, giving
x. The constants are not masked: for an equality test, write ``lo`` with the
masked-off bits at zero, or it never matches.

.. list-table::
   :header-rows: 1

   * - Operation
     - Test
   * - ``0``
     - x == lo
   * - ``1``
     - x < lo
   * - ``2``
     - x > lo
   * - ``3``
     - lo <= x <= hi (empty when lo > hi)

All comparisons are unsigned. The comparator bit is the test XOR invert.

Planes
~~~~~~

Product term t is the AND of every comparator bit that its true mask selects
and of every inverted comparator bit that its complement mask selects. A term
whose two masks are both zero is 0. Filter f is the OR of the terms that its OR
mask selects. The match vector bit ``16t + f`` is filter f of tile t.

Action record and default action
--------------------------------

The table holds 128 entries of 64 bits, one for each filter. The design does
not interpret the record and returns it as written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - Capture (1) or drop (0)
   * - ``[15:1]``
     - Snap length in bytes
   * - ``[23:16]``
     - Reserved, returned as written
   * - ``[31:24]``
     - DMA queue
   * - ``[63:32]``
     - Action tag

The result of a lookup is the entry of the lowest-numbered filter that
matched. When no filter matched, it is the default action register, which
resets to all zeros (drop). The table itself is not cleared by reset and
holds unknown data after power-up, so every entry must be written before its
filter's OR mask is set.

When writes take effect
-----------------------

A configuration packet takes effect exactly from the next packet on. Every
lookup accepted before it is evaluated entirely under the old configuration,
and every lookup accepted after it entirely under the new one. This holds for
tile words, action entries and the default action, with any number of idle
cycles between, including none.

Inside a tile each field is written as the packet leaves the stage that uses
it (select and mask after the key register, constants after the slice
register, term masks after the comparator register, OR masks after the term
register). The action entry and the default action are written in the slot in
which the packet would have read the table, so the table's single port never
sees a lookup and a write in one cycle.

Two writes to one word: the later packet wins. A filter whose words are being
rewritten can still match on a mix of old and new words in the packets between
the writes, so software follows this order:

1. Write the filter's OR mask to zero.
2. Write its comparators and term masks.
3. Write its action entry.
4. Write its OR mask.

Comparators and terms can be shared between the filters of one tile. Software
must not rewrite one that an enabled filter uses.

Key port
--------

The key port is open at an edge when the core reset has ended (see
`Resets`_) and no memory test holds it (see `Memory test`_). A packet
presented at an edge where the port is closed is dropped whole: a lookup
gets no result and a write lands nowhere. The parser is never told, since it
has no backpressure.

Resets
------

Both reset inputs are asynchronous. Each passes through a two-flop
synchronizer in its own domain for assertion and release alike, and every
register uses a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - low over 4 rising edges of ``clk_core``
     - Every pipeline valid bit, all results in flight, every OR mask in all
       eight tiles, the default action, the memory test, the isolation state
       (to isolated)
     - Comparators, term masks, the action table, the power sequencer
   * - ``rst_pm_n``
     - low over 4 rising edges of ``clk_pm``
     - The power sequencer, which returns to isolation and switched reset
       requested
     - Everything on ``clk_core``

Core reset
~~~~~~~~~~

Let F be the first rising edge of ``clk_core`` at which ``rst_core_n`` is
sampled low. Packets accepted at F and F+1 may be lost, and results due at F
and F+1 still appear, each one correct. From edge F+2 on, ``res_valid`` is
low and the key port is closed. A configuration write accepted at F or F+1
may land in part. Since every OR mask is cleared, this changes no result.

Let R be the first rising edge at which ``rst_core_n`` is sampled high again.
The key port opens at edge R+7: a packet presented at R+7 is accepted, and
every packet before it is dropped.

After a core reset every filter matches nothing, so a lookup gets the default
action, which is all zeros. Filters 0 to 127 must be reloaded. When the power
sequencer is on, tiles 4 to 7 accept writes from R+7 as tiles 0 to 3 do.

A core reset does not touch ``clk_pm`` logic. ``pm_off_ack`` keeps its value.

Power sequencer reset
~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_pm`` alone asks for isolation and the switched reset, and then
runs the power-up sequence again (see `Power handshake`_). The core side
applies the clamps of both columns before it resets tiles 4 to 7, so every
lookup is evaluated either with all eight tiles or with tiles 0 to 3 alone.
Tiles 0 to 3 keep their filters and keep working throughout, and the key port
stays open. Filters 64 to 127 must be reloaded once ``pm_off_ack`` is low
again.

Both resets
~~~~~~~~~~~

The two resets may be applied and released in any order and at any phase.
The outcome is that of each reset on its own domain.

Power handshake
---------------

The board controls ``VDD_SW``, which feeds tiles 4 to 7 (filters 64 to 127).

.. list-table::
   :header-rows: 1

   * - State
     - ``pm_off_ack``
     - Tiles 4 to 7
     - Leaves when
   * - On
     - 0
     - live, writable
     - ``pm_off_req`` is high or ``pm_pgood`` is low
   * - Powering down
     - 0
     - isolated, then held in reset
     - both steps are acknowledged by the core side
   * - Off
     - 1
     - isolated and held in reset, writes dropped
     - ``pm_off_req`` is low and ``pm_pgood`` is high
   * - Powering up
     - 1
     - reset released, then isolation released
     - both steps are acknowledged by the core side

After ``rst_pm_n`` the sequencer starts in Off with ``pm_off_ack`` high.

The sequence, once begun, always completes. ``pm_off_ack`` rises at most 16
``clk_pm`` cycles after ``pm_off_req`` rises (or ``pm_pgood`` falls) in On,
and falls at most 16 ``clk_pm`` cycles after the later of ``pm_off_req``
falling and ``pm_pgood`` rising in Off. The board must keep ``VDD_SW`` up and
``pm_pgood`` high until ``pm_off_ack`` is high.

Isolation clamps force the matches and scan outputs of tiles 4 to 7 to zero.
The clamps of column 3 (tiles 5 and 7) follow those of column 2 (tiles 4 and
6) one cycle later, so every lookup sees all four switched tiles live or all
four isolated. While the switched tiles are isolated, a lookup's result
depends on filters 0 to 63 alone.

Writes to tiles 4 to 7 are dropped while they are held in reset. That is the
case whenever ``pm_off_ack`` has been high for 8 ``clk_pm`` cycles, and never
from the first ``clk_core`` edge after ``pm_off_ack`` is seen low at the end
of a power-up. Writes in between may land or not.

Memory test
-----------

``bist_run`` is synchronous to ``clk_core``.

1. At the first edge at which ``bist_run`` is sampled high, the key port
   closes. Every packet accepted earlier gets its result and every write
   accepted earlier lands.
2. After 12 cycles, when the pipeline has drained, the March C- runs over all
   128 words with all-zero and all-one data: up w0, up r0 w1, up r1 w0,
   down r0 w1, down r1 w0, up r0. That is 1,280 operations, one per cycle.
3. Once started, the March runs to its end whatever ``bist_run`` does.
4. At the end ``bist_done`` rises and ``bist_fail`` gives the outcome. Both
   hold while ``bist_run`` stays high. ``bist_done`` falls after the first
   edge at which ``bist_run`` is sampled low (it is a one-cycle pulse when
   ``bist_run`` was already low).
5. The key port opens again at the first edge after ``bist_done`` has
   fallen.

The table reads all zeros afterwards and must be reloaded. The default
action, the tiles and the power state are untouched. A core reset ends a
March at once and clears ``bist_done`` and ``bist_fail``. A March from
``bist_run`` rising to ``bist_done`` takes 1,293 to 1,300 cycles.

Tile ports
----------

``pfe_tile`` is hardened once and placed eight times. Its ports are on the
edges that the top's floorplan needs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - channel
     - Core clock
   * - ``tile_rst``
     - in
     - 1
     - channel
     - Synchronous reset, active high. Clears the valid pipeline and every OR
       mask.
   * - ``tile_id``
     - in
     - 3
     - channel
     - Tile number, tied at the top
   * - ``kin_valid``
     - in
     - 1
     - left
     - A lookup key is present
   * - ``kin_wr``
     - in
     - 1
     - left
     - A decoded tile write is present (never the raw ``key_cfg``)
   * - ``kin_wr_tile``
     - in
     - 3
     - left
     - Tile that the write is for
   * - ``kin_wr_addr``
     - in
     - 8
     - left
     - Tile word address
   * - ``kin_data``
     - in
     - 512
     - left
     - Key, or write data in ``[63:0]``
   * - ``kout_*``
     - out
     - as ``kin_*``
     - right
     - The tile's key register, passed to the next tile one cycle later
   * - ``match``
     - out
     - 16
     - channel
     - Filter results of the lookup in the last stage, zero for any other
       packet and from the first edge at which ``tile_rst`` is sampled high
   * - ``scan_en``
     - in
     - 1
     - channel
     - Scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - channel
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - channel
     - Scan chain outputs

A tile registers ``kin_*`` at the edge after the previous tile (or the top's
input register) did, and drives ``match`` four edges after its own key
register loads. ``kin_valid`` and ``kin_wr`` are never high together. On a
configuration packet only ``kout_data[63:0]`` is loaded, and the rest keeps the
last lookup's key. Tile t's
column is 0 for tiles 0 and 2, 1 for tiles 1 and 3, 2 for tiles 4 and 6, and 3
for tiles 5 and 7. A write for another tile passes through unchanged.

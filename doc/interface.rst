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
       from the core reset alone. Low in functional use. The power handshake
       runs as in functional use, but ``pm_off_ack`` then does not mean
       that the tiles are isolated, and ``VDD_SW`` must stay up.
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
not interpret the record and returns it as written, except bits ``[23:16]``,
which from release 1.4 carry the match field. The table entries and the
default action still store these bits as written, but no longer return them.
Release 1.3 and its RTL return bits ``[23:16]`` as written, like the rest of
the record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - Capture (1) or drop (0)
   * - ``[15:1]``
     - Snap length in bytes
   * - ``[23]``
     - Match: 1 when a filter matched and the record is its table entry, 0
       when the record is the default action
   * - ``[22:16]``
     - Number of the filter that matched (its bit of the match vector,
       16t + f), 0 when none matched
   * - ``[31:24]``
     - DMA queue
   * - ``[63:32]``
     - Action tag

The result of a lookup is the entry of the lowest-numbered filter that
matched. When no filter matched, it is the default action register, which
resets to all zeros (drop). From release 1.4, a lookup whose lowest matching
filter is 37 (filter 5 of tile 2) gets entry 37 with bits ``[23:16]`` at
``0xA5``, and a lookup that matches nothing gets the default action with
bits ``[23:16]`` at zero. The table itself is not cleared by reset and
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

Both reset inputs are asynchronous at the pins. Each passes a two-flop
synchronizer on its own clock, for assertion and release alike, and every
register that a reset clears has a synchronous reset. The edges below are used
throughout this section.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Clock
     - Definition
   * - F
     - ``clk_core``
     - First rising edge at which ``rst_core_n`` is sampled low
   * - R
     - ``clk_core``
     - First rising edge after F at which ``rst_core_n`` is sampled high
   * - P
     - ``clk_pm``
     - First rising edge at which ``rst_pm_n`` is sampled low
   * - Q
     - ``clk_pm``
     - First rising edge after P at which ``rst_pm_n`` is sampled high

The core reset acts at the edges F+2 to R+1 and the tiles take it one edge
later, because ``tile_rst`` is registered once more. The sequencer is held in
reset at the edges P+2 to Q+1.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Low at 4 rising edges of ``clk_core`` (a pulse of unknown phase needs 3.4 ns)
     - Every valid bit of the pipeline and every result in flight, the OR
       masks of all eight tiles, the default action (to zero), the memory
       test with ``bist_done`` and ``bist_fail``. While it acts, tiles 4 to
       7 are isolated and held in reset.
     - Comparators, term masks, the action table, the power sequencer and
       ``pm_off_ack``
   * - ``rst_pm_n``
     - Low at 4 rising edges of ``clk_pm`` (a pulse of unknown phase needs 40.1 ns)
     - The power sequencer, which returns to Off once the core side
       reports the switched reset, and through it the OR masks of tiles 4
       to 7
     - Tiles 0 to 3, the key port, the action table, the default action and
       the memory test

Minimum length
~~~~~~~~~~~~~~

The minimum counts the rising edges at which the pin is sampled low with setup
and hold met. A pulse of unknown phase covers four such edges when it lasts
four periods plus the first flop's setup and hold, which we round up to
3.4 ns for ``rst_core_n`` and 40.1 ns for ``rst_pm_n``. A core reset needs
``clk_core`` alone. A ``clk_pm`` reset needs both clocks, because the core side
applies the isolation and the switched reset that the sequencer asks for.

The logic needs less. Every ``clk_core`` register that the core reset clears
takes it at F+2 (the tiles at F+3), and the clock gates in front of those
registers open on reset. No pipeline has to drain and nothing on ``clk_pm``
answers a core reset, so one edge is enough and four leave three of margin.

For ``rst_pm_n`` the handshake sets the need. At P+2 the sequencer asks for
isolation and the switched reset. The core side applies both within six
``clk_core`` cycles (5 ns), less than one ``clk_pm`` period, so its report of
the switched reset is sampled at P+3, and the sequencer enters Off at P+5.
From On, the sequencer never enters Off before P+3, whether it is still in
reset or not, and after its release it waits for the report as in a power-down. So
one edge is enough, and four leave three of margin.

Ports during a reset
~~~~~~~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Port
     - Logic behind it
     - Closed
   * - ``key_valid`` and the key bundle
     - Input register, sideband, tiles
     - From F+2 to R+6. A packet presented there is dropped, lookup or
       write.
   * - Writes to tiles 4 to 7
     - Tiles 4 to 7
     - While they are held in reset, and from P+3 to Q+2 after a
       ``clk_pm`` reset. In ``test_mode`` only the core reset holds them,
       so writes land whatever the sequencer's state.
   * - ``bist_run``
     - Memory test
     - From F+2 to R+1. A request that is low again by R+2 is lost.
   * - ``pm_off_req``, ``pm_pgood``
     - Power sequencer
     - From P+2 to Q+1. Their levels before Q are ignored.
   * - The sequencer's requests, at the core side
     - Isolation and switched reset of tiles 4 to 7
     - From F+2 to R+1, while both are held applied and reported to the
       sequencer

Core reset
~~~~~~~~~~

A lookup accepted at edge E is due at E+11, when ``res_valid`` rises for it.
Results due at F and F+1 still appear, each one whole and correct. From F+2
``res_valid`` stays low until the first lookup accepted at R+7 or later
returns, so every lookup accepted from F-9 to F+1 is lost. The key port drops
every packet presented from F+2 to R+6 and opens at R+7, so a packet presented
at R+7 is accepted.

Every write accepted at F-8 or earlier has landed whole. A write accepted
from F-7 to F+1 may be lost or land in part, for example a comparator with
its new select and mask and its old constants. The OR masks and the default
action are cleared anyway, but comparators, term masks and action entries
are kept, so software writes again every such word that it sent from F-7 on.

After R+7 every filter matches nothing and a lookup gets the default action,
which is zero. Filters 0 to 127 must be reloaded. When the power sequencer is
on, tiles 4 to 7 accept writes from R+7 as tiles 0 to 3 do.

A core reset ends a March at once and clears ``bist_done`` and
``bist_fail``. The table then holds whatever the March had written, so every
entry must be written again. ``bist_run`` is sampled again from R+2, so a
request held through the reset starts a new March at R+2, and the key port
stays closed until that March is over.

A core reset does not touch ``clk_pm`` logic. While it acts, the core side
holds tiles 4 to 7 isolated and in reset and reports both to the sequencer,
and from R+2 it follows the sequencer's requests again. So a power-down under
way goes on, sometimes sooner, and ``pm_off_ack`` still rises within 16
``clk_pm`` cycles of the request. A power-up under way waits for the core
reset, and ``pm_off_ack`` falls at most 16 ``clk_pm`` cycles after the later
of R and the request. In On and in Off ``pm_off_ack`` keeps its value.

Power sequencer reset
~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_pm`` alone puts the sequencer into the second step of a
power-down at P+2: it asks for isolation and the switched reset. The core
side applies the clamps of both columns and then resets tiles 4 to 7, within
six ``clk_core`` cycles of P+2, so every lookup is evaluated either with all
eight tiles or with tiles 0 to 3 alone. The sequencer enters Off once the
core side reports the switched reset. From On, ``pm_off_ack`` rises at P+5,
or from P+3 on where a core reset acted in the ``clk_pm`` cycle before P,
since the core side reports the switched reset then too. It never rises
before P+3, and once high it stays high until the sequencer leaves reset. In
Off it stays high, and during a power-up it falls at P+2 and rises again by
P+5.

From On, writes to tiles 4 to 7 and lookups accepted before P+1 are served
as in On. From P+1 to P+3 a write may land or not, and a lookup may see all
eight tiles or tiles 0 to 3 alone. Writes to tiles 4 to 7 accepted between
P+3 and Q+2 are dropped, and they stay dropped after Q+2 while the sequencer
stays in Off.

Tiles 0 to 3 keep their filters and keep working throughout. The key port
stays open, so a lookup or a write to tiles 0 to 3 in the first ``clk_core``
cycle after ``rst_pm_n`` rises is accepted as in any other cycle. The OR masks
of tiles 4 to 7 are cleared, and filters 64 to 127 must be reloaded once
``pm_off_ack`` is low again.

The sequencer acts on ``pm_off_req`` and ``pm_pgood`` as sampled from Q on.
When the board asks for power at Q (``pm_off_req`` low and ``pm_pgood``
high), the sequencer runs the power-up sequence and ``pm_off_ack`` falls at
most 16 ``clk_pm`` cycles after Q. A request first sampled at Q+1 or later is
served after that power-up, as if it had come in On. For example,
``pm_off_req`` rising just after Q lets ``pm_off_ack`` fall at Q+8 and rise
again at Q+15, while ``pm_off_req`` raised with the release, so that Q samples
it, keeps the sequencer in Off.

Both resets
~~~~~~~~~~~

The two resets may be applied and released in any order and at any phase.
The outcome is that of each reset on its own domain. At power-up
the state of tiles 4 to 7 is undefined until P+2 (in ``test_mode``, until
the core reset acts), and ``pm_off_ack`` until
P+5. Tiles 4 to 7 are loaded only once ``pm_off_ack`` has fallen.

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

After ``rst_pm_n`` the sequencer starts in Off with ``pm_off_ack`` high (see
`Power sequencer reset`_).

A level of ``pm_off_req`` or ``pm_pgood`` that a ``clk_pm`` edge samples is
acted on (10.1 ns covers an edge at any phase). A shorter one may be missed.

The sequence, once begun, always completes. ``pm_off_ack`` rises at most 16
``clk_pm`` cycles after ``pm_off_req`` rises (or ``pm_pgood`` falls) in On,
and falls at most 16 ``clk_pm`` cycles after the later of ``pm_off_req``
falling and ``pm_pgood`` rising in Off, or after ``pm_off_ack`` rises, where
both already hold then. The board must keep ``VDD_SW`` up and ``pm_pgood``
high until ``pm_off_ack`` is high. Once it has asked for power, the board
keeps ``VDD_SW`` up and ``pm_pgood`` high until ``pm_off_ack`` has fallen,
since the power-up runs to its end first.

Isolation clamps force the matches and scan outputs of tiles 4 to 7 to zero.
The clamps of column 3 (tiles 5 and 7) follow those of column 2 (tiles 4 and
6) one cycle later, so every lookup sees all four switched tiles live or all
four isolated. While the switched tiles are isolated, a lookup's result
depends on filters 0 to 63 alone.

Writes to tiles 4 to 7 are dropped while they are held in reset. That is the
case once ``pm_off_ack`` has been high for 8 ``clk_pm`` cycles of a
power-down, for as long as the sequencer stays in Off, and never from the
first ``clk_core`` edge after ``pm_off_ack`` is seen low at the end of a
power-up. Writes from the start of a power-down until they are dropped
may land or not. During a power-up ``pm_off_ack`` stays high while the
switched reset is already released (about two ``clk_pm`` cycles after the
sequence leaves Off, or after ``rst_pm_n`` ends), so writes between the
start of a power-up and that edge may land or not too.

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
   fallen. If ``bist_run`` is sampled high at that edge, the port stays
   closed and a new March starts there.

The table reads all zeros afterwards and must be reloaded. The default
action, the tiles and the power state are untouched. A core reset ends a
March at once and clears ``bist_done`` and ``bist_fail``. A March takes
1,293 cycles, counted from the first edge that samples ``bist_run`` high to
the first edge that samples ``bist_done`` high.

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

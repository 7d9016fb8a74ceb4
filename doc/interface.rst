Saluzzo-ICP interface specification
===================================

Saluzzo-ICP renders one tile of a surfel map into a 64 by 128 index image,
then associates each pixel of a scan with the surfel at that pixel and
accumulates the point-to-plane normal equations. This document gives what is
seen at the ports and registers of ``saluzzo_icp``, in enough detail to build
a bit-exact model and a self-checking testbench from it. Sizes and timing
targets are derived in the design plan.

All times in cycles are cycles of ``clk`` unless stated otherwise.

Several builds are specified. Release 1.3 is release 1.2 with a count of
gate rejects per tile in the results, made as an ECO. Releases 1.4 and 1.5
have the function of release 1.3, and release 1.6 adds a flag for a clamp
of the weighted squared error, also made as an ECO. Release 1.7 has the
function of release 1.6 and two register port rules of its own, for a
``STATUS`` clear during a core reset and for the request fields under a
configuration reset. The builds differ only as `Builds`_ gives.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz. Releases 1.4 to 1.7 are laid out for 1.1 GHz.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``cfg_clk``
     - in
     -
     - Configuration clock, 250 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration reset, active low.
   * - ``surfel_valid``
     - in
     - clk
     - A surfel is offered on ``surfel_data``.
   * - ``surfel_ready``
     - out
     - clk
     - The block takes the offered surfel in this cycle. Registered.
   * - ``surfel_last``
     - in
     - clk
     - The offered surfel is the last of the tile.
   * - ``surfel_data[127:0]``
     - in
     - clk
     - Surfel word, see `Surfel word`_.
   * - ``pixel_valid``
     - in
     - clk
     - A scan pixel is present. Valid only, no back-pressure.
   * - ``pixel_first``
     - in
     - clk
     - The pixel is the first of a tile's scan.
   * - ``pixel_vertex[47:0]``
     - in
     - clk
     - Vertex p: x in [15:0], y in [31:16], z in [47:32], signed, LSB 1/256 m.
   * - ``pixel_normal[35:0]``
     - in
     - clk
     - Normal n_p: x in [11:0], y in [23:12], z in [35:24], signed Q1.11.
   * - ``map_ready``
     - out
     - clk
     - The index image is complete and the block associates pixels. Registered.
   * - ``pair_valid``
     - out
     - clk
     - A pair record is on ``pair_data``. Registered.
   * - ``pair_data[63:0]``
     - out
     - clk
     - Pair record, see `Pair record`_. Registered.
   * - ``reg_req``
     - in
     - cfg_clk
     - Request level of the register port.
   * - ``reg_write``
     - in
     - cfg_clk
     - 1 for a write, 0 for a read. Held while ``reg_req`` is high.
   * - ``reg_addr[7:0]``
     - in
     - cfg_clk
     - Word address. Held while ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - Write data. Held while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - cfg_clk
     - Acknowledge level. Registered.
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high. Registered.
   * - ``dft_scan_en``
     - in
     - both
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``dft_test_mode``
     - in
     - both
     - Test mode. Bypasses the reset synchronizers with the reset pins.
   * - ``dft_scan_in[7:0]``
     - in
     - both
     - Scan chain inputs.
   * - ``dft_scan_out[7:0]``
     - out
     - both
     - Scan chain outputs. Held at 0 in the RTL; the chains are stitched
       in layout.

Every output is driven from a register. In functional mode
``dft_scan_en`` and ``dft_test_mode`` are held at 0.

The ``surfel_`` and ``pixel_`` ports and ``map_ready`` enter on the west
edge, the ``pair_`` ports leave on the east edge, and the register port,
clocks, resets and test ports use the north edge.

Data formats
------------

Surfel word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - q_x
     - signed, LSB 1/256 m
   * - [31:16]
     - q_y
     - signed, LSB 1/256 m
   * - [47:32]
     - q_z
     - signed, LSB 1/256 m
   * - [59:48]
     - nq_x
     - signed Q1.11
   * - [71:60]
     - nq_y
     - signed Q1.11
   * - [83:72]
     - nq_z
     - signed Q1.11
   * - [127:84]
     - attributes
     - stored with the surfel, not used by the block

The surfel is already rotated into the predicted sensor frame.

Index entry
~~~~~~~~~~~

Each index bank word is 39 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [38:29]
     - surfel ID
   * - [28:13]
     - range key
   * - [12]
     - valid
   * - [11:0]
     - always written 0

Pair record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [12:0]
     - pixel index
     - row x 128 + col; 0 for a skipped pixel
   * - [13]
     - skipped
     - the pixel was not associated (early or spacing error)
   * - [14]
     - framing
     - the pixel carried ``pixel_first`` in mid-tile
   * - [15]
     - reserved
     - 0
   * - [25:16]
     - surfel ID
     - ID of the index entry; 0 without a hit
   * - [26]
     - hit
     - the index entry of the pixel was valid
   * - [27]
     - normal pass
     - the normal gate passed; 0 without a hit
   * - [28]
     - distance pass
     - the distance gate passed; 0 without a hit
   * - [29]
     - inlier
     - hit, normal pass and distance pass
   * - [31:30]
     - reserved
     - 0
   * - [47:32]
     - residual
     - signed, LSB 1/256 m; 0 without a hit
   * - [55:48]
     - weight
     - unsigned Q1.7; 0 unless inlier
   * - [63:56]
     - tile
     - bits [7:0] of the tile counter when the pixel is classified; a pixel
       after a tile's last pixel carries the next tile's number

A skipped pixel's record has every field 0 except ``skipped`` and
``tile``.

Tile sequence
-------------

The block runs phases in a fixed order. Render and associate never
overlap, because both use the same memories.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``surfel_ready``
     - ``map_ready``
     - Ends when
   * - reset
     - 0
     - 0
     - the synchronized core reset is released
   * - sweep
     - 0
     - 0
     - all 2,048 addresses of the four index banks are written invalid
   * - render
     - credit
     - 0
     - the end-of-tile token has left the projection, the render queue is
       empty and every index lane is idle
   * - associate
     - 0
     - 1
     - the 8,192nd associated pixel of the tile has been taken

After the associate phase the block returns to render. ``map_ready`` is 1
exactly while the phase is associate, delayed by its output register.
``surfel_ready`` can be 1 only in the render phase, and only until the
surfel with ``surfel_last`` has been taken. The sweep ends, and the render
phase begins, at most 2,051 cycles after ``rst_n`` rises.

Render
~~~~~~

A surfel is taken in a cycle with ``surfel_valid`` and ``surfel_ready``
both 1. Its ID is the number of surfels taken before it in the tile,
counting from 0. A surfel with ID below 1,024 is written to surfel bank
ID[1:0] at address ID[9:2] and projected. A surfel with ID 1,024 or more
is dropped: it is neither stored nor rendered, and it increments the
dropped-surfel counter. Its ``surfel_last`` still ends the tile.

The projection of a stored surfel (all arithmetic exact on integers,
``>>`` a right shift of a non-negative value):

1. Range key. S = q_x² + q_y² + q_z². key = min(S >> 12, 65535), LSB
   1/16 m².
2. Column. a_x = \|q_x\|, a_y = \|q_y\|. swap = (a_y > a_x).
   lo = swap ? a_x : a_y, hi = swap ? a_y : a_x.
   t = 1024 if hi = 0, else floor(lo x 1024 / hi), so 0 <= t <= 1024.
   c = the number of k in 1..15 with t >= T[k], where T = 50, 101, 152,
   204, 256, 311, 366, 424, 484, 547, 614, 684, 759, 840, 928
   (round(1024 x tan(k x pi / 64))).
   quadrant = 0 for q_x >= 0 and q_y >= 0, 1 for q_x < 0 and q_y >= 0,
   2 for q_x < 0 and q_y < 0, 3 for q_x >= 0 and q_y < 0.
   p = 31 - c if swap differs from quadrant[0], else c.
   col = quadrant x 32 + p.
3. Elevation. D = q_x² + q_y², N = q_z². R = 2^20 - 1 if N >= D, else
   floor(N x 2^20 / D). E = -R if q_z < 0, else R, a 21-bit signed value.
4. Row. With the ring table's lower edges L[0..63] and the upper edge U
   (21-bit signed, see `Registers`_): r = 0, then for b = 5 down to 0,
   r = r + 2^b if L[r + 2^b] <= E. The search is defined by these steps,
   also for a table that is not ascending.
5. Outside. The surfel is outside the tile if D = 0, or E < L[0], or
   E >= U. An outside surfel is stored but not rendered.

A rendered surfel is depth-tested into index bank (row + col)[1:0] at
address {row, col[6:2]}. It replaces the entry there if the entry is not
valid, or if {key, ID} is below the entry's {key, ID} as a 26-bit
unsigned number. After the render phase every pixel's entry therefore holds
the smallest {key, ID} of the surfels rendered at that pixel, whatever
their order, and is invalid where none was.

The render queue holds 32 surfels between the projection and the index
banks. Outside and dropped surfels do not enter it. ``surfel_ready`` is 1
when the queue has room for every surfel in the projection and one more. A
depth test holds its bank for two cycles; in each cycle the oldest queued
surfel whose bank is free is issued. A cycle in which the queue holds a
surfel and none is issued increments the render-conflict counter.

Render rate. The requirement is that rendering sustains at least 0.75
surfels per cycle over a tile despite index-bank conflicts, which is 1,365
cycles for 1,024 surfels from the first surfel taken to ``map_ready``
rising, whatever the tile. The design meets it when the surfels spread over
the bank classes, as in a one-column tile in any depth order, a run from
one pole or wall, or a tile with 75% of its surfels in one column. It
misses it for tiles that crowd one bank class. Because a depth test holds
its bank for two cycles, the surfels on pixels of one bank class are issued
at most one every two cycles, so a tile with more than about two thirds of
its surfels in one class takes more than 1,365 cycles. Such tiles come from
a close object or a surface seen along one ray. 1,024 surfels on one pixel,
or on pixels of their own in one bank class, take 2,070 cycles (0.49
surfels a cycle), and the spread tile of the bench's workload run takes
1,051 cycles.

Associate
~~~~~~~~~

A pixel is taken in every cycle with ``pixel_valid`` 1 while the core is
out of reset; ``pixel_valid`` is ignored while the core is in reset. Every
pixel taken gets exactly one record. The record is captured into the output
register 16 clock edges after the pixel is captured into the input
register, so a pixel on the pixel ports in cycle n has its record on
``pair_valid`` and ``pair_data`` in cycle n + 17. Records appear in the
order of their pixels.

A pixel on the pixel ports in cycle n is classified by the phase that
``map_ready`` shows in cycle n + 2. A taken pixel is classified in this
order:

1. Spacing error: it comes fewer than ``ASSOC_INTERVAL`` cycles after the
   previous taken pixel. It is skipped and counted as a spacing error.
2. Early: the phase is not associate, or the phase is associate and no
   pixel of this phase has started the tile and this pixel has no
   ``pixel_first``. It is skipped and counted as an early pixel.
3. Associated. A pixel with ``pixel_first`` while the tile has not
   started starts it and gets pixel index 0. Every later associated pixel
   gets the next index. A pixel with ``pixel_first`` after the tile has
   started is counted as a framing error, gets the framing flag and is
   otherwise an ordinary pixel.

A skipped pixel does not advance the pixel index. After the associated
pixel with index 8,191 the phase ends, the tile counter increments, and
every later pixel is early until the next associate phase.

An associated pixel with index i has row = i[12:7] and col = i[6:0], and
reads its entry from index bank (row + col)[1:0] at address
{row, col[6:2]}. The entry is rewritten invalid right after the
read, so the next render starts from an empty image without a sweep.

If the entry is valid (hit), its surfel q, n_q is read from the surfel
banks and (all arithmetic exact on signed integers, ``>>>`` an arithmetic
right shift, which rounds toward minus infinity):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - d
     - p - q, per axis
   * - normal pass
     - n_p · n_q >= ``NORMAL_COS`` x 2048
   * - distance pass
     - d_x² + d_y² + d_z² <= ``DIST_SQ`` (unsigned)
   * - residual
     - sat16((n_q · d) >>> 11), saturated to -32768..32767
   * - inlier
     - normal pass and distance pass
   * - weight w
     - 128 if \|residual\| <= ``HUBER_K``, else
       floor(128 x ``HUBER_K`` / \|residual\|); 0 unless inlier
   * - c
     - p × n_q: c_x = p_y nq_z - p_z nq_y, c_y = p_z nq_x - p_x nq_z,
       c_z = p_x nq_y - p_y nq_x
   * - J_0..J_2
     - sat12((c_i + 2^13) >>> 14), rounded half up, saturated to
       -2048..2047
   * - J_3..J_5
     - nq_x, nq_y, nq_z

Without a hit the record carries only the pixel index, framing and tile,
and the pixel adds nothing but 0 terms to the accumulators.

Accumulation
~~~~~~~~~~~~

Each associated pixel adds one term to each of 28 accumulators and its
inlier flag to the inlier count:

.. list-table::
   :header-rows: 1

   * - Terms
     - Accumulators
     - Term added
   * - 0..20
     - H_ij, i <= j, in the order (0,0), (0,1) .. (0,5), (1,1) .. (1,5),
       .. (5,5)
     - (w x J_i x J_j) >>> 7
   * - 21..26
     - b_i, i = 0..5
     - (w x J_i x residual) >>> 7
   * - 27
     - e
     - (w x residual²) >>> 7

Each accumulator is a 40-bit signed register that saturates:
acc = min(max(acc + term, -2^39), 2^39 - 1). The inlier count is 14 bits.
Skipped pixels add nothing.

A tile has at most 1,024 hits, because every stored surfel holds at most
one index entry and an entry is rewritten invalid when it is read. One hit
adds at most 2^22 in magnitude to an H term, 2^26 to a b term and 2^30 to
e, and never a negative term to e. Over a tile each H term therefore stays
within ±2^32 and each b term within ±2^36, and no accumulator can reach
-2^39. Only e can reach a bound, and only the upper one, from its 512th hit
at the earliest.

Release 1.6 flags the clamp of e. The saturation flag of a tile is 1 if
any of its pixels found e + term above 2^39 - 1, where e is the value before
the pixel. A sum of exactly 2^39 - 1 is not a clamp. Because of the bounds
above, the flag covers every clamp that a tile can make.

Release 1.3 also counts the hits that each gate turns away. An associated
pixel with a hit adds 1 to the normal reject count if its normal test
fails, and 1 to the distance reject count if its distance test fails, so a
hit that fails both tests counts in both. A skipped pixel and a pixel
without a hit count in neither, and a pixel with the framing flag counts
as any other associated pixel. The normal reject count of a tile is
therefore the number of its records with hit 1 and normal pass 0, and the
distance reject count the number with hit 1 and distance pass 0. Both
counts are 14 bits and never wrap, because a tile has at most 1,024 hits.

After the last associated pixel of the tile has added its terms, the 28
accumulators, the inlier count, the reject counts (release 1.3), the
saturation flag (release 1.6) and the tile number are copied into the
result registers, the results-ready bit is set, and the accumulators, the
counts and the flag restart from 0. The copied flag includes the clamp of
the tile's last pixel. If the results-ready bit was already set and is not
cleared in the same cycle, the overrun bit is set as well. Results ready is
set at most ``ASSOC_INTERVAL`` + 22 cycles (26 at an interval of 4) after
the tile's last pixel is on the pixel ports.

Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds all four until it sees ``reg_ack`` high. ``reg_rdata`` then holds the
read value, or 0 after a write. The host lowers ``reg_req``, and the block
lowers ``reg_ack``. The host starts no new request until it has seen
``reg_ack`` low. The access itself is performed on ``clk``. Outside a core
reset, its sweep and a configuration reset, ``reg_ack`` rises at most 9
``cfg_clk`` cycles after ``reg_req`` rises.

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Writes to read-only fields are ignored. Signed fields read back sign
extended to 32 bits, other fields zero extended. Counters count from the
core reset and wrap. A counter shows an event at most 3 cycles after its
pixel is on the pixel ports or its surfel is taken, and a render-conflict
cycle 2 cycles after that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 40 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [31:16] 0x5A1C, [15:8] version v (see `Builds`_), [2:0]
       ``ASSOC_INTERVAL``
     - 0x5A1C_0v0n
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - [0] results ready (W1C), [1] overrun (W1C), [2] core reset seen
       (W1C), [5:4] phase (0 sweep, 1 render, 2 associate), [31:16] tile
       counter
     - see text
   * - 0x02
     - ``NORMAL_COS``
     - RW
     - [11:0] cosine threshold, signed Q1.11
     - 0x6EE
   * - 0x03
     - ``DIST_SQ``
     - RW
     - [31:0] squared distance threshold, LSB 1/65536 m²
     - 0x0001_0000
   * - 0x04
     - ``HUBER_K``
     - RW
     - [15:0] Huber threshold, LSB 1/256 m
     - 0x0020
   * - 0x05
     - ``RING_TOP``
     - RW
     - [20:0] upper edge U of row 63, signed
     - 0x0F_FFFF
   * - 0x08
     - ``CONFLICTS``
     - RO
     - [31:0] render-conflict cycles
     - 0
   * - 0x09
     - ``DROPPED``
     - RO
     - [15:0] dropped surfels
     - 0
   * - 0x0A
     - ``EARLY``
     - RO
     - [15:0] early pixels
     - 0
   * - 0x0B
     - ``FRAMING``
     - RO
     - [15:0] framing errors
     - 0
   * - 0x0C
     - ``SPACING``
     - RO
     - [15:0] spacing errors
     - 0
   * - 0x40 + r
     - ``RING[r]``
     - RW
     - [20:0] lower edge L[r] of row r, signed, r = 0..63
     - 0
   * - 0x80 + 2t
     - ``RESULT_LO[t]``
     - RO
     - [31:0] bits [31:0] of result t, t = 0..27
     - 0
   * - 0x81 + 2t
     - ``RESULT_HI[t]``
     - RO
     - bits [39:32] of result t, sign extended
     - 0
   * - 0xB8
     - ``RESULT_INLIERS``
     - RO
     - [13:0] inlier count of the result tile, [16] ``SATURATED``, the
       saturation flag of the result tile (release 1.6)
     - 0
   * - 0xB9
     - ``RESULT_TILE``
     - RO
     - [15:0] tile counter value of the result tile
     - 0
   * - 0xBA
     - ``RESULT_NORMAL_REJECTS``
     - RO
     - [13:0] normal reject count of the result tile (release 1.3)
     - 0
   * - 0xBB
     - ``RESULT_DISTANCE_REJECTS``
     - RO
     - [13:0] distance reject count of the result tile (release 1.3)
     - 0

The tile counter counts finished associate phases since the core reset,
in 16 bits. The first tile after a core reset has tile number 0.

Builds
~~~~~~

.. list-table::
   :header-rows: 1

   * - Build
     - ``ID`` version
     - 0xBA and 0xBB
     - 0xB8 bit 16
   * - release 1.2
     - 0x01
     - unlisted, read 0 and ignore writes
     - 0
   * - releases 1.3, 1.4 and 1.5
     - 0x02
     - reject counts of the result tile
     - 0
   * - release 1.6
     - 0x03
     - reject counts of the result tile
     - saturation flag of the result tile
   * - release 1.7
     - 0x04
     - reject counts of the result tile
     - saturation flag of the result tile

Software tells the builds apart by the version. It reads the reject counts
only from version 0x02 on, and the saturation flag only from version 0x03.
The reject counts and the saturation flag follow the rules of the other
result registers. They are copied with the inlier count at the tile's end
and hold until the next tile's end, so the host reads them in the same
window as the other results. The next copy overwrites them even while
results ready is still set, and then sets overrun. Only the core reset
clears them.

The rules for a ``STATUS`` write whose request is pending during a core
reset (`Where requests meet`_) and for the held request fields under a
configuration reset (`Resets`_) hold from version 0x04 on. In earlier
builds such a write clears core reset seen after the sweep, and an access
that starts as the configuration reset arrives can take a partly cleared
address, direction or data. Everything else in this document holds for
every build.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Threshold write during association
     - Applies from some pixel on; which pixel is free, and one pixel can
       see the old value of one threshold and the new value of another.
       Software writes thresholds between tiles. A threshold write raised
       after results ready is set and acknowledged before the next tile's
       first pixel applies to every pixel of that tile.
   * - Ring table write during render
     - Applies from some surfel on; which surfel is free. Software writes
       the ring table between tiles. A ring table write raised after
       ``map_ready`` rises and acknowledged before the next tile's first
       surfel is taken applies to every surfel of that tile.
   * - Result read during accumulation
     - Reads the result registers of the previous tile, never the running
       accumulators or counts.
   * - Result read in the cycle of a copy
     - Returns the old or the new word; which is free. The two halves of
       a term can therefore come from different tiles, which the host
       avoids by reading all results between the results-ready bit being
       set and the next tile's end, then clearing the bit.
   * - ``STATUS`` write clearing results ready in the cycle of a copy
     - The copy wins: results ready stays 1, and overrun is not set.
   * - ``STATUS`` write clearing overrun in the cycle a copy sets it
     - The copy wins: overrun stays 1.
   * - ``STATUS`` write clearing core reset seen, performed during a core
       reset or with its request pending while a core reset or its sweep
       runs
     - The reset wins: the bit stays 1. A request is pending from the time
       the ``clk`` side sees it, at most 4 ``cfg_clk`` and 3 ``clk`` cycles
       after ``reg_req`` rises, until it is performed. A request that waits
       for the sweep's end is pending through it.
   * - Counter read in the cycle it increments
     - Returns the old or the new value; which is free.
   * - Register request during a core reset or sweep
     - Waits, and is performed after the sweep.

Resets
------

Both resets are synchronized in their own domain and then used as
synchronous resets. A low level reaches the registers at the third rising
edge of the domain's clock after the pin falls, or the fourth if the first
capture is lost to metastability. In test mode the synchronizers are
bypassed by the pins.

``rst_n`` must be held low for at least four ``clk`` cycles. One
synchronized cycle resets the whole core, but until the reset arrives the
outputs keep running, and a shorter pulse can leave ``surfel_ready``,
``map_ready`` or ``pair_valid`` active after the release, where the point
processor and map fusion, reset by the same pin, would take them for the
new run.

``cfg_rst_n`` has no minimum length. Every low level that its synchronizer
captures resets the configuration side completely, and the reset is then
held for four more ``cfg_clk`` cycles, so a one-cycle pulse keeps the
``cfg_clk`` side in reset for five cycles (20 ns). The ``clk`` copy is
taken from the held reset, so the ``clk`` side is reset for four
``cfg_clk`` cycles or more, which is 16 ``clk`` cycles. A ``reg_ack`` that
is already high when the pin falls, or still unknown after power-up, is
lowered only when the reset reaches the port, so after a pulse of fewer
than four cycles the host waits for ``reg_ack`` low before its first
request, as it does between requests.

Core reset alone (``rst_n``):

- clears the pipelines, the render queue, the accumulators, the inlier and
  reject counts and the saturation flag of the running tile, the result
  registers, ``STATUS`` bits 0 and 1, the tile counter and all counters, and
  drops every record in flight;
- sets the core-reset-seen bit, which stays set until a write of 1 clears
  it (see `Where requests meet`_ for a write that waited through the
  reset);
- restarts the sweep, so ``surfel_ready`` and ``map_ready`` stay 0 for
  2,048 cycles and more after the release;
- leaves the configuration registers (``NORMAL_COS``, ``DIST_SQ``,
  ``HUBER_K``, ``RING_TOP``, ``RING``) and any register access in progress
  untouched. A request seen during the reset or the sweep is performed
  after the sweep. An access acknowledged before the reset completes with
  the data that it read before it.

Configuration reset alone (``cfg_rst_n``):

- clears the request level and the read data on ``cfg_clk`` and lowers
  ``reg_ack``. The held address, direction and write data are not cleared.
  They load only while the request level is low and was low in the
  ``cfg_clk`` cycle before, so they hold from before the request level
  rises until at least one ``cfg_clk`` cycle after it falls, whether it
  falls after the acknowledge or by this reset;
- reaches ``clk`` through the held ``cfg_clk`` reset, so the ``clk`` side
  is released only after the ``cfg_clk`` side has been released and the
  request level is already low, and the ``cfg_clk`` side starts a new
  access only after it has seen the reset acknowledge level of the ``clk``
  side. The ``clk`` side can still start a waiting access (one held back
  by the sweep, for example) in the few ``clk`` cycles before the cleared
  request level and the reset reach it. Such an access is performed whole
  with the host's address, direction and data and is not acknowledged. A
  write to a configuration register made this way is then overwritten by
  the reset, so only a ``STATUS`` write has an effect. Every other access
  that has not been performed is abandoned, and nothing else is written.
  None is performed, or repeated, after the release without a new request.
  An access that the host abandons by lowering ``reg_req`` with the reset
  is not acknowledged from then on. A request level that is still high when the pin
  is released is ignored until the host has lowered it, so the host lowers
  ``reg_req`` and raises it again to retry. A request raised after the
  release is served once the held reset ends;
- resets the configuration registers to their reset values. It does not
  touch the core's phases, pipelines, counters or results, nor the
  accumulators and saturation flag of the running tile.

Integration requirements
------------------------

- Map fusion counts records from the block's core reset, so it resets its
  record matcher with ``rst_n``.
- The point processor resets its tile sequencing with ``rst_n``: after a
  core reset it sends the tile again from its first surfel, and sends no
  pixel from the assertion of ``rst_n`` until ``map_ready`` next rises.
  Without this a core reset in mid-render shifts the surfel IDs, and a
  reset between ``surfel_last`` and the tile's scan leaves both sides
  waiting.
- The point processor sends pixels at most one every ``ASSOC_INTERVAL``
  cycles.
- The host clears results ready after reading each tile's results, within
  one tile time.

Interface
=========

Mollendo-ZROP is seen from outside through four north ports (one per depth
slice), the L2 read and write channels, an APB4 register port, two clocks with
their resets, a power-on reset, and the scan ports. This document gives every port, every
register and every rule that a testbench needs, including the outcome wherever
two requests can meet on one address or resource. The inner ports of
``zrop_slice`` are given at the end because the slice is also a hardened
partition with its own views.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - 943.3 ps (1.06 GHz), every depth and L2 path
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``apb_pclk``
     - in
     - 10 ns, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - APB reset, active low, asynchronous assertion
   * - ``por_n``
     - in
     - power-on reset, active low, asynchronous assertion

Each reset is synchronized in its own clock (asynchronous assertion,
deassertion after two flops) and then drives synchronous resets only. The
slices take a registered copy of the core reset, one flop under each slice.
``por_n`` is synchronized in ``core_clk``.

Minimum lengths. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must cover
   * - ``core_rst_n`` alone
     - 50 ns (5 ``apb_pclk`` periods, 54 ``core_clk`` periods)
     - two-flop synchronizer and one distribution flop in ``core_clk``,
       one cycle of synchronous reset in every slice, and the APB side
       seeing the core in reset through its reset synchronizer and a
       two-flop synchronizer and dropping the request of a pending access,
       which takes at most four ``apb_pclk`` edges (40 ns), so that the core
       finds the request low when it leaves reset
   * - ``apb_presetn`` alone
     - 50 ns (5 ``apb_pclk`` periods)
     - two-flop synchronizer in ``apb_pclk``, and the core side seeing the
       request line low through its synchronizer and dropping its
       acknowledge (at most four ``core_clk`` cycles), so that the APB
       side's copy of the acknowledge, which has no reset, is low before a
       new access can wait on it
   * - ``por_n``, with both others
     - 50 ns, overlapping both for the whole time
     - two-flop synchronizer and one flop in ``core_clk``, and both of the
       above

What each reset does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core alone
     - Clears the four slices (tags, pipelines, miss state), the metadata
       valid and dirty flops, the crossbar, the L2 arbiter's queues, the core
       side of the register crossing and the enable bit. The other core
       configuration copies (compare function, depth write, clear depth, both
       L2 bases) keep their values. Every ``north<s>_qp_ready`` stays low and no
       L2 request is made until software sets ``CTRL.ENABLE`` again. A register
       access that is pending on the APB side ends with ``apb_pslverr`` high.
       L2 read beats that were due are still counted, and are taken and
       dropped after the reset (see `L2 read channel`_).
   * - APB alone
     - Clears the APB side's transfer state. Its copies of the core's state
       (the status bits and the acknowledge) have no reset, so ``STATUS``
       shows the core from the first access after the reset. Traffic goes
       on with the core copies as they were. A write that was in flight either reaches its
       core copy whole or not at all.
   * - both, in any overlap
     - Both of the above. The count of due L2 read beats is kept, as after
       either reset alone.
   * - power-on (``por_n``)
     - Clears the counter of due L2 read beats. The chip asserts ``por_n``
       only at power-on, together with ``core_rst_n`` and ``apb_presetn`` and
       while L2's read channel is in reset too, so that L2 owes the unit
       nothing afterwards. After it, software writes every configuration
       register before it sets ``CTRL.ENABLE``.

No port accepts a transfer while the logic behind it is in reset:
``north<s>_qp_ready``, ``l2_rd_rsp_ready`` and ``apb_pready`` are low, and no
``l2_rd_req_valid``, ``l2_wr_valid`` or ``north<s>_res_valid`` is raised.

North ports
-----------

There are four copies, ``s`` = 0 to 3 from west to east. The raster engine
sends each tile pair to exactly one slice (its screen hash is outside this
block), and the unit relies on that.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``north<s>_qp_valid``
     - in
     - 1
     - quad-pair offered; it may fall, and ``qp_data`` may change, before the
       quad-pair is taken
   * - ``north<s>_qp_ready``
     - out
     - 1
     - quad-pair taken when both are high on a rising edge
   * - ``north<s>_qp_data``
     - in
     - 160
     - quad-pair, fields below
   * - ``north<s>_res_valid``
     - out
     - 1
     - one-cycle result, no back-pressure
   * - ``north<s>_res_data``
     - out
     - 18
     - result, fields below

Quad-pair fields (``qp_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [9:0]
     - ``tag``
     - returned in the result
   * - [31:10]
     - ``tp_addr``
     - tile-pair address (22 bits)
   * - [35:32]
     - ``quad``
     - quad index in the 8x8 tile, ``qx = quad[1:0]``, ``qy = quad[3:2]``
   * - [39:36]
     - ``cover0``
     - view 0 sample coverage, bit ``i`` for sample ``i``
   * - [43:40]
     - ``cover1``
     - view 1 sample coverage
   * - [67:44]
     - ``base0``
     - view 0 plane base, unsigned 24 bits
   * - [84:68]
     - ``gx0``
     - view 0 x gradient, signed 17 bits
   * - [101:85]
     - ``gy0``
     - view 0 y gradient, signed 17 bits
   * - [125:102]
     - ``base1``
     - view 1 plane base
   * - [142:126]
     - ``gx1``
     - view 1 x gradient
   * - [159:143]
     - ``gy1``
     - view 1 y gradient

Sample ``i`` (0 to 3) of a quad lies at ``sx = i[0]``, ``sy = i[1]``, that is
at tile coordinates ``x = 2*qx + sx`` and ``y = 2*qy + sy`` (0 to 7). The depth
of a view at a sample is exact fixed point::

    z(x, y) = (base + x*gx + y*gy) mod 2^24

with the gradients sign-extended. Depth is an unsigned 24-bit number.

Result fields (``res_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [3:0]
     - ``pass0``
     - view 0 samples that passed
   * - [7:4]
     - ``pass1``
     - view 1 samples that passed
   * - [17:8]
     - ``tag``
     - the quad-pair's tag

A sample passes when it is covered and ``compare(ZFUNC, z_new, z_stored)`` holds.
When ``ZWRITE`` is set, every passing sample's stored depth becomes ``z_new``.
A slice returns results in the order in which it took the quad-pairs, one
result for every quad-pair, also when nothing is covered. While ``res_valid`` is
low, ``res_data`` keeps the last result.

Compare functions (``ZFUNC``), with ``n`` the new and ``s`` the stored depth:

.. list-table::
   :header-rows: 1

   * - code
     - passes when
   * - 0
     - never
   * - 1
     - ``n < s``
   * - 2
     - ``n == s``
   * - 3
     - ``n <= s``
   * - 4
     - ``n > s``
   * - 5
     - ``n != s``
   * - 6
     - ``n >= s``
   * - 7
     - always

Ordering. Within a slice, quad-pairs act on the stored depth in the order they
were taken, also when several quad-pairs in a row hit the same quad of a tile
pair. Quad-pairs to different slices are independent.

Throughput. With 8 lanes a slice takes one quad-pair every cycle while all its
quad-pairs hit tile pairs it holds. With 4 lanes it takes one every two cycles.
On a miss, the slice stops taking quad-pairs (``qp_ready`` low) until the missing
tile pair is in place; results of quad-pairs already taken still come out.

Tile pairs and their storage
----------------------------

A slice holds 16 tile pairs. A tile pair's depth is 16 rows, one per quad, and a
row holds eight samples of 24 bits: samples 0 to 3 of view 0 in bits [95:0] and
samples 0 to 3 of view 1 in bits [191:96], sample ``i`` of view ``v`` at bits
``[24*(4v+i)+23 : 24*(4v+i)]``. This row format is used on the fill and evict
paths and in L2.

Every tile pair has a 128-bit metadata entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [1:0]
     - ``mode0``
     - view 0 form: 0 plane, 2 raw, 3 clear (1 is read as plane)
   * - [3:2]
     - ``mode1``
     - view 1 form: 0 own plane, 1 offset from view 0's plane, 2 raw, 3 clear
   * - [27:4]
     - ``mbase0``
     - view 0 plane base
   * - [43:28]
     - ``mgx0``
     - view 0 x gradient, signed 16 bits
   * - [59:44]
     - ``mgy0``
     - view 0 y gradient, signed 16 bits
   * - [83:60]
     - ``mbase1``
     - view 1 plane base; for the offset form, the signed 14-bit offset in
       [73:60] and zeros above
   * - [99:84]
     - ``mgx1``
     - view 1 x gradient
   * - [115:100]
     - ``mgy1``
     - view 1 y gradient
   * - [127:116]
     - ``mtag``
     - ``tp_addr[21:10]``

A view in plane form has ``z(x, y) = (mbase + x*mgx + y*mgy) mod 2^24``. A view 1
in offset form has ``z1(x, y) = (z0(x, y) + offset) mod 2^24`` with view 0's
plane and the offset sign-extended. Offset form is valid only with view 0 in
plane form. A view in clear form has the clear depth (``CLEAR_DEPTH``) in every
sample. Fields that a form does not use are written as zero.

When a slice writes a tile pair back, it compresses each view exactly:

1. View 0 takes plane form if a plane with 16-bit gradients gives every one of
   its 64 samples. The candidate is ``mbase0 = z0(0,0)``,
   ``mgx0 = z0(1,0) - z0(0,0)`` and ``mgy0 = z0(0,1) - z0(0,0)``, each difference
   taken modulo 2^24 as a signed number, which must fit in 16 bits.
2. View 1 takes offset form if view 0 took plane form and
   ``z1(x, y) - z0(x, y)`` is the same for all 64 samples and fits in a signed
   14-bit number (modulo 2^24 as above).
3. Otherwise view 1 takes plane form by the rule of step 1.
4. Otherwise a view is raw.

The compressor never writes clear form. A tile pair becomes dirty when a
quad-pair passes one of its samples while ``ZWRITE`` is set, even if the depth
written equals the depth stored. Only a dirty tile pair is written back; a clean
one is dropped. A written-back entry always carries ``mtag = tp_addr[21:10]``,
and the cache sets ``mtag`` itself when it installs an entry from L2.

L2 layout. L2 is addressed in 256-bit words. Tile pair ``A`` has its metadata
entry at word ``MD_BASE + A``, in bits [127:0] (the unit writes zeros above and
ignores them on reads). If either view of ``A`` is raw, its 16 rows lie in the
twelve words ``RAW_BASE + 12*A + j``, ``j`` = 0 to 11: row ``r`` is bits
``[192r+191 : 192r]`` of the 3,072-bit value whose word ``j`` is bits
``[256j+255 : 256j]``. A raw record always holds both views. When a tile pair is
read in, a view that is not raw is taken from its metadata, and the record's
samples of that view are ignored.

The metadata of all tile pairs stays in L2; the top caches 1,024 entries
direct-mapped (index ``tp_addr[9:0]``, bank ``tp_addr[1:0]``), and writes a dirty
entry back when another tile pair needs its place, and at a flush.

L2 read channel
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2_rd_req_valid``
     - out
     - 1
     - read request
   * - ``l2_rd_req_ready``
     - in
     - 1
     - request taken when both are high
   * - ``l2_rd_req_addr``
     - out
     - 32
     - word address
   * - ``l2_rd_rsp_valid``
     - in
     - 1
     - read data
   * - ``l2_rd_rsp_ready``
     - out
     - 1
     - data taken when both are high
   * - ``l2_rd_rsp_data``
     - in
     - 256
     - one word

Every request is for one word, and L2 returns the words in request order, each
request's word exactly once, after any delay. L2 may hold ``l2_rd_req_ready`` or
``l2_rd_rsp_valid`` low for any time. The unit holds ``l2_rd_req_valid`` and
``l2_rd_req_addr`` until L2 takes the request. It holds ``l2_rd_rsp_ready``
high whenever its core logic is out of reset, and takes at most 16 reads
outstanding.

Read after write. A read that L2 takes after it has taken a write to the same
address must return the written data. The write channel has no response, so
this is a rule of the L2 interface. The unit itself never sends a read to an
address while a write to that address is waiting inside it, so that a read is
always ordered after the writes that came before it.

Reads due at a core reset. The unit counts the reads that L2 owes it. A core
reset alone, or an APB reset alone, leaves the count as it is. After the reset
ends, the unit takes and drops that many beats before it treats a beat as the
answer to a new request. It may send new requests meanwhile. Only the power-on
reset (``por_n``) clears the count.

L2 write channel
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2_wr_valid``
     - out
     - 1
     - write request
   * - ``l2_wr_ready``
     - in
     - 1
     - taken when both are high
   * - ``l2_wr_addr``
     - out
     - 32
     - word address
   * - ``l2_wr_data``
     - out
     - 256
     - one word

L2 may hold ``l2_wr_ready`` low for any time. The unit holds ``l2_wr_valid``,
``l2_wr_addr`` and ``l2_wr_data`` until L2 takes the write. Writes to the same
address reach L2 in the order the unit made them.

A raw eviction is written in full, word 0 to 11, before the metadata entry
that the same eviction produces. The order holds for that entry only. An older
entry of the same tile pair that the cache displaces (for example when another
slice's ``WRITE`` needs the same index) can reach L2 before, among or after
the words of the newer record, and the newest entry can stay in the cache
while L2 already holds the newer record. L2 therefore holds a consistent copy
of a tile pair only after a flush.

APB registers
-------------

APB4 slave in ``apb_pclk``, 32-bit data, byte strobes honored, with wait states.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_pstrb``
     - in
     - 4
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0 (core reset)
     - [0] ``ENABLE``; [8] ``FLUSH``, write 1 to start a flush, reads 1 until
       it is done
   * - 0x004
     - ``ZCFG``
     - RW
     - kept
     - [2:0] ``ZFUNC``; [4] ``ZWRITE``
   * - 0x008
     - ``CLEAR_DEPTH``
     - RW
     - kept
     - [23:0], taken by each install (section "Slice ports", Configuration)
   * - 0x00C
     - ``MD_BASE``
     - RW
     - kept
     - [31:0] word address of the metadata store, changed only while
       ``ENABLE`` is clear and after a flush has completed
   * - 0x010
     - ``RAW_BASE``
     - RW
     - kept
     - [31:0] word address of the raw tile store, changed as ``MD_BASE``
   * - 0x014
     - ``STATUS``
     - RO
     - n/a
     - [0] core in reset; [1] flush in progress; [2] due L2 read beats not
       zero. Writes are ignored and end without an error.

"Kept" means that no reset changes the value; it is unknown after power-on
until software writes it. Unused bits read as zero and ignore writes. An access to
an offset that is not listed ends with ``apb_pslverr`` high and changes nothing.

The registers live in the core clock domain. Each APB access to ``CTRL`` to
``RAW_BASE`` is passed to the core by a request and acknowledge handshake and
completes (``apb_pready`` high) once the core has done it, so a read always
returns the core's value and a completed write is in force. ``STATUS`` is read
from synchronized copies without a handshake.

The APB side sees the core reset through a reset synchronizer and a two-flop
synchronizer in ``apb_pclk``, so it learns of each edge of ``core_rst_n`` some
cycles late. An access starts at the first ``apb_pclk`` edge at which
``apb_psel`` and ``apb_penable`` are both high. For an access to ``CTRL`` to
``RAW_BASE``, counting the ``apb_pclk`` edges after an edge of
``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - access starts
     - outcome
   * - two or more cycles before ``core_rst_n`` falls
     - completes normally
   * - in the last two cycles before ``core_rst_n`` falls
     - either outcome: OKAY with the access done, or ``apb_pslverr`` high,
       and a write may or may not have taken effect
   * - at the first edge after ``core_rst_n`` falls, and later while the core
       is in reset
     - ``apb_pslverr`` high, nothing changes
   * - at edges 1 to 4 after ``core_rst_n`` rises
     - ``apb_pslverr`` high, nothing changes
   * - at edge 5 after ``core_rst_n`` rises
     - either outcome
   * - at edge 6 or later
     - completes normally

``STATUS[0]`` follows the same synchronized view of the core reset. After an
APB reset alone, the APB side shows the core's state from the first cycle,
since its synchronizers have no reset and the clocks run during the reset.

Setting ``CTRL.ENABLE`` lets the north ports take quad-pairs. Clearing it stops
them from taking new ones; work already taken finishes, including its L2 traffic.

Flush. Writing 1 to ``CTRL.FLUSH`` (with or without ``ENABLE``) starts a flush.
The slices stop taking quad-pairs, finish the ones they hold and write back and
drop every tile pair, west to east along the flush-status chain. Then the top
writes back every dirty metadata entry and marks all 1,024 invalid. The flush is
done, and ``CTRL.FLUSH`` reads 0, once L2 has taken the last write. After a
flush, L2 holds the whole depth state, and the unit holds none. Writing 1 while a
flush is in progress has no further effect.

Clearing a frame. The unit has no clear operation of its own. Software clears
``CTRL.ENABLE``, flushes, then writes clear form into the metadata of every tile pair it wants cleared
(``mode0 = mode1 = 3``), may change ``CLEAR_DEPTH``, and sets ``CTRL.ENABLE``
again. Clearing L2 without a
flush first is not allowed, because the unit would keep serving its cached tile
pairs.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - chains 0 to 7 run through the four slices, 8 to 14 are top chains in
       ``core_clk``, 15 is the chain in ``apb_pclk``
   * - ``scan_out``
     - out
     - 16
     - tied low in the RTL, stitched in the layout

During scan shift (``test_mode`` and ``scan_en`` at 1) the tester holds
``core_rst_n``, ``apb_presetn`` and ``por_n`` released; a reset between shifts
belongs to a test's capture, not to the shift. Shift-mode timing takes the
resets as constants.

Slice ports
-----------

``zrop_slice`` has a parameter ``LANES`` (8 planned, 4 accepted) and these ports.
Every output is driven by a flop and every input is taken into a flop, so each
hop to the top is one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - south
     - clock and synchronous reset
   * - ``qp_valid``, ``qp_ready``, ``qp_data``
     - in, out, in
     - 1, 1, 160
     - north
     - as ``north<s>_qp_*``
   * - ``res_valid``, ``res_data``
     - out
     - 1, 18
     - north
     - as ``north<s>_res_*``
   * - ``md_req_valid``, ``md_req_data``
     - out
     - 1, 152
     - south
     - metadata, fill and evict-address requests, ``md_req_valid`` high for
       one cycle per request
   * - ``md_rsp_valid``, ``md_rsp_data``
     - in
     - 1, 128
     - south
     - metadata responses
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 192
     - south
     - fill rows
   * - ``evict_valid``, ``evict_ready``, ``evict_data``
     - out, in, out
     - 1, 1, 192
     - south
     - evict packets
   * - ``evict_done``
     - in
     - 1
     - south
     - one-cycle pulse: L2 has taken the last word of the slice's eviction
   * - ``flush_in``, ``flush_out``
     - in, out
     - 1
     - west, east
     - flush-status chain
   * - ``cfg_zfunc``, ``cfg_zwrite``, ``cfg_clear_depth``
     - in
     - 3, 1, 24
     - south
     - the core copies of ``ZFUNC``, ``ZWRITE`` and ``CLEAR_DEPTH``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - west (in), east (out)
     - scan

Request word (``md_req_data``): [151:150] operation, [149:128] tile-pair
address, [127:0] metadata entry (zero unless the operation writes one).

.. list-table::
   :header-rows: 1

   * - operation
     - name
     - answer
   * - 0
     - ``LOOKUP``
     - one ``md_rsp`` with the tile pair's metadata entry
   * - 1
     - ``WRITE``
     - one ``md_rsp`` carrying the written entry, once the top's cache holds it
   * - 2
     - ``FILL``
     - the tile pair's 16 raw rows on ``fill``, row 0 first, each row in one
       cycle, with gaps allowed
   * - 3
     - (none)
     - never sent

A slice has at most one request outstanding: it sends the next only after the
answer to the last one has arrived. A slice sends ``FILL`` only when it is ready to
write every fill row in the cycle it arrives, so ``fill`` has no back-pressure.
The slice takes an ``md_rsp`` in any cycle after the one in which
``md_req_valid`` is high, the rows of a ``FILL`` in any cycle after the one in
which it is sent, and ``evict_done`` in any cycle after the one in which its
last evict beat is on ``evict_valid``. The top answers a ``LOOKUP`` that hits 6
cycles after ``md_req_valid`` at the earliest (see the lookup latency below),
and the others later.

An evict packet is 17 beats on ``evict``: a header with the tile-pair address in
[21:0] and zeros above, then rows 0 to 15. A beat on ``evict_valid`` is taken
if ``evict_ready`` was high two cycles before the beat appears there, since the
slice launches a beat only while its input register shows ``evict_ready``
high. The top keeps room for every beat launched that way. The top packs the rows into the twelve L2 words and pulses
``evict_done`` once L2 has taken the last one.

Order of a miss. A slice that must drop tile pair ``V`` to make room for tile
pair ``A`` does, in order: if ``V`` is dirty, compress it, and if a view comes
out raw, send ``V``'s evict packet and
wait for ``evict_done``; if ``V`` is dirty, send ``WRITE`` of ``V``'s new
metadata and wait for its answer; send ``LOOKUP`` of ``A`` and wait for its
answer; if a view of ``A`` is raw, send ``FILL`` of ``A`` and take its 16 rows. A
quad-pair of ``V`` that arrives after this starts therefore always finds ``V``'s
new state in L2 or in the metadata cache. A slice takes the lowest empty slot
if it has one, and the victim pointer stays where it is. With no empty slot it
takes the pointer's slot and moves the pointer on by one. A flush keeps the
pointer, and a core reset sets it to slot 0.

Configuration. ``cfg_zfunc`` and ``cfg_zwrite`` must stay the same while
quad-pairs are in flight; software changes ``ZCFG`` only while ``ENABLE`` is
clear and the slices are idle. ``CLEAR_DEPTH`` can be written at any time. A
slice takes ``cfg_clear_depth`` once when an install starts and uses that value
for the whole tile pair, so a write in flight gives either the old or the new
value, never a mix. A change also reaches every tile pair in clear form that
the unit does not hold at the time. A slice writes a row back, and marks its tile pair dirty, only when
``ZWRITE`` is set and some sample passed. Bits [127:116] of ``md_rsp_data`` are
not read by the slice, and answers that arrive while a slice waits for none are
ignored.

Flush-status chain. ``flush_out`` of slice ``s`` is ``flush_in`` of slice
``s+1``; slice 0's ``flush_in`` comes from the top and slice 3's ``flush_out``
goes back to it. A slice that sees ``flush_in`` high stops taking quad-pairs,
finishes those it holds, writes back and drops every tile pair as in a miss, and
then sets ``flush_out``. Once raised, ``flush_in`` stays high until
``flush_out`` rises; the top holds slice 0's ``flush_in`` until its flush is
done. The slice holds ``flush_out`` while ``flush_in`` stays high.
If ``flush_in`` falls in cycle c, ``flush_out`` is low from cycle c+2 and the
slice takes quad-pairs again from cycle c+3. Up to two quad-pairs can still be
taken in the two cycles after ``flush_in`` rises; they finish before the flush
writes back and drops the slots, which it handles in slot order.

Metadata lookup latency. Without contention, a ``LOOKUP`` that hits in the
top's cache is answered 7 cycles after the slice's request register is loaded,
the bound. The path is: slice request register, top receive register under
the slice, crossbar request register (the bank's grant and line index), bank
SRAM input, a two-cycle SRAM read with the tag compare, bank response
register, top send register under the slice, slice response register. An RTL
assertion holds the bound.

Bank contention. A metadata bank serves one request at a time, and the slices
waiting for the same bank are served round-robin. After it has served slice
``s``, the bank next serves the first waiting slice in the order ``s+1``,
``s+2``, ``s+3``, ``s`` (modulo 4). Once a slice waits for a bank, at most one
request of each other slice is served ahead of it. For example, with slice 3
in service and slices 0, 1 and 2 waiting, the bank serves 0, 1 and 2 in that
order.

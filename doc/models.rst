Protocol models
===============

Two small Murphi models hold the ordering rules of Mollendo-ZROP that are
easy to get wrong in RTL. The message model covers a tile pair's eviction,
metadata write and refill as they pass between a slice, a metadata bank and
L2. The pipeline model covers one slice's depth test cycle by cycle, with the
forwarding that lets a quad-pair see the rows written just ahead of it. Both
follow the specification in Interface, sections "Tile pairs and their
storage", "L2 read channel", "L2 write channel" and "Slice ports".

``make model`` checks both with rumur (the Debian package ``rumur``, version
2025.02.02 here). The target installs nothing and stops with a message if
rumur is missing. Each model is turned into C, compiled with
``cc -O2 -mcx16 -pthread`` and run on two threads with a limit of 300 s, and
any error, deadlock, uncovered cover property or time-out fails the target.
Build output and the full logs go to ``build/model``.

Message model
-------------

``model/murphi/messages.m`` has these agents.

.. list-table::
   :header-rows: 1

   * - agent
     - state in the model
     - messages
   * - slice (two)
     - one slot (tile pair, depth value, dirty), the eviction register, the
       miss phase
     - sends ``LOOKUP``, ``WRITE``, ``FILL`` and the evict packet, takes
       ``md_rsp``, fill rows and ``evict_done``
   * - metadata bank
     - one direct-mapped line (valid, dirty, tag, entry), busy while its L2
       read is out
     - answers ``LOOKUP`` and ``WRITE``, places write-backs and reads with the
       arbiter
   * - L2 arbiter
     - write queue with the address-hazard hold, read FIFO, evict packer
     - sends L2 reads and writes, routes read data, raises ``evict_done``
   * - L2
     - metadata word and row word of each tile pair, the reads it has taken
     - takes reads and writes at any time, answers reads in order

Both tile pairs have the same metadata index, so they fight over the one cache
line. A slice follows "Order of a miss" step by step. A dirty victim is
compressed, and because the depth values behind the compressor are not
modelled, both outcomes are explored: plane form (the metadata entry carries
the value) and raw form (the 16 rows collapse into one row word, the 17-beat
packet into one message and the twelve L2 words into one write, and the entry
carries only the raw mode). A flush is modelled by letting an idle slice drop
its slot as in a miss, and by letting the top write back and invalidate its
line once every slice is empty. Any message that arrives in a state that does
not expect it is an error.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - slices
     - 2
   * - tile pairs
     - 2, one metadata index
   * - slots a slice
     - 1
   * - data values
     - 2
   * - write queue
     - 2 entries, with back-pressure on the bank and the evict packer
   * - read FIFO and reads taken by L2
     - 3 each (one metadata read and one fill for each slice)
   * - ownership
     - both tile pairs in slice 0, or one tile pair in each slice (two start
       states)

The model checks these properties.

* Ownership. A tile pair is in at most one slot or eviction register, and only
  in the slice that owns it.
* Data. Every ``LOOKUP`` returns the metadata entry last written for its tile
  pair, every ``FILL`` returns the rows last evicted, a ``WRITE`` is answered
  with the entry it carried, and a held tile pair has its latest depth.
* Order. Once no write to an address waits in the arbiter, L2 holds the last
  value written to it. L2 never takes a write to an address while a read of
  that address is still out.
* A ``FILL`` never meets raw rows of the same tile pair still on the way to L2.
* Deadlock freedom, by rumur's stuttering check and by a liveness property that
  the unit can always drain back to idle with empty queues.

Four cover properties show that the overlapping misses do happen: a read held
behind a write to its address, a ``LOOKUP`` of a tile pair whose metadata
write-back still waits for L2, a ``FILL`` passing another slice's raw rows,
and a full write queue.

Left out: more than one cache line or bank, more slots, the crossbar latency,
``evict_ready`` flow control, the due-beat counter and every reset, APB, and
the flush-status chain. The model is looser than the design in one place,
because a slice may start a new miss before L2 has taken the top's flush
write-back.

Pipeline model
--------------

``model/murphi/pipeline.m`` is one rule for each ``core_clk`` edge of one
slice, with a new quad-pair or a bubble offered on every edge.

.. list-table::
   :header-rows: 1

   * - stage
     - what happens on the edge that ends it
   * - I1
     - tag compare, on a miss the quad-pair stays and ``qp_ready`` is low
   * - P1
     - SRAM read of the row, dropped when W writes the same row on this edge
   * - P2
     - read data carried on
   * - T
     - compare with forwarding, the merged row is formed
   * - W
     - the row is written

T takes the stored depth from the youngest match: W first, then the row
written on the last edge, then the row written on the edge before, and only
then the SRAM read. For example, quad-pairs A and C to one row with B between
them are read and written like this. C's read is sampled at the end of its P1
while A is still in T, so when C reaches T, A's write is the newer entry of the
history and C must take it from there.

A miss keeps its quad-pair in I1 while the stages behind it drain. On the first
edge with P1 to W empty the victim row is written back (one step stands for the
compressor), and on the next edge the fill writes the row and installs the
tag. The quad-pair leaves I1 on the edge after. Victims are taken round-robin,
with an empty slot preferred.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - tile pairs
     - 3 (a symmetric set)
   * - slots
     - 2, one SRAM row each
   * - depth values
     - 0 and 1, every tile pair starting at 1 in L2
   * - compare function
     - "less or equal" with depth write

The model checks that the stored depth each quad-pair uses in T equals the one
it would see if the quad-pairs ran one at a time in the order I1 took them,
that T never uses a dropped read, that no edge reads and writes one row, that
the write-back carries every write of the victim (no lost write), that the fill
brings the latest depth and never meets a pipeline write, and that a tile pair
is in at most one slot. Deadlock freedom is checked by the stuttering check and
by a liveness property that the pipeline can always empty with no miss open.
Cover properties show a dropped read, forwarding from the older history entry
and a miss waiting for writes to its victim row.

The constant ``UseHistory`` selects forwarding from W alone. ``make model``
runs that variant as well, on one thread so that its trace repeats, and fails
if it passes or fails for any other reason than a stale or dropped read.

Left out: I0 and the north skid buffer, plane evaluation, results, more than
one row a tile pair, dirty tracking (every victim is written back), the
4-lane timing where a quad-pair takes two cycles, and the wait at P1 for a bank
whose ports are busy with miss service. With three depth values the model
passed 19 million states in 400 s without finishing, so two values are used.

Results
-------

Runs of ``make model`` on two threads. The times are the range over four runs
on a shared machine, and most of the pipeline time is the liveness proof. The
whole target takes about two minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - time
     - result
   * - messages
     - 1,768,208
     - 6,455,464
     - 302 bits
     - 37 to 52 s
     - no error, every cover hit
   * - pipeline
     - 1,235,829
     - 6,242,175
     - 88 bits
     - 62 to 78 s
     - no error, every cover hit
   * - pipeline, ``UseHistory`` false
     - 1,534
     - 2,560
     - 88 bits
     - below 1 s
     - stale read found, as expected

Counterexamples
---------------

The shipped models have no counterexample. The ones below come from variants
that each drop one rule of the design, and each one shows that the rule is
needed.

Stale read without the history. This is the trace ``make model`` prints for
the ``UseHistory`` variant. All quad-pairs hit tile pair 1, which sits in row 0
with depth 1 after its fill, and all have depth 0. Edges are counted from
reset.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 1
     - A is taken into I1
   * - 2 to 4
     - A misses, the empty pipeline drains at once, row 0 is filled with 1
   * - 5
     - A moves to P1, nothing is offered
   * - 6
     - A's read of row 0 returns 1, B is taken into I1
   * - 7
     - A moves to T, B moves to P1, and a quad-pair is taken on every
       edge from here on
   * - 8
     - A passes (0 <= 1) and moves to W with row 0 = 0, B's read of row 0
       returns the old 1
   * - 9
     - A writes row 0 = 0, B moves to T while W holds a bubble
   * - 10
     - B finds no match in W and uses its read of 1, where the one-at-a-time
       depth is 0

With the history, B takes A's write from the history entry of edge 9. The
same variant on two threads stopped instead on a quad-pair three behind A,
whose read was dropped because A wrote the same row on that edge. It reaches T
with only the older history entry holding the row. Both cases are answered by
the forwarding rule of T. The testbench should cover row gaps of 1, 2 and 3,
with bubbles and with a quad-pair to the other row in between.

Read sent past a waiting write. With the address-hazard hold removed from the
arbiter, the message model fails in 14 steps. Slice 0 looks up tile pair 0 and
installs it, writes it, and drops it in a flush, so its ``WRITE`` leaves the
line dirty. The top flush places the line's write-back in the write queue while
L2 holds write-ready low. Slice 0 misses on tile pair 0 again, the bank misses
and its read goes to L2 ahead of the write-back, and L2 then takes the write.
The read would return the entry from before the eviction. The design answers
this with the hold ("Read after write" in Interface, section "L2 read channel").

Refill ahead of the raw rows. With the slice sending ``WRITE`` right after
its evict packet, without waiting for ``evict_done``, the model fails in 12
steps. Slice 0 installs tile pair 0, writes it and drops it in raw form in a
flush. The bank installs the raw entry, the re-miss of tile pair 0 hits that
entry, and the slice sends ``FILL`` while the evict packet has not yet reached
the arbiter. The arbiter sees no waiting write and would read the old rows. The
design answers this with the order of a miss (Interface, section "Slice
ports"), in which the metadata write waits for ``evict_done``.

Write-back before the drain. With the pipeline model's write-back step allowed
before P1 to W are empty, the fill of a miss lands on the same edge as a
pipeline write, and the row has one write port. The drain before the
write-back answers it.

Decisions the specification does not state
------------------------------------------

These were needed to write the models, and the specification should record
them.

#. A metadata bank serves one request at a time and takes no other request
   while its L2 read is out.
#. A ``WRITE`` that misses installs its entry without reading L2, after placing
   the write-back of a dirty line of another tile pair in the write queue.
#. The bank's write-back enters the write queue no later than the read of the
   new entry enters the read FIFO, so that the hold sees it.
#. Reads leave the arbiter in order, so a held read holds every read behind
   it. The write queue has back-pressure, and two entries are enough to be
   free of deadlock in the model.
#. ``evict_done`` is raised for the write that carries the packet's last word.
#. The unit never lets L2 take a write to an address while a read of that
   address is out, so the value L2 returns in that case need not be defined.
   The model treats it as an error, and the checker finds no case of it.
#. Forwarding order in T is W, then the row written on the last edge, then the
   one before, then the SRAM read. Only W's writes enter the history, because
   a fill happens with the pipeline empty.
#. On a miss, the pipeline drains before the write-back starts, the fill
   follows, and the quad-pair in I1 repeats its tag compare on the edge after
   the fill.
#. The model's victim pointer moves to the slot after the one just filled,
   and an empty slot is taken first, the pointer's own slot before any other.
   The design keeps the pointer when it takes the lowest empty slot, as the
   Interface document states under "Slice ports". The model was not changed
   to the design's rule and was not run with it, so its results cover the
   model's rule only.

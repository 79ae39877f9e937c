Integration notes
=================

Mollendo-ZROP sits between the raster and shader cluster on its north edge and
L2 on its south edge, as a strip of about 720 x 141 um with an aspect of about
5:1. It is delivered as the top ``zrop_top`` with four hardened ``zrop_slice``
instances inside. The ports and registers are specified in the Interface
document.

Clocks
------

``core_clk`` (943.3 ps, 1.06 GHz at SS, 0.63 V, 100 C) enters at a port in the
center of the south edge, which is the root of the unit's H-tree. The insertion
delay from that port to the registers is at most 595 ps at every corner, and
the chip clock tree is balanced against that figure. ``apb_pclk`` (10 ns) is
asynchronous to ``core_clk``, and the unit crosses between the two itself. In
scan shift both clocks run at 10 ns.

Port budgets
------------

The budgets are the external delays that the chip may use outside the unit,
taken from the mean clock arrival at the unit's port registers. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs see a load of 5 fF. The minimum
external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - mode
     - maximum external delay, in and out
   * - ``north<s>_*``
     - ``func``
     - 40% of the period (377.3 ps)
   * - ``l2_*``
     - ``func``
     - 472 ps
   * - ``apb_*``
     - ``func``
     - 45% of the period (4.5 ns)
   * - scan and test ports
     - ``shift``
     - 4 ns

The north result (``north<s>_res_*``) has no back-pressure, so the receiver
must take a result in every cycle in which it is valid.

Raster engine
-------------

The raster engine sends each tile pair to exactly one slice. The screen hash
that picks the slice is outside the unit, and the unit relies on it, because
two slices holding the same tile pair would each write it back.

L2
--

L2 must follow these rules on its two channels:

* Every read request is for one word, and L2 returns each request's word once,
  in request order, after any delay.
* A read that L2 takes after it has taken a write to the same address returns
  the written data. The write channel has no response, so the unit cannot wait
  for a write to complete and depends on this rule for a refill to see its own
  eviction.
* L2 may hold ``l2_rd_req_ready``, ``l2_rd_rsp_valid`` and ``l2_wr_ready`` low
  for any time. The unit keeps at most 16 reads outstanding.
* L2's read channel owes nothing at a cold reset. Beats that are due when both
  resets are asserted together would be taken as answers to new requests. A
  core reset or an APB reset alone is safe in mid-traffic, since the unit
  counts the due beats and drops them.

The metadata store and the raw tile store are in L2 at word addresses that
software writes to ``MD_BASE`` and ``RAW_BASE``. The layout of both is given in
the Interface document, section "Tile pairs and their storage".

Resets
------

Both resets are active low and asserted asynchronously. Both clocks must run
while either reset is asserted. A cold reset, with both resets asserted together
for the whole minimum length, is the power-on reset of the unit. The minimum
lengths, and what each reset alone does, are given in the Interface document,
section "Clocks and resets".

Power-on sequence
-----------------

After the cold reset, software configures the unit before any traffic:

1. Write ``ZCFG``, ``CLEAR_DEPTH``, ``MD_BASE`` and ``RAW_BASE``. These
   registers are unknown after power-on, and no reset sets them.
2. Make sure that the metadata store in L2 holds a valid entry for every tile
   pair that will be used, normally in clear form (``mode0 = mode1 = 3``). The
   unit sets ``mtag`` itself when it installs an entry.
3. Set ``CTRL.ENABLE``.

A core reset alone clears only ``ENABLE``, so after one software sets
``ENABLE`` again and needs to write nothing else.

Frame clear
-----------

The unit has no clear operation of its own. To clear the depth of a frame,
software keeps the unit idle while L2 is changed:

1. Write ``CTRL`` = 0x100. This clears ``ENABLE`` and starts a flush.
2. Poll ``CTRL`` until bit 8 (``FLUSH``) reads 0. L2 then holds the whole
   depth state, and the unit holds none.
3. Write clear form into the metadata entry of every tile pair to be cleared,
   at word ``MD_BASE`` + tile-pair address, with the unused fields zero.
4. Write ``CLEAR_DEPTH`` if it changes.
5. Once the writes of step 3 are visible to the unit's L2 reads, write
   ``CTRL`` = 0x001.

``ENABLE`` stays low from step 1 to step 5 because the slices take quad-pairs
again as soon as the flush is done, and a tile pair read in before step 3 would
bring the old depth back. Changing L2 without a flush first is not allowed,
since the unit would keep serving the tile pairs it has cached.

Physical integration
--------------------

The height of the strip is fixed by the neighbors on both sides. North port
pins are on the north edge above their slice, and the L2 and APB pins are on
the south edge around the clock root. The unit routes signals on M1 to M7, and
M8 and M9 carry power. The top's grid must be fed along its M9 straps under the
full width of each bump, at the bump pitch. The static IR drop limit of 3% on
each rail is split as 0.5% in a slice and 2.5% in the top.

Hand-off views
--------------

The Makefile builds these views for ``zrop_slice`` and ``zrop_top``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - note
   * - GDS, LEF
     - layout and abstract
   * - Liberty
     - written with the scan ports in a second SDC, so that ``shift`` has
       scan arcs
   * - netlist, SPEF
     - final netlist and extracted parasitics
   * - SDC
     - one per mode (``func`` and ``shift``)

The hand-off also contains the H-tree script with its measured tap spread, the
slice budgets and the flat timing across both levels. Figures that depend on the
SRAM views are estimates, because the kit has only abstract, typical-only views
of ``fakeregfile_128x64`` and ``fakeram_256x128``.

Not yet signed off
------------------

.. note::

   Open items, kept current until the unit is signed off.

   * Flat sign-off at both levels has not run yet.
   * A cold reset with L2 read beats owed is not handled (L2 must owe
     nothing, see above).
   * Tap spread, insertion delay and skew are not yet measured.
   * Static IR drop, hold-buffer area and SLVT share are not yet measured.
   * The throughput goal is not yet measured by the workload run.

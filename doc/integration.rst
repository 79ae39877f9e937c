Integration notes
=================

Mollendo-ZROP sits between the raster and shader cluster on its north edge and
L2 on its south edge. It is delivered as one hard block, ``zrop_top``, a strip
of 752.22 x 155.79 um (4.8 to 1) that holds four hardened ``zrop_slice``
instances (``u_slice0`` to ``u_slice3`` from west to east, all R0) and the
top's own logic in a band on the L2 side. The ports, registers and protocol
rules are given in the Interface document. The raster engine must send each
tile pair to exactly one slice, because two slices holding the same tile pair
would each write it back. The screen hash that picks the slice is outside the
unit.

Outline and pins
----------------

The outlines are fixed since RTL freeze and are derived in the plan, section
"Outline at RTL freeze". The core keeps 0.54 um (two rows) inside the die on
every side.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - die (um)
     - core (um)
   * - ``zrop_top``
     - 0 0 752.22 155.79 (117,188 um2)
     - 0.54 0.54 751.68 155.25
   * - ``zrop_slice``
     - 0 0 179.55 64.80
     - 0.54 0.54 179.01 64.26

The height is a 3 um north margin for the top's north port buffers, the slice
(64.80 um) and an 87.99 um band, which the 84 um metadata banks set. The width
is four slices, three channels and two 5 um edge margins, so each channel is
(752.22 - 2 x 5 - 4 x 179.55) / 3 = 8.01 um. Slice ``s`` therefore has its
lower left corner at x = 5 + 187.56 s um and y = 87.99 um. The four
``fakeram_256x128`` banks (16.72 x 84 um) stand in the band in two pairs,
back to back under the channel between slices 0 and 1 (centered at x = 188.55
um) and the channel between slices 2 and 3 (x = 563.67 um). Banks 0 and 2 are
R0 with their pins west, and banks 1 and 3 are MY with their pins east.

All pins are 0.024 x 0.144 um on M5 on the die edge, spread evenly over their
span. W is the die width, so W/2 = 376.11 um.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ports
     - edge and span (x, um)
   * - ``north<s>_*``
     - north, over the middle half of slice s (its west edge + 44.9 to + 134.7)
   * - ``core_clk``
     - south, W/2
   * - ``l2_rd_*``
     - south, W/2 - 170 to W/2 - 45
   * - ``apb_*``, ``core_rst_n``, ``por_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - south, W/2 - 45 to W/2 - 1
   * - ``scan_out``
     - south, W/2 + 1 to W/2 + 12
   * - ``l2_wr_*``
     - south, W/2 + 12 to W/2 + 170

Inside the strip each slice has its north ports between its macro groups, its
clock pin at the center of its south edge with the other south ports either
side, and its flush and scan pins on M4 on the west and east edges.

No rows lie within 1 um of a macro, and the power grid keeps a halo of 0.5 um
around each slice and 1 um around each bank. A lane 11 to 15 um under the
slices lies outside every unit fence and is left to the H-tree's row, leaf
and port buffers, and the L2 arbiter's fence leaves a 12 um column at the
center of the south edge for the clock root buffer and the trunk. In the
slice, each register file has a 9 um channel without rows on its pin side,
and the corner under the east group's inner macro (10 x 10 um) has no rows
either.

The slice routes its signals and its clock on M2 to M5 above the M1 and M2
rails, and its M5 power straps are its supply pins. The top routes signals on
M2 to M7, over the slices on M6 and M7 only, and the H-tree on M6 and M7. M8
and M9 carry power only, so the unit uses every layer from M1 to M9 inside
its outline.

Clock
-----

``core_clk`` (943.3 ps, 1.06 GHz at SS, 0.63 V, 100 C) enters at the port in
the center of the south edge, which is the root of the unit's H-tree.
``apb_pclk`` (10 ns) is asynchronous to ``core_clk``, and the unit crosses
between the two itself through two-flop synchronizers inside a request and
acknowledge handshake. In scan shift both clocks run at 10 ns.

The H-tree is built by ``flow/zrop_top/htree.tcl`` ahead of the tree builder.
It runs from the root buffer at the clock port in the center of the south
edge up the center column to the row buffer in the lane under the slices,
then west and east along that lane through a repeater on each side to the
west and east buffers above the bank pairs, each of which feeds the leaves of
two slices. Every path from the root to a slice tap thus has the same buffers
and the same wire. Positions are the script's, before legalization; the
slices' bottom edge is at y = ``slice_y``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - buffer (x, y in um)
     - drives
   * - ``htree_root`` (W/2, 1.5)
     - the trunk up the center column to ``htree_row``
   * - ``htree_row`` (W/2, ``slice_y`` - 13)
     - both row repeaters and, through ``HTREE_CENTER_DELAY`` delay
       buffers, ``htree_center``
   * - ``htree_row_west`` and ``htree_row_east`` (halfway between W/2 and
       the west or east buffer, ``slice_y`` - 13)
     - ``htree_west`` and ``htree_east``
   * - ``htree_west`` and ``htree_east`` (between the centers of slices 0
       and 1, or 2 and 3, ``slice_y`` - 2)
     - two leaves each, and through ``HTREE_BANK_DELAY`` delay buffers the
       bank buffers of their pair
   * - ``htree_leaf<s>`` (center of slice s, ``slice_y`` - 12, fixed)
     - the slice's ``core_clk`` pin (its tap) through ``HTREE_SLICE_DELAY``
       delay buffers, and the slice's two port buffers
   * - ``htree_ports<s>_0`` and ``_1`` (2.7 um west and east of the leaf,
       fixed)
     - the west and the east half, split at their median x, of the clock
       gates and ungated interface registers of the top under slice s, and
       under slices 1 and 2 those of the evict merges
   * - ``htree_bank<b>`` (middle of bank b's fence, ``slice_y`` - 13)
     - the bank's registers and clock gates
   * - ``htree_center`` (W/2 + 2, ``slice_y`` - 13)
     - every other ``core_clk`` register: the crossbar, the L2 arbiter and
       the core side of the APB block

Tree buffers are ``BUFx24_ASAP7_75t_L`` and delay buffers
``BUFx12_ASAP7_75t_L``. The chain lengths are kept in the flow's clock tree
settings (``flow/zrop_top/backend.mk``): ``HTREE_SLICE_DELAY`` = 0,
``HTREE_CENTER_DELAY`` = 2, ``HTREE_PORT_DELAY`` = 0 and
``HTREE_BANK_DELAY`` = 6. The output nets of the root, row, row repeater,
west, east and leaf buffers and the clock port's net carry a non-default rule
of double width and spacing (0.064 um on M6 and M7), and global routing holds
only these nets to M6 and M7. At the end of the global-route stage these
nets are routed in detail first and alone, on their guides, and their wires
are marked FIXED (``flow/zrop_top/htree_route.tcl``), so that the detailed
route of the other nets neither rips them up nor moves them. The leaves and
port buffers are fixed on free sites when the tree is built. The tree builder works only below the center,
port and bank buffers and below every clock gate, and builds the
``apb_pclk`` tree whole. Each SRAM gets a clock buffer of its own, joined
about 40 ps ahead of its registers, and a bank's SRAM joins its own pair's
branch only.

After the tree is built, ``flow/lib/clock_balance.tcl`` pads each net that
clocks top registers whose mean arrival lies more than 12 ps before the
slices' registers (the mean arrival at the slices' clock pins plus the
slice's own tree, 277 ps at SS on the routed slice), with one
``BUFx12_ASAP7_75t_L`` for each 22 ps it lacks. It makes two passes,
right after the tree, on placement parasitics with the clock wires estimated
on M5, and none later.

The chip's clock tree is balanced against the insertion limit below, which
applies at every corner. The targets are the plan's, and the limits are those
that the project's clock script checks at SS, TT and FF on the routed and
extracted top with the slices' trees included (``make clock-targets``, output
in ``build/clock_targets``). The figures below are from the clock script on
run T24's routed and extracted top (commit 681d56f, the tree described
above, before the ECO stage) with the slice of run S12, and from run T20's,
whose tree predates the fixed leaves and port buffers and the H-tree's own
route.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 12 12 12 12

   * - figure (ps)
     - target
     - limit
     - T24 SS
     - T24 TT
     - T24 FF
     - T20 SS
   * - insertion, root port to any register of either level
     - 550
     - 595
     - 585.6
     - 464.7
     - 395.7
     - 595.4
   * - skew across all registers of both levels
     - 90
     - 100
     - 82.2
     - 75.5
     - 73.2
     - 85.0
   * - spread of the four slice tap arrivals
     - 5
     - 15
     - 13.5
     - 12.0
     - 11.0
     - 20.1

T24 meets all three limits at every corner, and the skew target too, but
not the insertion target at SS or the spread target. At SS the taps of
slices 0 to 3 arrive at 284.6, 278.5, 272.2 and 271.1 ps. The west pair
still comes about 6 ps after the east pair, and slice 0 6 ps after slice 1:
the router took 12.3 um of the west buffer's net from M6 to M4 ahead of
leaf 0, where the M6 wire runs beside the lane's supply straps and their
vias (``runs/t24_top_htree.rst``). T20's router had taken 52.8 um there,
and leaf 3 drove one port buffer against two at the others.

Port budgets
------------

The budgets are the external delays that the chip may use outside the unit.
They are taken from the mean clock arrival of the top's own registers.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see a load of 5 fF.
The minimum external delay is 0 on every port. Uncertainty is 30 ps for
setup and 8 ps for hold on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ports, mode
     - maximum external delay, in and out
   * - ``north<s>_*``, ``func``
     - 40% of the ``core_clk`` period (377.3 ps)
   * - ``l2_*``, ``func``
     - 472 ps
   * - ``apb_*``, ``func``
     - 45% of the ``apb_pclk`` period (4.5 ns)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``func``
     - 40% of their clock (``apb_pclk`` for chain 15, ``core_clk`` for the
       rest)
   * - every port but the clocks and resets, ``shift``
     - 4 ns

Outside shift, ``scan_in[0:7]`` and ``scan_out[0:7]`` carry no functional
path, because those chains only reach the slices' scan inputs, which
``scan_en`` = 0 deselects. They are false paths in ``func``. ``core_rst_n``,
``apb_presetn`` and ``por_n`` carry no input delay in ``func``. Instead the way from
each port to the asynchronous pins of the reset synchronizers is bounded to
943.3 ps, including the delay outside, and has no hold check. The crossings
between ``core_clk`` and ``apb_pclk`` are bounded the same way.

The north result (``north<s>_res_*``) has no back-pressure, so the receiver
must take a result in every cycle in which it is valid.

Power
-----

The top's grid runs from M1 to M9 on the nets ``VDD`` and ``VSS``, and its
supply pins are the M9 straps. Each slice brings its supply out on M5 straps,
which the top's M6 straps cross. The SRAMs' M4 rails run under M5 straps,
which is why no macro is turned by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - layer
     - straps (um)
     - role
   * - M1, M2
     - 0.018 wide on every row (0.54 pitch)
     - standard cell rails
   * - M5
     - 0.12 wide at 5.4 pitch, in the slice at 2.16
     - the slice's supply pins
   * - M6, M7
     - 0.288 wide at 5.4 pitch, 0.544 wide at 10.8
     - M6 reaches the slices' M5
   * - M8, M9
     - 2.0 wide and 1.0 apart, at 6.25 pitch
     - power only, M9 holds the pins

The top's grid must be fed along its M9 straps under the full width of each
bump, at the bump pitch, and not over all of its straps, because only those
straps meet a bump. Static IR drop is at most 3% of the supply on each rail.
The drops of a slice and of the top grid that feeds it add, so the limit is
split as 0.5% inside a slice and 2.5% in the top, and sign-off checks each
share at its level. Before the final report the flow gives M8 and M9 the
resistance of the extraction rules, which the platform leaves out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - level
     - IR drop limit
     - sign-off ``ir``, worst rail
     - sign-off ``power`` (TT, workload)
   * - ``zrop_slice``
     - 0.5%
     - 0.234% (1.64 mV, run S18)
     - 56.7 mW (run S18)
   * - ``zrop_top``
     - 2.5%
     - 1.598% (11.2 mV on VSS at slice 2, run T33); VDD 1.186%
     - 270.8 mW (run T33)

The slice's drop is read from sign-off's report of S18, whose IR check feeds
each rail over its 83 M5 pin shapes as ideal supplies. The top's figures come
from the ``power`` and ``ir`` checks of T33's sign-off, which fed each rail
under the bumps of the plan (section "Power"). Both checks passed, but T33 as
a whole is not signed off. The top's power counts each slice at the power of
its own run. The SRAM power rests on estimates (1.5 mW for each
``fakeregfile_128x64`` and 3 mW for each ``fakeram_256x128``), because the kit
has only abstract, typical-only views of these macros.

Resets
------

The three resets are active low and asserted asynchronously. Each is
synchronized in its own clock and then drives synchronous resets only. Both
clocks must run while any reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n`` alone
     - 50 ns (5 ``apb_pclk``, 54 ``core_clk`` periods)
     - clears the slices, the metadata valid and dirty flops, the crossbar,
       the L2 queues and ``ENABLE``, and keeps the other configuration
   * - ``apb_presetn`` alone
     - 50 ns (5 ``apb_pclk`` periods)
     - clears the APB side of the register crossing, and traffic goes on
   * - ``por_n``, with both others
     - 50 ns, overlapping both for the whole time
     - both of the above, and the count of due L2 read beats

The core and APB resets can be asserted in mid-traffic, alone or together in
any overlap: the unit counts the L2 read beats that are due and drops them
when they come. Only ``por_n`` clears that count. The chip asserts it at
power-on alone, together with the other two resets and while L2's read
channel is in reset too, so that L2 owes the unit nothing afterwards. No port
accepts a transfer while the logic behind it is in reset. The full effects
are given in the Interface document, section "Clocks and resets".

After power-on, software writes ``ZCFG``, ``CLEAR_DEPTH``, ``MD_BASE``
and ``RAW_BASE``, which no reset sets, makes sure that the metadata store in
L2 holds a valid entry for every tile pair that will be used (normally in
clear form, ``mode0 = mode1 = 3``, since the unit sets ``mtag`` itself), and
then sets ``CTRL.ENABLE``. After a core reset alone, software only sets
``ENABLE`` again.

L2
--

L2 must follow these rules on its two channels:

* Every read request is for one word, and L2 returns each request's word once,
  in request order, after any delay.
* A read that L2 takes after it has taken a write to the same address returns
  the written data. The write channel has no response, so the unit cannot
  wait for a write to complete and depends on this rule for a refill to see
  its own eviction. On its side the unit never sends a read to an address
  while a write to that address is waiting inside it, and writes to one
  address reach L2 in the order the unit made them.
* L2 may hold ``l2_rd_req_ready``, ``l2_rd_rsp_valid`` and ``l2_wr_ready`` low
  for any time. The unit keeps at most 16 reads outstanding and holds
  ``l2_rd_rsp_ready`` high whenever its core logic is out of reset.

The metadata store and the raw tile store are in L2 at word addresses that
software writes to ``MD_BASE`` and ``RAW_BASE``. The layout of both stores is
given in the Interface document, section "Tile pairs and their storage", and
the order of a raw eviction's words and its metadata in section "L2 write
channel".

Frame clear
-----------

The unit has no clear operation of its own. To clear a frame's depth,
software keeps the unit idle while it changes L2:

1. Write ``CTRL`` = 0x100. This clears ``ENABLE`` and starts a flush.
2. Poll ``CTRL`` until bit 8 (``FLUSH``) reads 0. L2 then holds the whole
   depth state, and the unit holds none.
3. Write clear form into the metadata entry of every tile pair to be cleared,
   at word ``MD_BASE`` + tile-pair address, with the unused fields zero.
4. Write ``CLEAR_DEPTH`` if it changes.
5. Once the writes of step 3 are visible to the unit's L2 reads, write
   ``CTRL`` = 0x001.

``ENABLE`` stays low from step 1 to step 5 because a tile pair read in before
step 3 would bring the old depth back. Changing L2 without a flush first is
not allowed, since the unit would keep serving the tile pairs it has cached.

Scan and test
-------------

The unit has full scan with clock gating. Flops are swapped to ``SDFH`` cells
after floorplan and stitched by location after global placement. ``SDFH``
has only an inverted output, which the chain takes, so the data inverts at
every flop along a chain.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - chains
     - clock
     - route
   * - 0 to 7
     - ``core_clk``
     - from ``scan_in`` through slices 0 to 3 to ``scan_out``, one horizontal
       band of each slice per chain, west to east
   * - 8 to 14
     - ``core_clk``
     - top logic by clock branch, in the order leaf 0, west banks, leaf 1,
       center, leaf 2, east banks, leaf 3, in serpentine 20 um columns
   * - 15
     - ``apb_pclk``
     - APB block

A chain that leaves a slice passes a lockup latch (``DLLx1_ASAP7_75t_R``,
transparent while the clock is low) at each of the slice's scan outputs, and
a top chain gets one wherever it changes clock branch. No chain mixes clocks
or ends on the first stage of a synchronizer. Chains 8 to 15 start and end
at a port buffer of their own (``BUFx2_ASAP7_75t_R``) beside the pin. The
scan shift simulation (``make scan-shift``) shifts through every chain of the
routed netlists. The README's table of results gives its chains, flops and
runs.

In ``shift`` the constraints set ``scan_en``, ``test_mode`` and both resets to
1 by case analysis, so the resets are held released. In ``func`` they set
``scan_en`` and ``test_mode`` to 0. The tester
must hold both resets released during shift, because a reset between shifts
belongs to a test's capture (Interface document, section "Scan and test").
The clock gates' test enables take ``scan_en`` at the top and ``scan_en`` or
``test_mode`` in the slices, so every gate passes the clock in shift. With
``test_mode`` at 1 each reset synchronizer is bypassed and the reset port
drives its reset tree directly, which lets the tester control reset in
capture.

Hand-off views
--------------

``make handoff`` builds the views from the final databases of both levels
into ``build/handoff``, with one folder for each level and a generated
``manifest.md`` that gives the commit, the state of the working tree, the
databases used and the size and SHA-256 of every file. Each level's folder
holds the files below, named after the level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``.gds``, ``.lef``
     - the final layout (the top's with the slices merged in) and its
       abstract
   * - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
   * - ``.v``, ``_physical.v``
     - gate netlist without physical-only cells, and with fill, tap and
       decap cells and supply pins
   * - ``.spef``
     - parasitics for SS, TT and FF
   * - ``_func.sdc``, ``_shift.sdc``
     - the constraints of each sign-off mode, written flat at SS

The slice's LEF and Liberty are copies of the views that the top's flow and
sign-off read. The top's Liberty is written one corner a session, because
with several corners loaded the timing model writer gives every view the slow
clock-to-output, which would hide hold. Every view is written without the
SDC's driving cells and with the clock propagated, so each arc holds the
level's own clock latency. ASAP7 has a single extraction rule set, so each
level has one SPEF, and sign-off times SS, TT and FF on that same extraction.
Times are in ps and capacitances in fF. The target stops before writing if an
input is missing, if the slice's views are older than its database, or if
the top is older than the slice (``HANDOFF_ALLOW_OLD_TOP=1`` hands such a pair
off with a warning in the manifest).

``make handoff-check`` times the top in a fresh OpenROAD session from the
kit's LEF and SS Liberty and the hand-off files alone (the slice's LEF and
slow Liberty, the top's netlist, ``func`` SDC and SPEF), as the chip would
read them. It fails on a missing input, an instance without a timing model,
an unconstrained endpoint, a loaded driver without parasitics or a run past
1,800 s, and writes setup and hold to ``build/handoff/check.txt``.
``make handoff-selftest`` runs both targets on six broken inputs, each of
which must fail for its own fault.

The hand-off of the slice S12 and the top T20 (commit 4313c0b, 13 minutes
on 6 threads, ``runs/t20_handoff.txt``) wrote all 20 files, and its check
linked 83,059 instances with no unconstrained endpoint and every loaded
driver annotated. It read setup -95.4 ps and hold -4.8 ps at SS, the same as
sign-off on T20 at SS. ``make handoff-selftest`` on that hand-off caught
all six broken inputs.

Slice budgets and flat timing
-----------------------------

The slice is timed as a block against one set of port budgets that holds in
all four placements (``constraints/zrop_slice.sdc``, section "Port
budgets"). Every budget counts from the slice's mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - slice ports
     - ``func``: maximum, minimum external delay
     - ``shift``
   * - north: ``qp_valid``, ``qp_data*`` in; ``qp_ready``, ``res_valid``,
       ``res_data*`` out
     - 45% of the period (424.5 ps), 0
     - 4 ns, 0
   * - south: ``md_rsp_*``, ``fill_*``, ``evict_ready``, ``evict_done``,
       ``cfg_*``, ``core_rst_n`` in; ``md_req_*``, ``evict_valid``,
       ``evict_data*`` out
     - 424.5 ps, 0
     - 4 ns, 0
   * - ``flush_in``
     - 424.5 ps, -75 ps (may arrive 75 ps early)
     - 4 ns, -75 ps
   * - ``flush_out``
     - 424.5 ps, 0
     - 4 ns, 0

The top launches and captures every slice port in its own registers and
keeps 40% of the period (377.3 ps) for its side; the spread of the slice
taps (15 ps), flat against block timing (6 ps) and the top's port buffers
(about 20 ps) come on top, rounded up to 5% of the period. The flush hop
between slices shares only the clock root: with insertion at its 595 ps cap
and 50 ps of shared root, 5% OCV each way costs 55 ps, the tap spread 15 ps
and flat timing about 6 ps, so ``flush_in`` may arrive 75 ps early and the
slice's hold repair pads it.

``make flat-timing`` checks the budgets where they matter: it reads both
final netlists in one sta session a corner and mode (SS and FF, ``func`` and
``shift``), the top's SPEF and each slice copy's SPEF by instance path, and
times every hop: the three slice-to-slice flush and scan hops, each slice to
the top and back, and the flush chain's ends. Its summary and table on the
sign-off exports of runs S12 and T20 are kept in
``runs/t20_flat_timing.txt``. Every loaded driver is annotated at every
corner and mode, and every hop passes in both modes at SS and FF; the
closest are the top into slice 0 (setup +4.9 ps at SS), slice 3 into the
top (hold +10.0 ps at FF) and the flush chain's first hop from the top
(setup +10.3 ps at SS); the flush hops between slices keep at least 211.6
ps of hold at FF. The four failing items are the top's own worst paths
(setup -95.1 ps at SS, hold -27.1 ps at FF in ``func`` and -8.2 ps at FF in
``shift``), the misses that sign-off reports for T20 as well. To rerun it:
``make flat-timing`` after a sign-off run of both levels (output in
``build/flat``), or ``FLAT_SOURCE=flow`` for the flow's own final results.

Not yet signed off
------------------

The slice passes sign-off (runs S10 to S12). The top does not: its last
sign-off run (T20, routed without the ECO stage) gave SIGNOFF FAIL on its
slack and slew, and every miss is listed with its figure and run in the
README, section "Open items", and in the sign-off pending list. Until the
top passes, the views handed off serve integration trials only, and the
clock and timing figures here are those of the runs they name.

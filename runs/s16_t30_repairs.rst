S16 and T30: both levels rebuilt with the RTL repairs
=====================================================

Six faults of the RTL were mended after T27 (Design review, section "Repairs
after the first layouts", P1 to P6), and the power-on reset input ``por_n``
was added to the top. We laid both levels out again from the floorplan, at
05dc262 (RTL, constraints and flow) on a fresh build folder. The top's
floorplan also puts the flush register that drives slice 0's ``flush_in``
into slice 0's port fence and on leaf 0 (T28's fence, without its fanout
bound). The sign-off configuration of the top now feeds its grid under the
bumps (plan, "Power"), from 8bc2ed5.

S16, the slice
--------------

The slice went through the flow in 96 minutes. The ECO stage changed 12 nets,
and its route hit DRT-1231 twice (a pin without access, on nets it had not
touched) and ended without a violation on the third attempt. Sign-off at
43de9e7, with the repairs' bench checks::

    SIGNOFF PASS zrop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns=0.024424 hold_slack_func_SS_ns=0.011597 hold_slack_func_FF_ns=0.002084
    ir_drop_pct=0.234 power_mw=56.68 synth_cells=28473 placed_cells=31722 utilisation_pct=54.07

.. list-table::
   :header-rows: 1

   * - figure
     - S15 (b8e9b0a)
     - S16 (05dc262)
   * - setup at SS
     - +42.8 ps
     - +24.4 ps
   * - hold at SS, FF
     - +13.0 ps, +1.4 ps
     - +11.6 ps, +2.1 ps
   * - cells at synthesis, placed
     - 28,520, 31,492
     - 28,473, 31,722
   * - wire
     - 248,235 um
     - 249,403 um
   * - IR drop, power
     - 0.226%, 56.56 mW
     - 0.234%, 56.68 mW
   * - hold buffers, SLVT share
     - 4.53%, 9.77% (S12)
     - 4.85%, 15.03%

The setup margin fell by 18.4 ps for a slice whose RTL changed little (a
24-bit register for the install's clear depth and a few gates, 47 fewer cells
at synthesis). The SLVT share rose from 9.77% to 15.03% in the same flow, so
the repair worked harder on this placement. Both stay inside their targets (``make targets``
on S16: hold buffers 4.85%, SLVT 15.03%, utilization 54.07%).

``make scan-slice-shift`` on S16's routed netlist passes every chain, and
the self-test catches the broken chain 3::

    SCAN SHIFT PASS zrop_slice: 8 chains, 4271 flops, 598 cycles
    scan selftest: pass, the shift caught the break in chain 3

T30, the top
------------

Synthesis read the new port, and the floorplan put one more instance in
slice 0's port fence (3,303 against 3,302 in the other three). After
placement the flush register stands at x = 162.6 um, at the east end of the
fence, so the wire to slice 0's ``flush_in`` (x = 5 um) now lies after the
register as in T28. The tree and its repair:

.. list-table::
   :header-rows: 1

   * - step
     - T27
     - T30
   * - setup before the tree's repair
     - -136.7 ps
     - -122.7 ps (985 endpoints)
   * - setup after it
     - +0.07 ps
     - +0.04 ps
   * - hold after it
     - met
     - -4.8 ps at ``u_l2_arb/due[0]`` (RSZ-0064, 5 hold buffers)
   * - global route
     - 1,540,945 um, no overflow, -37.54 ps, +3.75 ps
     - 1,534,514 um, no overflow, -57.72 ps, -2.67 ps

Global routing needed 22 of its 30 extra rounds to clear overflow and took
41 minutes. Its worst setup path runs from ``phase[0]`` of the west evict
packer through four buffers to 160 loads of the packer's word select and on
into the L2 arbiter's write queue, -57.7 ps at SS. The hold miss is the due
count's clear from the new ``power_on_reset`` flop. Both are left to the ECO
stage, which splits slow nets and repairs hold on the routed database.

Sign-off's crossings check, run alone on T30's globally routed netlist,
passes with the reset entry narrowed to the reset synchronizers (8 of 8
items); an entry that we had added for the APB side's new synchronizer
matched no crossing and was removed (17845f4).

IR drop under the bumps
~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's ``power`` and ``ir`` checks alone on T30's globally routed
database, after connecting the repair and tree cells to the supplies, with
the feed points of the plan's bumps::

    fail drop/VSS: 3.4767 % (at most 2.5), 24.3 mV at u_slice0 (94.44, 120.427)
    fail drop/VDD: 3.8281 % (at most 2.5), 26.8 mV at u_slice3 (657.288, 120.432)

Each bump carries about 8.8 mA (the solver's largest current), and from a
bump the current runs along M9 straps 1.6 um wide and across M8 straps every
25 um to the straps between the bumps. We rebuilt the grid on copies of the
same database with two changes and ran the checks again:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - T30: M8 and M9 1.6 um, 0.8 apart, pairs every 25 um
     - 3.48%
     - 3.83%
   * - M8 and M9 2.0 um, 1.0 apart, pairs every 6.25 um
     - 1.60%
     - 1.19%
   * - the same, and M7 every 5.4 um instead of 10.8
     - 1.18%
     - 0.80%

The flow takes the second (8bc2ed5's bumps, regenerated from that grid):
it meets the 2.5% share with room and leaves M7, where signals run, as it
was. T30 itself keeps the old grid, so its sign-off will read the old drop.
The power in these checks, 268.9 mW, counts each slice at S16's 56.68 mW
(the checks did not find S16's report and were given the figure).

Detailed routing took 2 h 2 min (T27: 3 h 23 min), with 39,839, 5,680,
3,801, 472, 95, 34, 20, 24 and 24 violations after rounds 0 to 8 and none
after round 9; 1,382,291 um of wire and 1,006,436 vias, with a peak of
31.0 GB.

The ECO stage (05dc262's scripts, on T30's old grid) started at 15:30. It read
setup -134.2 ps, hold -26.5 ps and 582 slew pins on the extracted route (T27:
-85.3 ps, -20.0 ps, 577). Its clock step found no clock pin over 60 ps. The
split took 9 nets into 35 buffers, among them the west packer's select net
of 160 loads at 509 ps. Repair then read setup +0.35 ps (458 cells resized,
453 of them to a faster VT) and hold +2.2 ps (234 hold buffers) on its
estimate, with 598 nets to route again. Its first route attempt stopped on
DRT-1231 (a pin without access, on a scan enable in port 2's FIFO) with
3,777 violations at 70% of round 0, and the stage went on to route those
nets again. We stopped it in that second attempt at 16:19: T30 keeps the old
grid, whose drop fed under the bumps fails, and T31's detailed route needed
the memory, so none of T30's routed ECO was read.

T31 is the top at bc713bd, with the new grid, built beside T30 in a build
folder of its own from S16's slice. Its placement, tree and global route repeat T30's
exactly (setup -122.7 ps before the tree's repair, +0.04 ps after, the same
4.8 ps hold miss; 1,534,514 um with no overflow, -57.72 ps and -2.67 ps),
since M8 and M9 take no cells or signals. Its detailed route (31 GB at
T30's peak) and T30's ECO route (27 GB) do not fit in memory together, so it
waited at its global route until T30's ECO was stopped, and started at
16:20. Its bump feed points, written from its own floorplan, equal the
committed ones.

T31's detailed route took 1 h 34 min in a stage of 5,993 s on 8 threads,
with 39,851, 5,707, 3,745, 448, 98, 23, 23, 4 and 2 violations after rounds
0 to 8 and none after round 9; 1,382,312 um of wire, 1,006,333 vias and a
peak of 30.8 GB. Its ECO stage read, on the extracted route, setup
-120.7 ps (TNS -9,205.7 ps), hold -25.7 ps, 576 slew pins and no capacitance
violation. The clock step found no clock pin to mend; the split took 10 nets
into 38 buffers (the west packer's select net of 160 loads at 454 ps, and
crossbar nets up to 502 ps); repair then found 96 slew violations and read
setup +0.195 ps (407 cells resized, 402 of them to a faster VT, 5 buffers)
and hold +2.207 ps with 230 hold buffers, on its estimate, with 82,501
cells locked and 594 nets to route again. Its first route attempt stopped
on DRT-1231 at a scan enable pin in port 2's FIFO at 70% of round 0, as
T30's did. The second attempt had about 4,631 violations after round 0 and
about 425 at 40% of its second round when the machine was shut down, which
ended the run and emptied its build folder. No routed ECO database of T31
was written.

The scan shift simulation ran on T31's routed netlist (written from its
detailed route's database) with S16's final slice netlist, and passed every
chain::

    SCAN SHIFT PASS zrop_top: 16 chains, 30405 flops, 2200 cycles

Chains 0 to 7 hold 2,132 to 2,136 flops and four lockup latches each,
chains 8 to 14 hold 1,890 or 1,891 flops and chain 15 holds 89. Every net
between slices reaches one scan input and nothing else, and each slice
scan input reaches one SI pin. The chain trace now fails on any load off
the chain of a net from a scan input port, a slice's scan output or a
lockup latch (14a2f67); its self-test adds a gate on slice 0's chain 3
input net and sees the trace fail.

Not run on T30 or T31: sign-off, flat timing, the clock script and the
hand-off. The layout that is signed off is T32, rebuilt from synthesis at
16d3d8e.

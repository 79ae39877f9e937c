T6: top tree against the slice's true latency, first global route (review R6)
=============================================================================

The top was synthesized and placed against the placed slice of S6 and built
its tree against the slice's views after its tree (commits 4fdcc04 and
656651b).

Slice views
-----------

The views that S5 and T5 used were written with the ideal clock of the flow's
SDC, so that every clock-to-output arc left out the slice's own tree: 128 ps
at SS for ``md_req_data[41]``. Written with the clock propagated once the
slice has its tree, the same arc is 379 ps. T5's conclusion that the
interface registers should sit about 490 ps down the tree was right, but the
hold misses it measured against the views were partly the views' fault.

Interface branch
----------------

Probes on the same placement, each built with the tree builder and the
SRAM joins and then timed with placement parasitics at SS::

    interface structure                                   interface registers
    one port buffer a slice, tree builder below (T5)      up to 700 ps
    gates straight on the leaf                            684 ps (242 ps of wire and gate)
    one port buffer a quarter                             623 to 664 ps
    buffers by eighth under one a half                    89 ps of wire and gate ahead of
                                                          each gated tree
    a buffer a gate under one a half                      gated 618 ps, ungated 360 ps
    a buffer a gate on the leaf, ungated on the center    up to 208 ps of wire to the far gates
    a port buffer a half, gates on it; ungated and the    taps 335.1 to 337.2 ps; interface
      center behind two delay buffers, slice pins behind   429 to 610 ps, center 454 to 554 ps
      two delay buffers (kept)                             (10th percentile to max); 2,045 hold
                                                          misses before repair, worst -128.6 ps

The gated trees below the interface's clock gates take up to four levels,
about 160 ps, which the tree builder sets and this flow does not; that is what
keeps the interface last. The kept structure misses the 595 ps insertion
limit by about 15 ps at placement, and its spread of registers is about 180
ps; the clock target script is to measure both on the routed top.

The hold repair after the tree first stopped at its 20% cap (14,334 buffers,
-50.9 ps left); most misses were scan shift hops between chain neighbours
whose clocks differ. With the HB delay cells allowed and a 40% cap it ended
with 8,974 hold buffers and no hold miss at placement parasitics. The metadata
banks' clock pins came 19 to 43 ps ahead of the registers (480 to 504 ps
against 524 ps).

First global route (review R6)
------------------------------

Clock nets on M4 to M7 (on M6 and M7 only, global routing took the spacing
rule off one H-tree net after 15 passes and went on), the double-spacing
rule on the H-tree's nets, ten passes, overflow allowed. It took 19 minutes
and left::

    layer   usage    overflow
    M2      25.3%     5,466
    M3      21.1%        35
    M4      31.1%    44,843
    M5      13.9%       233
    M6      26.9%    24,166
    M7       3.4%        98
    total   19.9%    74,841
    slack on its parasitics: setup -583.9 ps, hold -442.5 ps

The congestion report places all of it in the band between x = 280 and 480
um, below the slice row: horizontal overflow per 40 x 16 um window, rows from
y = 0 (bottom) to 96 um::

    x (um)    280-320  320-360  360-400  400-440  440-480
    y  96        21      126        9      194        5
    y  80       626    1,501       33    1,942      225
    y  64       815    2,043        0    2,804      231
    y  48       835    2,161        0    2,889      185
    y  32       882    2,154        0    3,038      164
    y  16       808    2,305        0    3,214      204
    y   0       868    2,401        0    3,535      202

The two bank pairs stand at x = 309.7 to 351.1 um and 401.1 to 442.6 um.
Their macros block M1 to M4, so every horizontal wire across a pair needs
M6, and the wires between the slices' halves and the center column cross
the pairs; the center column between them (351.1 to 401.1 um) is clear. This is
the case the review foresaw: the decision recorded under R6 is to move the
bank pairs to x = W/4 and 3W/4, under slices 0/1 and 2/3, and to split the
crossbar beside them, so that each half's wires reach its bank pair without
crossing the other. The move is not yet made; this run goes on with the
banks where they are, without repair on these parasitics.

Detailed route, finish and sign-off
-----------------------------------

Detailed routing ran rounds 0 and 1 (32 and 35 minutes on 8 threads, 27 GB):
168,194 and then 56,334 violations. The finishing stage wrote the GDS in 8
minutes. The full ``signoff run --record`` (every mode and corner) gave
SIGNOFF FAIL, 19 checks passing; each miss is in ``signoff/pending``::

    FAIL  routing      43,441 router violations, 19,246 shorts, over the bank pairs
    FAIL  drc          14 rules, over the bank pairs; all V6 markers within x = 300 to 460 um
    FAIL  lvs          213 shorts, one of them VDD to VSS
    FAIL  slack        setup -553.4 ps at SS (2,039 endpoints), hold -385.4 ps at SS,
                       shift-mode setup -4.05 ns and recovery -3.79 ns from core_rst_n
    FAIL  clocks       port register skew 196 ps (limit 47 ps), clock slew 687 ps at TT
    FAIL  electrical   1,924 slew pins (1.60 ns), 19 capacitance pins, two scan inputs
                       without a port buffer
    FAIL  gatesim      0 of 24: the slice RTL's tile store assertion from the all-ones start
    FAIL  crossings    563 reset and handshake crossings without a [[crossing]] entry
    FAIL  levels       the slice's own run says FAIL
    OPEN  size         52,252 cells against at most 45,000
    PASS  among others: lock, design, bench, coverage, mutants, equiv, rtl,
          structure, placement, macros, grid, ir, power (266.5 mW), corners,
          parasitics, sdc, constrained, exceptions, goals

The project's checks on the final top: layout targets all pass (hold buffers
8,974 cells, 914.8 um2, 8.63% of cell area; SLVT 3.26%; utilization 54.25%;
slices in one row at R0; channels 7.99 to 8.03 um; strip 4.83:1); the scan
shift simulation passes all 16 chains (30,076 flops, 2,188 cycles); the clock
targets fail at every corner on the routed top (SS: tap spread 50.1 ps,
insertion 990.8 ps, skew 498.3 ps), where after the tree, on placement
parasitics, the spread was 3.5 ps and insertion 768.9 ps: the routed detours
through the overflowed band reach the clock nets too.

Flat timing
-----------

``make flat-timing`` read both levels' netlists from the two sign-off runs
(S6 and T6) with their SS and FF SPEFs, every slice copy by its path, and
timed the top's SDC in one session a corner and mode: 195,292 loaded drivers
annotated of 195,292. It fails 32 of its 124 items. Excerpt, SS, functional
mode (ps)::

    design                 setup -553.4, hold -385.4
    flush hops             slice 0>1, 1>2, 2>3, top>0 and 3>top: setup +224.4 to
                           +279.8, hold +368.3 to +822.9 (FF: hold +147.5 to +567.4)
    scan hops between      setup -128.0, -174.5, -180.6 (timed at the functional
      slices               period through the slice views; +4,353.8 and more in shift)
    slice to top           setup -125.7 to -328.4; hold -115.1 (slice 1), -199.2 (slice 2)
    top to slice           setup -237.6 to +279.9; hold -44.6 (slice 2)

Review R10's flush hops hold at every corner and mode that was run. The
slice-to-top and top-to-slice misses follow from the routed top's clock
(taps 508 to 558 ps at SS) and its routing over the bank pairs.

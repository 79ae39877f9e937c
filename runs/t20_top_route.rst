S12 and T20: both levels rebuilt, the top's router given its repair rounds
==========================================================================

The build folder did not survive another move to a new machine, so both
levels were built again, the slice from commit baa8923 (run S12) and the top
from the same commit (run T20), whose only change to the flow is the bound
on the top's detailed route (``flow/zrop_top/route.mk``).

S12
---

The slice's inputs are S11's, and S12 repeats it: SIGNOFF PASS (29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable), setup
+42.9 ps at SS, hold +1.4 ps at FF, 28,520 cells at synthesis, 4,407.4 um2 of
cells and 248,230 um of wire. Its ECO stage repaired 10 nets and routed them
clean (setup +40.9 to +42.9 ps, hold +1.7 to +1.6 ps on its extraction). From
synthesis to its final views it took 56 minutes beside the top's
placement, tree and global route.

Why the router was given more rounds
------------------------------------

Runs T13, T15 and T18 were each judged after the router's third round (T15
stopped as not converging at 47,464, 13,764 and 12,795 violations). The
router's schedule explains the flat third round: rounds 0 to 2 rip up and
route again every net of a tile, with no cost on the markers, and only from
round 3 on does it rip up around the markers with a cost on them
(``strategy()`` in OpenROAD's detailed router, rounds 0 to 2
``RipUpMode::ALL`` without marker cost, rounds 3 on ``RipUpMode::DRC`` with
``MARKERCOST``). None of those runs reached a marker-driven round. Commit
baa8923 bounds the top's route at 20 rounds instead of 6.

T20
---

T20 reproduces T18 up to its first detailed round: the leaves padded to
563.1 ps (956 nets, 1,971 cells), 5,153 repair buffers, and the global route
(42 minutes beside the slice's route, no overflow, 1,537,267 um) at setup
-38.0 ps and hold +4.1 ps on its parasitics before any repair. Its usage by
layer::

    layer    M2      M3      M4      M5      M6      M7
    usage    35.3%   18.3%   31.3%   6.1%    26.2%   4.4%

The horizontal layers (M2, M4, M6) carry the strip's long east-west nets;
M2, where the cells' pins are, is the fullest.

Detailed route
~~~~~~~~~~~~~~

Violations after each round (8 threads, on cores 0 to 7, 28.3 GB at peak)::

    round         0        1       2       3      4      5      6      7      8      9
    violations    41,052   9,132   7,610   684    215    105    40     31     31     0
    minutes       53       62      31      21     7      3      2      4      2      10

Rounds 0 and 1 repeat T18's counts exactly. Round 2, the last that rips up
everything, took 9,132 only to 7,610; the first marker-driven round took
7,610 to 684. Rounds 7 and 8 (the router's guide-tile rounds) stayed at 31;
the 31 markers after round 8 (``scripts/drc_markers.py`` on
``5_route_drc.rpt-8.rpt``)::

    rule     Lef58EolKeepOut 15, Short 7, Metal Spacing 4,
             Lef58SpacingEndOfLine 3, Lef58CutSpacingTable 2
    layer    M6 23, M2 4, M4 2, V6 2
    place    x = 160 to 180 um (19) and 540 to 560 um (12), y = 20 to 80 um

lay at the two bank pairs, on the nets of the banks' response data and of
the evict merges, mostly on M6. Round 9, the first stubborn-tile round,
cleared them: **the top is routed in detail with no violation**, for the
first time, in 3 h 29 min (1,386,980 um of wire, 1,063,009 vias; M2 319,499
um, M3 292,606, M4 372,782, M5 73,086, M6 269,234, M7 59,771). What was left
after round 1 lay everywhere in the band (T18's table); the rows over the L2
arbiter and the crossbar cleared in rounds 3 and 4.

ECO stage
~~~~~~~~~

The ECO stage read the routed database on its own extraction: setup -94.6
ps at SS (TNS -9,267.8 ps), hold -27.1 ps, 678 slew violations (global route:
-38.0 ps and +4.1 ps). Its repair, on those parasitics and the global
route's estimate for the nets it changed, took 34 s for the slew (40 buffers
in 101 nets), 131 s for setup (444 cells resized, 426 of them to a faster Vt
only; 2 clones; setup +0.063 ps on its estimate) and 13 s for hold (239 hold
buffers, +0.155 ps), and left 1,490 nets to route again around 82,623 locked
cells. Its detailed route of those nets then worked over the whole die in
the router's round 0, with 4,154 violations at 30% of it after 12 minutes
and 27 GB, where the slice's ECO had routed its 10 nets clean at once. It
was stopped there, since at that pace its eight rounds could not end in the
session, and the routed database went on to the final report and GDS
unchanged, as the stage does when it gives way.

Where the violations stood was not read before the stop. A likely cause,
not checked: the 279 buffers went into the
filler sites of a routed band, under M1 and M2 wires of nets that keep no
guides in the ECO and so cannot move, and their pins then short those wires
until the router gives up the round. The ECO's 426 Vt swaps need no new
routing at all. Next: route again every net whose wires cross a new cell's
site, and reach the global route with hold margin, so that the ECO needs
fewer hold buffers.

Final report and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The final report and GDS were made from the routed database (5_route.odb as
6_1_fill.odb, by the flow's own final targets, outside the stage stamps,
since the ECO stage had not ended). The flow's final report: setup -94.58 ps
(TNS -9,309.5 ps), hold violations on 110 endpoints, 638 slew pins.

The clock script on the final database and SPEF with the slice's (S12),
``make clock-targets``, the first measure of a routed top since T6::

    corner    tap spread   insertion   skew    taps (ps)
    SS        20.1 FAIL    595.4 FAIL  85.0    290.8, 294.4, 278.1, 274.3
    TT        17.7 FAIL    473.0       78.4
    FF        16.2 FAIL    403.0       75.6
    limit     15           595         100
    T6 (SS)   50.1         990.8       498.3

Skew passes at every corner and insertion at TT and FF; insertion misses by
0.4 ps at SS. The taps of the west slices (0 and 1) come 16 to 20 ps after
the east ones at SS: the H-tree's west and east halves are drawn alike, so
the difference is in their routing and loads, not yet read.

``signoff run signoff/zrop_top.toml -j 8`` on it, the top's first sign-off
since T6::

    SIGNOFF FAIL zrop_top: 20 passed; failed: size, crossings, routing,
          drc, lvs, clocks, levels, record; open: slack, electrical
    FAIL  size, crossings, routing, drc, lvs, clocks, levels   each passes
          all its own items; only the pending row left from T6 fails
          ("remove the row"); drc ran its deck on 244 of the die's 1,216
          windows (74 minutes) and judged no marker outside the 20 rules
          that stock blocks break too
    FAIL  record      runs/signoff.csv holds T6's figures; this run was not
          recorded (synth_cells 63,299, cell area 12,538 um2, wire
          1,387,000 um, power 270.53 mW, setup -0.0954 ns, hold -0.0274 ns)
    OPEN  slack       setup -95.4 ps at SS (417 endpoints, 9.28 ns in all),
                      slice 0's port request register through the crossbar
                      into bank 3's held entry; hold -27.4 ps at FF (94
                      endpoints), -18.5 at TT, -4.8 at SS (1), the L2 fill
                      bus into port 1's fill data; both modes alike
    OPEN  electrical  638 slew pins at SS (worst 0.504 ns), 460 at TT, 516 at
                      FF; no capacitance miss
    PASS  lock, placement, design, bench, structure, coverage, equiv, grid,
          parasitics, corners, macros, power, gatesim, mutants, ir,
          constrained, exceptions, sdc, rtl

The rows for size, crossings, LVS, clocks, routing, drc and levels leave
``signoff/pending``: the planned size, the crossing entries written after
T6, the traced connectivity of the GDS, the clock checks (port register
skew, clock slew), the routing check (the technology LEF's rules, no open
or short), the drc deck on its windows and the levels check all pass.

Flat timing
~~~~~~~~~~~

``make flat-timing`` (``FLAT_OUT=build/flat_t20``) on the sign-off exports of
S12 and T20 ran its four sessions (SS and FF, both modes, 5 to 6 minutes
each) and failed every one on the parasitics: 2,088,856 SPEF warnings of
names not in the netlist, and 136,476 of 211,495 loaded drivers annotated
(64.53%). Its slacks are therefore not used. The mismatch has not been
traced; T6's flat run, on a top synthesized flat, annotated every driver,
and T20's top keeps its units as modules.

A side global route
~~~~~~~~~~~~~~~~~~~

While rounds 1 to 3 ran, and before they showed the fall, a global route of
T20's tree with M2 derated by a half and M3 by 0.30 (instead of 0.25 and
0.10) was started outside the stage stamps as a fallback, to move the long
east-west nets from M2 to M4. Once the detailed route had ended clean it was
stopped unfinished in its overflow passes after 73 minutes, and none of
its figures is used.

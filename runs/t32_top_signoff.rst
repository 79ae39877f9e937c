S17 and T32: both levels rebuilt from synthesis and signed off
===============================================================

The build folder was lost with the machine that held T31, so both levels
were built again from synthesis on an empty build folder, from the RTL,
constraints and flow of 16d3d8e: the RTL repairs of S16 and T30, the top's
grid of T31 (M8 and M9 straps 2.0 um wide every 6.25 um) and its bump feed
points. Against bc713bd (T31) only comments of the top's scan constraints
and the threads of the top's last stages changed: its detailed route, ECO
and finishing now take 14 threads, since they run alone after the slice has
ended (ec740c9); every earlier stage keeps 8.

S17, the slice
--------------

S17 went through the flow in 1 h 50 min on 8 threads beside the top's
synthesis, placement, tree and global route (synthesis 91 s, floorplan
113 s, power grid 25 s, placement 356 s, tree 188 s, global route 322 s,
detailed route 3,039 s, ECO 2,141 s, finishing 183 s, each view 16 to
33 s). Its detailed route left 17,635 violations after round 0 and none
after round 8 (387,102 vias). Its ECO read setup +23.1 ps, hold +2.7 ps and
31 slew pins on the extracted route, repaired 6 slew violations and routed
12 nets again; two attempts stopped on DRT-1231 (a scan enable pin of the
tile decompressor's write address, then a neighbour), and the third left no
violation, as S16's did. After it: setup +24.4 ps, hold +2.1 ps, no slew or
capacitance violation.

``signoff run signoff/zrop_slice.toml -j 4 --record`` at 16d3d8e, in 30
minutes::

    SIGNOFF PASS zrop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    synth_cells=28473 cell_area_um2=4431 wire_length_um=2.494e+05 power_mw=56.68
    setup_slack_ns=0.024424 hold_slack_ns=0.002084 timed_endpoints=18804

These are S16's figures, so the slice's rows of ``runs/signoff.csv`` did not
change. ``make scan-slice-shift`` on S17's final netlist::

    SCAN SHIFT PASS zrop_slice: 8 chains, 4271 flops, 598 cycles

``make targets`` on S17's final database::

    hold_buffer_area   2944 cells, 214.7 of 4431.0 um2, 4.85%       below 10%              pass
    slvt_share         4768 of 31722 cells, 15.03%                  at most 25%            pass
    utilization        6149.1 of 11372.1 um2, 54.07%                54 +/- 1%              pass

T32, the top
------------

Up to its global route T32 repeats T30 and T31 exactly, beside the slice's
run: setup -122.7 ps (985 endpoints) before the tree's repair and +0.04 ps
after it, the hold miss of 4.8 ps at ``u_l2_arb/due[0]`` left with 5 hold
buffers, and a global route of 1,534,514 um without overflow, after 22 of
its 30 extra rounds, at setup -57.72 ps and hold -2.67 ps. Stage times on 8
threads: synthesis 165 s, floorplan 166 s, power grid 37 s, placement
1,153 s, tree 873 s, global route 4,794 s (T30: 41 minutes alone; this one
ran beside the slice's route and ECO and a CI run). The tree started 23
minutes after placement had ended: the run waited for the slice's tree
views, which only the top's tree stage asks for.

Its detailed route, on 14 threads alone on the machine, repeated T31's
round for round (39,851, 5,707, 3,745, 448, 98, 23, 23, 4 and 2 violations
after rounds 0 to 8, none after round 9) and ended with the same 1,382,312
um of wire and 1,006,333 vias, but took 2 h 10 min (25 h 30 min of CPU,
a peak of 32.3 GB) and a stage of 8,306 s, where T31's took 1 h 34 min and
5,993 s on 8 threads. The ECO and finishing therefore keep 8 threads
(386ee68); the route stays on 14, which made this layout.

The ECO stage first started at 00:17 and was stopped within a minute twice:
once to take it back to 8 threads, and once because a change to the ECO
script (a list of pins to route again from the first attempt, 9924856) is
an input of the slice's ECO too and had started that again. The change was
taken out (0d3e8f0), the slice's ECO stamp written back with the hash of
its unchanged inputs (the slice's finishing stamp, which contains it,
matched), and the top's ECO started at 00:18 from the routed database.

The ECO repeated T31's: setup -120.7 ps (TNS -9,205.7 ps), hold -25.7 ps
and 576 slew pins on the extracted route; no clock pin to mend; 10 nets
split into 38 buffers; 96 slew violations, 407 cells resized (402 to a
faster VT), 5 setup buffers and 230 hold buffers, with 82,501 cells locked
and 594 nets to route again. Its first route attempt stopped with DRT-1231
on ``gen_port[2].u_port/gen_fifo[0].entry[40]``'s scan enable pin
(net27918) at 70% of round 0, as T31's did, and the second attempt
started at about 01:02 with that net unrouted too. Its rounds 0 to 3
left 5,586, 536, 384 and 34 violations and rounds 4 and 5 left 19 each;
round 6 had 7 at 80% at 03:05. The machine then shut down with the build
folder, so T32's ECO wrote no database, and nothing after the ECO
(finishing, sign-off, flat timing, the clock script, the top's scan shift,
layout targets and the hand-off) ran on T32. Both levels were built again
from synthesis as S18 and T33.

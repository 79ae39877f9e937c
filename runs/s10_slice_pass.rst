S10: slice with slew repaired under the limit at global route
==============================================================

S10 is S9 with one change, in the slice's global-route step (commit
00c1e3e): slew is repaired to 15% under the limit on the global route's
parasitics, since S9, repaired to the limit there, had 27 pins over it
after detailed routing. Floorplan, placement and tree are S9's (their
stages' inputs did not change).

Global route: no overflow, setup -2.4 ps and hold -5.5 ps before repair,
+14.0 ps and +5.8 ps after; the slew repair inserted 22 buffers on 8 nets
(S9: as many nets, repaired to the limit). Detailed routing ended with no
violation in 8 rounds and 30 minutes::

    violations by round   17,109  5,065  3,712  339  22  5  5  0

ECO on the routed database (flow extraction, SS): before it setup +40.9 ps,
hold +1.7 ps, no slew or capacitance violation by the Liberty limits; it
inserted 5 buffers for slew (its margin) and no hold buffer, and routed the
10 nets it changed with no violation left (227, 3, 1, 0 by round). After it
setup +42.9 ps, hold +1.6 ps. The final database is the ECO's.

Sign-off
--------

``signoff run signoff/zrop_slice.toml`` on the final database::

    setup (func)   SS +42.9   TT +168.5   FF +214.6 ps
    hold  (func)   SS +13.0   TT   +9.9   FF   +1.4 ps
    setup (shift)  SS +679.1 ps
    clock          latency 270.1 ps, skew 80.8 ps, port skew 39.4 ps
    routing        0 router violations, DRC 0, LVS clean, no antenna rule in the kit
    electrical     no pin over the slew, capacitance or fanout limits
    power          56.56 mW, IR drop 0.23%
    cells          28,520 at synthesis, 31,492 placed, 4,407.4 um2, 53.86% of the core with the macros
    bench, coverage, mutants, gate-level simulation, equivalence, crossings: pass

The first run failed only on the pending row for the slice's slew pins,
which no longer matched a miss. With that row removed and runs/signoff.csv
holding S10's figures, a second run on the same database gave **SIGNOFF
PASS** (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable).

Layout targets (``scripts/check_layout_targets.tcl``): hold buffers 2,739
cells, 4.53% of the cell area; SLVT 9.77%; utilization 53.86%.

Hold at FF is +1.4 ps. Hold inside a block can come out 4 to 6 ps worse in
flat timing than in the block alone (the sign-off command's notes, ``signoff
help closing``), so the slice's hold inside the top is not known to pass
until flat timing is run on a routed top.

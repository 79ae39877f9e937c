S9: slice without rows at its inner corners, first sign-off since S6
====================================================================

S9 is the slice built from commit 8478cd1 (flow) on the RTL of b9fc5df. Against
S8 it has, in the floorplan (80203d2, 97a94b8), one write-mask tie for each
register file, no rows 12 um deep under both macro groups' inner macros, and
no row whose top lies within 1 um under a macro; in the RTL (b9fc5df), the
tile store's write select once for each bank; and in the flow the routed ECO
stage (``make slice-eco``).

Floorplan and placement
-----------------------

``runs/zrop_slice.png`` (``make slice-image``) shows the placed slice: the
two macro groups at the top corners, their pin channels without rows, and
the cut rows under each group's inner macro.

The floorplan check (``scripts/check_floorplan.tcl``, also a CI step) passes
all 8 of its checks on the placed slice: 0 cells within 1 um of a macro.
CI failed on that check at 9c6f42e, with 18 cells (taps, ties, logic) in
the row 0.92 um under the macros, which the tap step's own cut had left once
the write-mask ties stood in it.

Global and detailed route
-------------------------

Global route: no overflow (35.1% usage, 296,761 um), setup -2.4 ps and hold
-5.5 ps on its parasitics before repair, +2.8 and +5.8 ps after. Detailed
routing ended with no violation in 8 rounds and 26 minutes::

    violations by round   17,245  4,613  3,880  222  27  2  2  0

and no antenna violation. Against S8 (25 violations left at both inner
corners after 12 rounds) the corners are clean.

ECO on the routed database
--------------------------

Before the ECO (flow extraction, SS): setup +38.8 ps, hold +0.8 ps, 27 pins
over the slew limit. The ECO inserted 5 buffers for slew and 1 for hold,
and its incremental route stopped on a scan flop's scan-enable pin without
access (DRT-1231); routed again, the scan enable net left 125 violations.
The stage then dropped its changes and passed the routed database on
unchanged (``flow/lib/eco_route.tcl``), so S9's final database is the
route stage's. Earlier attempts on S9's first database, with the 6 ps hold
margin and the old write select, are in the ECO script's comments: 14 to 187
violations whatever was routed again.

The first sign-off of that first database (RTL of 6ab1fd4, ECO kept, 161
hold buffers) gave 20 M2 shorts (routing and LVS) and setup -7.6 ps on one
endpoint, from the tile decompressor's write strobe into a register file's
write data, which fanned out over both macro groups. That path is the reason
for b9fc5df; after it setup before the ECO went from -34.5 to +38.8 ps.

Sign-off
--------

``signoff run signoff/zrop_slice.toml`` on the final database::

    setup (func)   SS +38.8   TT +157.0   FF +200.9 ps
    hold  (func)   SS  +9.1   TT   +7.1   FF   +0.8 ps
    setup (shift)  SS +667.3 ps, hold FF +0.8 ps
    clock          latency 269.0 ps, skew 80.0 ps, port skew 40.3 ps
    routing        0 router violations, DRC 0, LVS clean, no antenna rule in the kit
    electrical     27 pins over the 0.32 ns slew limit at SS (worst 0.337 ns), 19 at TT, 22 at FF
    power          56.56 mW, IR drop 0.23%
    cells          28,520 at synthesis, 31,481 placed, 4,406.3 um2, 53.85% of the core with the macros
    bench, coverage, mutants, gate-level simulation, equivalence, crossings: pass

Every check passes except the slew limit, which stays open in
``signoff/pending``: the verdict with the pending list updated is SIGNOFF
OPEN. Against S6, the slice's last sign-off run, the 66 router violations, the
VDD to VSS short, setup -14.7 ps and hold -0.7 ps are gone.

Layout targets (``scripts/check_layout_targets.tcl`` on the final
database): hold buffers 2,739 cells, 4.53% of the cell area (limit 10%);
SLVT 9.77% of cells (limit 25%); utilization 53.85% (54 +/- 1%).

# Mollendo-ZROP

Mollendo-ZROP is the stereo multiview depth unit of a headset GPU's raster
engine. It takes quad-pairs (both eyes' 2x2 quads at one screen position, each
with its view's plane), evaluates 24-bit depth exactly, tests it against the
stored depth and writes it back. Depth is kept in 8x8 tiles as left/right tile
pairs, compressed to planes where it can be. The unit has four hardened depth
slices (`zrop_slice`, placed four times, all R0) and a top level (`zrop_top`)
with a joint metadata cache of 1,024 tile pairs, a 4x4 crossbar, an L2 fill and
evict arbiter and APB registers. It is built in ASAP7 for 1.06 GHz (943.3 ps) at
SS, 0.63 V and 100 C.

![zrop_top routed (run T24): the four slices along the north edge; under them the slice ports (green), the bank pairs with their SRAMs at W/4 and 3W/4 (yellow), the crossbar (dark green) and evict merges (red) between them, the L2 arbiter (cyan) and APB registers (magenta) at the south edge; the lines are the clock wires, with the H-tree's row along the lane under the slices](runs/t24_top_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the integration notes, the review table and the
protocol models. Run records are in `runs/`.

**Status: not signed off.** Both levels are built at full size from
committed scripts, with scan chains stitched and the top's clock H-tree
scripted. The slice passes sign-off: S10, and S11 and S12, the same inputs
rebuilt on new machines, give SIGNOFF PASS with setup +42.9 ps at SS and
hold +1.4 ps at FF. The top does not yet. Its units are synthesized as
modules and placed by the pins they serve (T8 to T18), and its detailed
route ends without a violation (T20 after round 9, T24 after round 8). Its
last sign-off run, T20 without the ECO stage, misses setup by 95.4 ps at SS
and hold by 27.4 ps at FF and leaves 638 slew pins; size, crossings,
routing, DRC, LVS, levels and the clock checks pass. T24 builds the H-tree
with its leaves and port buffers fixed and routes the tree first with fixed
wires, and the clock script passes at every corner for the first time (tap
spread 13.5 ps, insertion 585.6 ps and skew 82.2 ps at SS;
`runs/t24_top_htree.rst`). Its routed database reads setup -84.6 ps, hold
-21.0 ps and 533 slew pins in the flow's report. The ECO stage, whose
routes on T20 stalled (T22), now routes in a session of its own, and on T24
it ends without a router violation, with hold -2.3 ps and 150 slew pins;
setup stays at -86.0 ps, although the repair estimated +0.17 ps. Flat
timing of S12 with T24 before its ECO fails one hop, the top into slice 0's
flush register (`runs/t24_flat_timing.txt`), and the hand-off views build
and link (`runs/t20_handoff.txt`).
RTL freeze was declared on the RTL of commit 755f70d;
the outlines are derived from it in the plan (section "Outline at RTL
freeze"), the die is 752.22 x 155.79 um (117,188 um2), and each RTL change
since names the report, review or failing test that called for it.

## Targets and results

Figures are from the runs named in `runs/index.rst` or from the script named,
at the commit given.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 943.3 ps | slice routed +42.9 ps; top routed -95.4 ps (417 endpoints; slice 0's port into bank 3 through the crossbar), without the ECO stage | S10 to S12 (00c1e3e, 4d51ebc, baa8923), T20 (baa8923), sign-off |
| hold at SS and FF | no violation | slice +13.0 ps at SS, +1.4 ps at FF; top -4.8 ps at SS, -27.4 ps at FF (94 endpoints), without the ECO stage | S10, S12, T20, sign-off |
| throughput | 475 quad-pairs per 1,000 cycles per lane | 500 (4,000 over 8 lanes) | bench workload at b3b183c |
| metadata lookup | at most 7 cycles | 7 cycles for an uncontended hit (the crossbar's request register takes the spare cycle) | `make lookup-count` at 6ab1fd4 |
| lanes | 4 to 8 | 8 | bench workload |
| slice cells | about 22,000 | 28,520 at synthesis (sign-off's count; clock gates from the RTL only), 31,492 placed and routed | S10 |
| top cells | about 53,000 (plan, corrected at first synthesis) | 57,878 at synthesis (T6), 58,260 (T7), 62,460 with the units kept as modules (T8); sign-off's size check passes against the locked bar of 106,000 (T20) | T6, T7, T8, T20 sign-off |
| slice utilization | 54% | 53.86% routed on the 179.55 x 64.80 um outline | S10, `check_layout_targets.tcl` |
| strip | about 5:1, channels at most 10 um | 752.22 x 155.79 um outline (4.8:1), 8.01 um channels | outline at 4fdcc04 |
| SLVT share | at most 25% of cells | slice 9.77%, top 9.11% (7,563 of 83,051 cells), routed | `make targets` on S12 and T20 (706ce23) |
| hold-buffer area | under 10% of cell area | slice 4.53% (2,739 buffers), top 5.95% (7,312), routed (T6: 8.63%) | `make targets` on S12 and T20 (706ce23) |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 (2 more proved equivalent) and 20 of 20; top 30 of 30 and 19 of 20 (the survivor is `zrop_tile_comp.sv:245`, equivalent, see below) | CI's `signoff --only ...,mutants` at 21aed12 |
| coverage | 90% lines and branches | slice 99.58% / 99.55%, top 99.65% / 99.28% | S6 sign-off; `signoff --only coverage` at 755f70d |
| four-state reset | no control output unknown after reset | passes at both levels (on a Yosys netlist of the RTL) | `make reset-sim` at b3b183c |
| scan shift | every chain shifts | slice 8 chains (4,247 flops) and top 16 chains (30,076 flops) on the routed netlists, all pass | `make scan-shift` on S6 and T6 |
| routing, DRC, LVS | clean | slice: no router violation, no DRC marker, LVS clean (S9 to S12); top T20: no router violation after round 9 of its detailed route, sign-off's routing, DRC and LVS checks pass (T6: 43,441 router violations, 213 shorts, 14 DRC rules, over the bank pairs) | S12, T20 (baa8923), T6 (pending) |
| gate-level simulation | passes | slice 24 of 24 (S6); top 24 of 24 on the T6 netlists with the slice RTL of 94fcbf3 (0 of 24 in the T6 run) | `signoff --only gatesim` |
| protocol models | no error, no deadlock | both pass (1.77M and 1.24M states) | `make model` |
| flat timing across both levels | no violation | S12 with T24 before its ECO (flow's SPEFs): 4 of 124 items fail, the top's own worst paths (setup -84.8 ps at SS, hold -19.5 ps at FF) and the top into slice 0's flush register (setup -52.3 ps at SS, T20 +10.3 ps); every other hop passes, all 211,775 loaded drivers annotated (`runs/t24_flat_timing.txt`). S12 with T20: 4 of 124 items fail, all the top's own worst paths (setup -95.1 ps at SS, hold -27.1 ps at FF in `func`, -8.2 ps at FF in `shift`, as its sign-off); every slice hop passes at SS and FF in both modes (least: top into slice 0 setup +4.9 ps, slice 3 into the top hold +10.0 ps at FF, flush hops between slices hold +211.6 ps at FF); all 211,495 loaded drivers annotated (`runs/t20_flat_timing.txt`); on S6 and T6: 32 of 124 items failed | `scripts/flat_timing.sh` with `FLAT_SOURCE=flow` on S12 and T24 (4313c0b); `make flat-timing` at ed18953 on the sign-off exports of S12 and T20; S6 and T6 |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | routed top T24 with S12, after its ECO: 12.3, 584.4 and 81.0 ps at SS, 10.9, 463.7 and 74.4 at TT, 10.0, 394.7 and 72.1 at FF, all pass (before it: 13.5, 585.6 and 82.2 at SS); T20: 20.1, 595.4 and 85.0 ps at SS (spread fails at every corner); T6: 50.1, 990.8 and 498.3 ps at SS | `make clock-targets` on T24's ECO database and `scripts/clock_targets.sh` on its routed database (681d56f, ECO stage of 115db1c); `make clock-targets` on T20 and T6 |
| static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.226%, top 2.474% (worst rail VSS, at slice 3's corner), both pass sign-off's ir check | S12, T20 sign-off |

## Building and testing

The tools needed are the installed sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus Verilog
and Python 3. `make model` also needs rumur (`apt-get install rumur`).

The test command is

    make ci

which `.ci/run` calls. It runs, side by side: the lock, design, bench, coverage
and mutant checks of `signoff` at both levels; the slice through global placement with the
flow's own gate (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies); `signoff --early` on the placed slice and on the
synthesized top; and `scripts/check_floorplan.tcl`, which holds the placed
slice to its floorplan and scan targets and must fail on the broken copy that
`tests/cases/floorplan_bad.tcl` makes; and the bench's cases at four lanes
(`make lanes`) with its self-test, and the self-test of the router marker
summary `scripts/drc_markers.py`. The last line counts passed and failed
steps. In a fresh clone with an empty HOME it passed all 12 of its steps at
69fd9f0 (25 minutes on 7 cores at lower priority beside the top's ECO
route; about 15 minutes alone at b8498e0).

Other targets: `make place` (both levels through placement), `make timing`,
`make images`, `make model`, and the project's own checks, each with a
self-test on a broken input in `tests/cases/`: `make targets` (hold-buffer
area, SLVT share, utilization, slice row and strip), `make clock-targets`
(slice tap spread, insertion, skew at every corner), `make flat-timing` (both
levels flat in sta), `make scan-shift`, `make reset-sim` (four-state, Icarus)
`make lookup-count`, `make unit-positions` (every fenced unit's registers in
its fence after global placement) and `make handoff` with `make handoff-check`
(the hand-off views, see the integration notes); `make targets-selftest` and the like run the
self-tests. `make signoff` builds both levels to GDS from the checkout, runs
`signoff` at each and then every project check; it takes hours and runs
outside CI. The flow is described in `flow/README.md`.
Build results go to `build/`, which is never committed.

## Open items

Each miss found by a sign-off run is listed in `signoff/pending` with its
figure and run.

- The slice passes sign-off (S10), with hold +1.4 ps at FF inside it. Flat
  timing with the routed top T20 (`runs/t20_flat_timing.txt`) passes every
  hop into and out of the four slices at SS and FF in both modes, the
  closest the top into slice 0 (setup +4.9 ps) and slice 3 into the top
  (hold +10.0 ps at FF). Its routed ECO left router violations on
  S9's databases every time it inserted hold buffers (14 to 187, at its new
  cells or at a scan flop's pin it left without access, DRT-1231); it now
  repairs hold to 0 ps and gives way when its routing is left with
  violations (`flow/lib/eco_route.tcl` lists the attempts).
- The top has not been routed to the end since T6. Its units are placed by
  fences (T8, `make unit-positions` on global placement), the crossbar
  unfenced in the middle of the band (review C13). RTL changes after freeze,
  each for a report, brought placed setup from -332.7 ps (T8) to -84.7 ps
  (T10): the L2 read hazard compared per requester (4392124), a slot at the
  arbiter for each bank's read request (9b4bbe5), the crossbar's grant
  register and a two-word L2 write queue (6ab1fd4). On the global route the
  clock then decided: the tree builder's skew (T11), leaves padded to the
  slices' registers (T13), the route's layers by resistance (T14) and the
  clock estimated where that route lays it (T16). T15's detailed route
  showed about 12,800 violations after three rounds, where the buffers made
  after the floorplan were legalized out of the fences: T18 lifts the fences
  after global placement, and its global route misses setup by 38.0 ps and
  meets hold before any repair. A taller fence for the L2 arbiter (T19) did
  not lower the region's peak cell area and was taken back. T13 to T18 were
  judged before the router's first marker-driven round; T20 (T18's flow, up
  to 20 rounds) fell to 31 violations after round 8, at the bank pairs on
  M6, and to none in round 9 (3 h 29 min on 8 threads). Its sign-off
  without the ECO stage (`runs/t20_top_route.rst`) leaves setup -95.4 ps,
  hold -27.4 ps and 638 slew pins; DRC, LVS and routing pass. Its run was
  not recorded, so `runs/signoff.csv` still holds T6's top figures and the
  record check fails against them. The worst path on T18's route is
  the evict packer's phase register into the write queue's 280 data bits
  through a chain of fanout buffers.
- The top's clock passes the clock script at every corner on T24's routed
  and extracted database with S12 (tap spread 13.5, 12.0 and 11.0 ps,
  insertion 585.6, 464.7 and 395.7 ps, skew 82.2, 75.5 and 73.2 ps at SS,
  TT and FF), but that database has no ECO and no sign-off run yet, and the
  plan's tighter targets (5 ps spread, 550 ps insertion at SS) are not met.
  The west taps still come about 6 ps after the east ones: the router took
  12.3 um of the west buffer's net from M6 to M4 beside the lane's supply
  straps, and two other drops of about 12 um run on M5, so the
  specification's M6 and M7 for the H-tree still hold for all but those
  pieces (`runs/t24_top_htree.rst`). T20's tree, whose west net ran 52.8 um
  on M4 and whose leaf 3 drove one port buffer, failed the spread at every
  corner (20.1 ps at SS). The padding of the tree's branches is judged once,
  after the tree: a second pass on the global route's parasitics inserted
  about ten nets a minute and was dropped.
- Flat timing of S12 with T24 before its ECO fails the hop from the top
  into slice 0's flush register by 52.3 ps of setup at SS (T20: +10.3 ps),
  with 339.6 ps of hold margin at FF (`runs/t24_flat_timing.txt`). The
  launching register's clock is padded by five delay buffers to 557.7 ps,
  and the slice's capture register is one of its earliest (495.7 ps). The
  views of the slice with its tree built ask 22 ps less setup of `flush_in`
  than the routed slice's, so the ECO and finishing stages now read the
  routed slice's views; no ECO has yet run against them.
- The top's ECO stage has not yet routed a repair clean. On T20 (T22) its
  repair reached setup +0.06 ps and hold +0.16 ps on its own estimate, and
  its two routes stalled at about 3,100 and 6,181 violations, each near the
  count at which its round 0 had stopped with DRT-1231 on an unchanged
  scan-enable pin before the route was started again in the same session
  (`runs/t22_top_eco.rst`). Each attempt now runs in a session of its own
  from the repaired, unrouted database, which routed the slice's trial S13
  clean after one round. On T24 the repair reaches setup +0.17 ps and hold
  +0.05 ps on its estimate (46 slew buffers, 330 resized cells of which 315
  Vt swaps, 184 hold buffers, 462 nets to route again), against the views
  of the slice with its tree built. Its route ended clean after round 8
  (5,562 violations after round 0, 588 after round 1), the first ECO of the
  top to do so, but the repair did not hold once routed: the finishing
  report on it reads setup -86.0 ps (120 endpoints, the L2 arbiter into
  bank 2's response data), hold -2.3 ps and 150 slew pins
  (`runs/t24_top_htree.rst`).
- The hand-off (`make handoff`, `make handoff-check`) was run on the slice
  S12 and the top T20 (`runs/t20_handoff.txt`): all 20 files written, and
  the check, from the hand-off files and the kit's own files alone, links
  83,059 instances with no unconstrained endpoint and reads setup -95.4 ps
  and hold -4.8 ps at SS, as sign-off does on T20. It has not been run on a
  top with the ECO stage.
- The scan hops between slices are cut outside shift (ee901b6), with the
  scan shift simulation's chain trace as the proof that each reaches only a
  scan input. Flat timing makes the same cut through the slices' scan pins,
  which are no endpoints in the flat netlist; in shift the hops pass with
  4.4 ns of setup and 5.2 ns of hold at SS.
- The top's gate-level runs of T6 stopped from the all-ones start on the
  slice RTL's tile store assertion (`zrop_tile_store.sv:73`). Its checks, and
  the intake's, now start once reset has been seen (an RTL change after
  freeze, for that report): `signoff --only gatesim` on the T6 netlists then
  passes 24 of 24. The slice's layout is rebuilt from it (S9, whose own
  gate-level runs pass 24 of 24); the assertions stay out of synthesis.
- The top's reset and APB handshake crossings (563) had no `[[crossing]]`
  entry (T6). The entries are now in its sign-off configuration, and the
  status synchronizer, whose first stage took logic of several core
  registers, now takes a core_clk register of its own (cab80ab, an RTL
  change after freeze for that report); no sign-off run has judged them yet.
- The top's other sign-off misses (T6) follow mostly from its routing over
  the bank pairs: setup -553.4 ps, hold -385.4 ps, 1,924 slew pins, port
  register skew 196 ps and clock slew 687 ps. Two are not routing, and both
  are answered but not yet judged on a layout. In shift mode `core_rst_n`,
  with a 4 ns port budget on core_clk, reached the APB side's reset pins
  under the functional crossing bound of 943.3 ps and missed by 4.05 ns of
  setup and 3.79 ns of recovery; the interface specification now states that
  the tester holds both resets released during shift, and shift mode takes
  them as constants (a bound of one shift period instead broke the limit on
  the longest maximum delay). And `scan_in[9]` and `scan_in[14]` had no port
  buffer; every chain now starts at one of its own (6fe0ed4).
- The top's capture of slice 3's `flush_out` carries no extra hold margin; the
  minimum delay that was meant to pad it named a slice pin, which STA rejects
  as a start point. Flat timing reports that hop with 321.8 ps of hold at FF
  (T20).
- Three mutants can survive sign-off's bench (`zrop_intake.sv:195`, `:264`,
  `zrop_tile_comp.sv:245`), and sign-off's own proof sometimes decides the
  first. No test can kill them: `tests/cases/mutant_equiv.sh` proves all
  three equivalent by k-induction, and the design review gives the reasons
  (section "Equivalent mutants"). The commit message of c6a2ae6 called them
  equivalent without giving reasons.
- Icarus cannot parse the RTL (explicit casts, variable indices in constant
  expressions), so the four-state reset and lookup simulations run on a Yosys
  netlist of it, whose X handling is more pessimistic than the RTL's.
- The count of due L2 read beats is cleared by a cold reset, so the
  integration notes require that L2 owes the unit nothing then; a fix that
  needs no such rule would need a separate power-on reset (see the review
  table, S2).
- With four lanes (`make lanes`, on a copy of the RTL whose only change is
  the default of `LANES`), all twelve of the bench's cases first failed on one
  rule: `res_data` changed while `res_valid` was low, because the depth test
  wrote the next quad-pair's view 0 pass mask into the register that
  `res_data` showed. The depth test now holds its last result at four lanes
  (the eight-lane logic is unchanged), and all twelve pass, at 2,000
  quad-pairs per 1,000 cycles (500 a lane) against 4,000 at eight lanes. A
  Yosys netlist of the slice elaborated with `LANES = 4` gave wrong depths in
  simulation where the RTL copy gives none; that was not traced further, so
  a four-lane synthesis is not known to be correct.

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
scripted. Six faults of the RTL were mended after the first layouts, and the
top has a power-on reset input, `por_n` (Design review, section "Repairs
after the first layouts"); each mend has a bench check that fails on the RTL
before it. Both levels were then built again from synthesis at 16d3d8e,
with the top's grid fed under the bumps of the plan (section "Power"): the
slice as run S17 and the top as run T32 (`runs/t32_top_signoff.rst`).
S17 gives SIGNOFF PASS with setup +24.4 ps at SS and hold +2.1 ps at FF.
T32 repeats T31 (the same inputs) through its global route, 1,534,514 um
without overflow at setup -57.7 ps and hold -2.7 ps before repair; its
detailed route, ECO stage and sign-off were running when this was written.
T31's detailed route ended without a violation and its routed netlist
passed the top's scan shift simulation; its ECO stage ended with the
machine (`runs/s16_t30_repairs.rst`). No top on the repaired RTL has been
signed off.
RTL freeze was declared on the RTL of commit 755f70d;
the outlines are derived from it in the plan (section "Outline at RTL
freeze"), the die is 752.22 x 155.79 um (117,188 um2), and each RTL change
since names the report, review or failing test that called for it.

## Targets and results

Figures are from the runs named in `runs/index.rst` or from the script named,
at the commit given.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 943.3 ps | slice routed +24.4 ps on the repaired RTL (S16), +42.8 ps before it (S10 to S15); top on the repaired RTL not yet routed (T30: -57.7 ps at global route, before repair); top before the repairs: routed -86.0 ps with its ECO stage (120 endpoints; the L2 arbiter into bank 2 behind an ECO buffer), -95.4 ps without it (T20) | S16 (05dc262), S15 (b8e9b0a), T30, T24 with its ECO and S14, T20 (baa8923), sign-off |
| hold at SS and FF | no violation | slice +11.6 ps at SS, +2.1 ps at FF (S16; S15: +13.0 and +1.4 ps); top before the repairs: -0.9 ps at FF (3 endpoints, the L2 fill bus into port 1), meets at SS, with its ECO stage; T20 without it: -4.8 ps at SS, -27.4 ps at FF | S16, S15, T24 with its ECO, T20, sign-off |
| throughput | 475 quad-pairs per 1,000 cycles per lane | 500 (4,000 over 8 lanes) | bench workload at b3b183c |
| metadata lookup | at most 7 cycles | 7 cycles for an uncontended hit (the crossbar's request register takes the spare cycle) | `make lookup-count` at 6ab1fd4 |
| lanes | 4 to 8 | 8 | bench workload |
| slice cells | about 22,000 | 28,473 at synthesis (sign-off's count; clock gates from the RTL only), 31,722 placed and routed | S16 |
| top cells | about 53,000 (plan, corrected at first synthesis) | 57,878 at synthesis (T6), 58,260 (T7), 62,460 with the units kept as modules (T8); sign-off's size check passes against the locked bar of 106,000 (T20) | T6, T7, T8, T20 sign-off |
| slice utilization | 54% | 54.07% routed on the 179.55 x 64.80 um outline | S16, `check_layout_targets.tcl` |
| strip | about 5:1, channels at most 10 um | 752.22 x 155.79 um outline (4.8:1), 8.01 um channels | outline at 4fdcc04 |
| SLVT share | at most 25% of cells | slice 15.03% (S16; 9.77% on S12), top 9.11% (7,563 of 83,051 cells) on T20 before the repairs, routed | `make targets` on S16; on S12 and T20 (706ce23) |
| hold-buffer area | under 10% of cell area | slice 4.85% (2,944 buffers, S16), top 5.95% (7,312) on T20 before the repairs, routed (T6: 8.63%) | `make targets` on S16; on T20 (706ce23) |
| mutants | 26 of 30, 14 of 20 | on the repaired RTL and bench: slice 29 of 30 (1 more proved equivalent by sign-off) and 20 of 20 (2 more), top 29 of 30 (1 more) and 20 of 20; the survivors `zrop_intake.sv:195` and `zrop_reset_sync.sv:12` are proved equivalent by `tests/cases/mutant_equiv.sh` (see below). CI's run at 43de9e7 left `zrop_depth_test.sv:161` as a third survivor, also proved | `signoff --only mutants` at 05ab0c1; CI at 43de9e7 |
| coverage | 90% lines and branches | slice 99.60% / 99.57%, top 99.66% / 99.13% | CI's `signoff --only ...,coverage` at 43de9e7 |
| four-state reset | no control output unknown after reset | passes at both levels on the repaired RTL, with `por_n` (on a Yosys netlist of the RTL) | `make reset-sim` at e45b87a |
| scan shift | every chain shifts | slice 8 chains (4,271 flops) on S17's final netlist, all pass; top 16 chains (30,405 flops, 2,200 cycles) on T31's routed netlist with S16's slice, all pass, each hop between slices reaching one scan input and each slice scan input one SI pin | `make scan-slice-shift` on S17 (16d3d8e); `make scan-top-shift` on T31's routed netlist (14a2f67) |
| routing, DRC, LVS | clean | slice: no router violation, no DRC marker, LVS clean (S9 to S16); top before the repairs, T24 with its ECO stage: no router violation, sign-off's routing, DRC (on 244 of the die's 1,216 windows) and LVS pass, as on T20 (T6: 43,441 router violations, 213 shorts, 14 DRC rules, over the bank pairs) | S16, T24 with its ECO, T20 (baa8923), T6 |
| gate-level simulation | passes | slice 24 of 24 on S16; top 24 of 24 on T24's ECO netlists, before the repairs (0 of 24 in the T6 run, before the tile store assertion waited for reset) | sign-off of S16 and of T24 with its ECO |
| protocol models | no error, no deadlock | both pass (1.77M and 1.24M states) | `make model` |
| flat timing across both levels | no violation | S14 with T24 after its ECO (sign-off exports): 4 of 124 items fail, the top's own worst paths (setup -86.0 ps at SS, hold -0.4 ps at FF) and the top into slice 0's flush register (setup -52.9 ps at SS, counted as two items); all 212,006 loaded drivers annotated (`runs/t24eco_flat_timing.txt`). S12 with T24 before its ECO (flow's SPEFs): 4 of 124 items fail, the top's own worst paths (setup -84.8 ps at SS, hold -19.5 ps at FF) and the top into slice 0's flush register (setup -52.3 ps at SS, T20 +10.3 ps); every other hop passes, all 211,775 loaded drivers annotated (`runs/t24_flat_timing.txt`). S12 with T20: 4 of 124 items fail, all the top's own worst paths (setup -95.1 ps at SS, hold -27.1 ps at FF in `func`, -8.2 ps at FF in `shift`, as its sign-off); every slice hop passes at SS and FF in both modes (least: top into slice 0 setup +4.9 ps, slice 3 into the top hold +10.0 ps at FF, flush hops between slices hold +211.6 ps at FF); all 211,495 loaded drivers annotated (`runs/t20_flat_timing.txt`); on S6 and T6: 32 of 124 items failed | `make flat-timing` on the sign-off exports of S14 and T24 with its ECO (38574e6); `scripts/flat_timing.sh` with `FLAT_SOURCE=flow` on S12 and T24 (4313c0b); `make flat-timing` at ed18953 on the sign-off exports of S12 and T20; S6 and T6 |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | routed top T24 with S12, after its ECO: 12.3, 584.4 and 81.0 ps at SS, 10.9, 463.7 and 74.4 at TT, 10.0, 394.7 and 72.1 at FF, all pass (before it: 13.5, 585.6 and 82.2 at SS); T20: 20.1, 595.4 and 85.0 ps at SS (spread fails at every corner); T6: 50.1, 990.8 and 498.3 ps at SS | `make clock-targets` on T24's ECO database and `scripts/clock_targets.sh` on its routed database (681d56f, ECO stage of 115db1c); `make clock-targets` on T20 and T6 |
| static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.234% (S16); top 1.598% on VSS and 1.186% on VDD fed under the bumps (plan, section "Power") with the grid's M8 and M9 straps at 2.0 um every 6.25 um, from sign-off's power and ir checks alone on T30's global route with that grid; the earlier grid (T20 to T30) reads 3.83% fed so, and T20's 2.474% came from feeding all its M9 straps, a weaker check than the integration notes ask. No routed top with the new grid exists yet | S16 sign-off; `signoff --only power,ir` on T30's global route |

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
`tests/cases/floorplan_bad.tcl` makes; the bench's cases at four lanes
(`make lanes`) with its self-test; the register crossing bench (`make
apb-crossing`), which drives the APB registers through a core reset near an
`apb_pclk` edge with the request flop missing that edge, and its self-test on
a copy of the RTL with the mend reverted; and the self-test of the router
marker summary `scripts/drc_markers.py`. The last line counts passed and
failed steps. In a fresh clone with an empty HOME it passed all 14 of its
steps at e013480 (1,256 s on 7 cores at lower priority beside the layout
runs).

Other targets: `make place` (both levels through placement), `make timing`,
`make images`, `make model`, and the project's own checks, each with a
self-test on a broken input in `tests/cases/`: `make targets` (hold-buffer
area, SLVT share, utilization, slice row and strip), `make clock-targets`
(slice tap spread, insertion, skew at every corner), `make flat-timing` (both
levels flat in sta), `make scan-shift`, `make reset-sim` (four-state, Icarus)
`make lookup-count`, `make bump-sources` (the top's ir feed points under
its bumps, written into `signoff/zrop_top_bumps.toml`), `make unit-positions` (every fenced unit's registers in
its fence after global placement) and `make handoff` with `make handoff-check`
(the hand-off views, see the integration notes); `make targets-selftest` and the like run the
self-tests. `make signoff` builds both levels to GDS from the checkout, runs
`signoff` at each and then every project check; it takes hours and runs
outside CI. The flow is described in `flow/README.md`.
Build results go to `build/`, which is never committed.

## Open items

Each miss found by a sign-off run is listed in `signoff/pending` with its
figure and run.

- The top on the repaired RTL (T32, at 16d3d8e). Its global route has no
  overflow; its worst setup path runs from `phase[0]` of the west evict
  packer through four buffers to 160 loads of the word select, and its tree
  left a hold miss of 4.8 ps on the due count's clear from the
  `power_on_reset` flop; both are left to the ECO stage, which splits slow
  nets and repairs on the routed database. On T31, the same layout, the ECO
  stage read setup -120.7 ps, hold -25.7 ps and 576 slew pins on the
  extracted route and repaired to +0.2 ps and +2.2 ps on its estimate
  (10 nets split, 230 hold buffers, 594 nets to route again); its route
  had not ended when the machine stopped. T32's detailed route, ECO stage,
  sign-off, flat timing, the clock script and the hand-off have not yet
  given figures. The slack, slew and clock rows of `signoff/pending` still
  give T24's (RTL before the repairs).
- The top's slack and slew (`signoff/pending`). Sign-off of T24 with its
  ECO stage and S14 reads setup -86.0 ps at SS (120 endpoints), hold -0.9 ps
  at FF (3 endpoints, the L2 fill bus into port 1's fill data) and 150 slew
  pins, and clock slew misses at TT (below); 26 of its groups pass, among
  them routing, DRC, LVS, IR, crossings (the reset and APB handshake
  entries) and gatesim (24 of 24) (`runs/t25_top_eco.rst`; its figures are
  the top's rows of `runs/signoff.csv`, which until then held T6's). The ECO behind it had judged each net it made
  without wire. The ECO stage now estimates changed nets from placement,
  splits the loads of nets over 32 loads that miss the slew limit on their
  extracted wire, and keeps an attempt whose route leaves violations so that
  the next attempt routes the nets named in them again (tried on S14's
  routed database with the route held to its round 0: 142, 444 and 1,980
  violations in three attempts on the ECO's changes, then 42 and 150 nets
  named in them, after which the stage gave way; a route of rounds 0 and 1
  is clean in one attempt). T25, the first ECO with the estimate and the split,
  read +0.39 ps on its estimate and stalled at three M6 shorts beside bank 0
  and the crossbar, ending with one after 20 rounds, before attempts were
  kept; it gave way, so none of its timing was read. The build folder was
  lost with a move to a new machine; T27 rebuilt the top from T24's inputs
  and repeats it up to its detailed route (`runs/t27_top_rebuild.rst`). Its
  ECO was not finished, and the RTL it was built from has since been
  repaired, so `make top-final` on T30 is the next run of the ECO stage
  with all of these steps.
- Clock slew at TT misses by 7.3 ps at two of the top's 13,329 clock pins
  (`gen_port[1].u_port/req_tp_addr[13]` and `[7]`), in the same run; SS
  and FF pass. Traced on T27's tree: the tree builder left both on a net
  with six registers 108 um away, and the clock balance's chain at the
  centre of all eight drove 83 um of wire to them (58.6 ps at TT on
  placement parasitics). A split of the balance's nets (T29) made it worse
  (79.6 ps); the ECO stage now buffers such pins halfway from their driver
  (81.9 to 32.1 ps on T29's tree), which has not yet run on a routed top.
- The top's clock passes the clock script at every corner on T24 (tap
  spread 13.5 ps, insertion 585.6 ps and skew 82.2 ps at SS before its ECO,
  12.3, 584.4 and 81.0 after), but the plan's tighter targets (5 ps spread,
  550 ps insertion at SS) are not met. The west taps come about 6 ps after
  the east ones: the router took 12.3 um of the west buffer's net from M6 to
  M4 beside the lane's supply straps, and two other drops of about 12 um run
  on M5, so the specification's M6 and M7 for the H-tree hold for all but
  those pieces (`runs/t24_top_htree.rst`).
- Flat timing of S12 with T24 before its ECO fails the hop from the top into
  slice 0's flush register by 52.3 ps of setup at SS (T20: +10.3 ps), with
  339.6 ps of hold margin at FF (`runs/t24_flat_timing.txt`). The clock
  balance pads the launching register's leaf with five delay buffers to
  557.7 ps, and the slice's capture register is one of its earliest
  (495.7 ps). T24's ECO, against the tree's views, left it at -52.9 ps
  (flat timing on the sign-off exports of S14 and T24 with its ECO,
  `runs/t24eco_flat_timing.txt`). The cause is the register's place, not
  the balance: it stands by the cache's flush logic at x = 370 um, and slice
  0's `flush_in` is at x = 5 um, so the top's side of the hop takes 524.2
  ps on T27's placement against the 424.5 ps that the slice's budgets leave
  it. Placed in slice 0's port fence (T28), it took 247.2 ps. The floorplan
  now does this (05dc262), and T30 placed the register at x = 162.6 um, at
  the fence's east end; no flat timing has run on T30 yet. The ECO stage
  repairs against the routed slice's views, which ask this hop's full setup
  (T24's ECO read the tree's views).
- A fanout bound of 32 at placement (T28), aimed at nets like the 128-load
  driver in bank 2 behind T24's -86.0 ps, made 1,518 buffers in 855 nets
  and left setup at -291.4 ps before the tree's repair (T27: -136.7 ps);
  the repair was stopped at -37.7 ps, where T27's ends at +0.07 ps. T27's
  placement has 751 signal nets of more than 32 loads; the ECO's split
  handles those that miss the slew limit once routed.
- The hold miss on the L2 fill bus into port 1 comes from the tree: its
  capture clock arrives 82.7 ps after the launch through the port's clock
  gate. The ECO's hold buffers bring it to -0.9 ps; the tree is unchanged.
- The slice passes sign-off with hold +2.1 ps at FF inside it (S16). Flat
  timing of S12 with T20 passes every hop into and out of the four slices at SS
  and FF in both modes, the closest the top into slice 0 (setup +4.9 ps)
  and slice 3 into the top (hold +10.0 ps at FF).
- The hand-off (`make handoff`, `make handoff-check`) was run on S12 and T20
  (`runs/t20_handoff.txt`): all 20 files written, 83,059 instances linked
  with no unconstrained endpoint, setup -95.4 ps and hold -4.8 ps at SS as
  sign-off read on T20. It has not been run on a top with the ECO stage.
- The scan hops between slices are cut outside shift, with the scan shift
  simulation's chain trace as the proof that each reaches only a scan
  input; the trace fails on any load off the chain. It passes on T31's
  routed netlist; T32's final netlist has not yet run. Flat timing makes
  the same cut through the slices' scan pins, which are no endpoints in the
  flat netlist.
- The top's capture of slice 3's `flush_out` carries no extra hold margin; the
  minimum delay that was meant to pad it named a slice pin, which STA rejects
  as a start point. Flat timing reports that hop with 321.8 ps of hold at FF
  (T20).
- Five mutants can survive sign-off's bench (`zrop_intake.sv:195`, `:264`,
  `zrop_tile_comp.sv:245`, `zrop_depth_test.sv:161`, and
  `zrop_reset_sync.sv:12` in `u_por_sync`), and sign-off's own proof
  sometimes decides 195 and 161. No test can kill them:
  `tests/cases/mutant_equiv.sh` proves all five equivalent by k-induction,
  the last one under the Interface's reset rules, and the design review
  gives the reasons (section "Equivalent mutants"). The commit message of
  c6a2ae6 called the first three equivalent without giving reasons.
- The checks of the RTL repairs have known limits. The flush window check
  covers slice 0 and the three cycles before north0 stops, and it relies on
  a fixed APB-to-core crossing time, which only its hit trials confirm. The
  check of both resets with L2 reads owed tests the two resets overlapping
  exactly, not the partial overlaps that the Interface allows, and sign-off
  runs it with one seed (5 reads owed). The register crossing bench forces
  one split capture (the request flop in WAIT), not a split in IDLE, and it
  names internal flops, so a rename breaks its build. The bench's register
  test still writes `MD_BASE` with `ENABLE` set on an idle unit, which the
  Interface now allows only with `ENABLE` clear after a flush.
- Icarus cannot parse the RTL (explicit casts, variable indices in constant
  expressions), so the four-state reset and lookup simulations run on a Yosys
  netlist of it, whose X handling is more pessimistic than the RTL's.
- With four lanes (`make lanes`, on a copy of the RTL whose only change is
  the default of `LANES`), all twelve of the bench's cases first failed on one
  rule: `res_data` changed while `res_valid` was low, because the depth test
  wrote the next quad-pair's view 0 pass mask into the register that
  `res_data` showed. The depth test now holds its last result at four lanes
  (the eight-lane logic is unchanged), and all twelve pass, at 2,000
  quad-pairs per 1,000 cycles (500 a lane) against 4,000 at eight lanes. Synthesized
  four-lane slices simulate correctly: a generic Yosys synthesis and the
  flow's synthesis to ASAP7 cells (as gates from the cells' Liberty
  functions) each passed all twelve cases at four lanes, and 48 of 48 runs
  with all-ones and random start states, in Verilator with the other
  modules as RTL (probe runs outside the repository, not in CI; no
  place-and-route, timing or sign-off gatesim of a four-lane slice).
  Reading with `-G LANES=4` gives the same netlists as the copy. The
  wrong depths seen earlier came from an unsynthesized Yosys netlist: for
  the variable part-select of `zrop_plane_eval`'s four-lane depth store
  (`depth[24*(4*phase+i) +: 24]`) Yosys writes a select that starts out of
  range, which Verilator reads as wholly out of range (warning SELRANGE)
  where Icarus keeps the bits in range. The eight-lane branch has no such
  select, and `make reset-sim` simulates its netlist in Icarus.

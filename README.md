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
before it. Both levels were then built again from synthesis at 720bf02,
with the top's grid fed under the bumps of the plan (section "Power"): the
slice as run S18 and the top as run T33 (`runs/s18_t33_rebuild.rst`).
S18 gives SIGNOFF PASS with setup +24.4 ps at SS and hold +2.1 ps at FF,
the figures of S16 and S17. T33 repeats T31 and T32 (the same RTL and
constraints) through its detailed route: a global route of 1,534,514 um
without overflow at setup -57.7 ps before repair, and a detailed route
without a violation after round 9. Its ECO stage was routing when this was
written, and sign-off has not run on it. The ECO stages of T31 and T32
ended with their machines before writing a database
(`runs/s16_t30_repairs.rst`, `runs/t32_top_signoff.rst`); T31's routed
netlist passed the top's scan shift simulation. No top on the repaired RTL
has been signed off.
RTL freeze was declared on the RTL of commit 755f70d;
the outlines are derived from it in the plan (section "Outline at RTL
freeze"), the die is 752.22 x 155.79 um (117,188 um2), and each RTL change
since names the report, review or failing test that called for it.

## Targets and results

Figures are from the runs named in `runs/index.rst` or from the script named,
at the commit given.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 943.3 ps | slice +24.4 ps (S18); top not signed off: T33's ECO stage read -120.7 ps on its extracted route and +0.2 ps on its estimate after repair (as T32's); the routed result was not read when this was written | S18, sign-off; T33's ECO log |
| hold at SS and FF | no violation | slice +11.6 ps at SS, +2.1 ps at FF (S17, S18); top T33's ECO stage read -25.7 ps on its extracted route and +2.2 ps on its estimate after repair (as T32's); not signed off | S17 and S18, sign-off; T33's ECO log |
| throughput | 475 quad-pairs per 1,000 cycles per lane | 500 (4,000 over 8 lanes) | bench workload at b3b183c |
| metadata lookup | at most 7 cycles | 7 cycles for an uncontended hit (the crossbar's request register takes the spare cycle) | `make lookup-count` at 6ab1fd4 |
| lanes | 4 to 8 | 8 | bench workload |
| slice cells | about 22,000 | 28,473 at synthesis (sign-off's count; clock gates from the RTL only), 31,722 placed and routed | S17, S18 |
| top cells | about 53,000 (plan, corrected at first synthesis) | not counted by sign-off on the repaired RTL; 62,460 at synthesis with the units kept as modules on the RTL before the repairs (T8), where sign-off's size check passed against the locked bar of 106,000 (T20) | T8, T20 sign-off |
| slice utilization | 54% | 54.07% routed on the 179.55 x 64.80 um outline | `make targets` on S17 and S18 |
| strip | about 5:1, channels at most 10 um | 752.22 x 155.79 um outline (4.8:1), 8.01 um channels | outline at 4fdcc04 |
| SLVT share | at most 25% of cells | slice 15.03%, top not measured on T33 (9.11% on T20, before the repairs) | `make targets` on S17 and S18; on T20 (706ce23) |
| hold-buffer area | under 10% of cell area | slice 4.85% (2,944 buffers), top not measured on T33 (5.95% on T20, before the repairs) | `make targets` on S17 and S18; on T20 (706ce23) |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20 (control), top 29 of 30 and 20 of 20 on the repaired RTL and bench (`signoff --only mutants` at 05ab0c1); the survivors are among the five that `tests/cases/mutant_equiv.sh` proves equivalent (see below) | sign-off of S17; `signoff --only mutants` at 05ab0c1 |
| coverage | 90% lines and branches | slice 99.60% / 99.57%, top 99.66% / 99.13% (CI's `signoff --only ...,coverage` at 43de9e7) | sign-off of S17; CI at 43de9e7 |
| four-state reset | no control output unknown after reset | passes at both levels on the repaired RTL, with `por_n` (on a Yosys netlist of the RTL) | `make reset-sim` at e45b87a |
| scan shift | every chain shifts | slice 8 chains (4,271 flops, 598 cycles) on the final netlists of S17 and S18, all pass; top 16 chains (30,405 flops, 2,200 cycles) on T31's routed netlist with S16's slice, all pass, each hop between slices reaching one scan input and each slice scan input one SI pin; not run on T33's final netlist | `make scan-slice-shift` on S17 and S18; `make scan-top-shift` on T31's routed netlist (14a2f67) |
| routing, DRC, LVS | clean | slice: no router violation, sign-off's routing, DRC and LVS pass (S17, S18); top T33's detailed route ends without a violation after round 9; its ECO route and sign-off's routing, DRC and LVS were not read | sign-off of S17 and S18; T33's route |
| gate-level simulation | passes | slice 24 of 24 (S17, S18); top not run on a layout of the repaired RTL (24 of 24 on T24's ECO netlists, before the repairs) | sign-off of S17 and of T24 with its ECO |
| protocol models | no error, no deadlock | both pass (1.77M and 1.24M states) | `make model` |
| flat timing across both levels | no violation | not run on a layout of the repaired RTL; S14 with T24 after its ECO, before the repairs: 4 of 124 items failed, the top's own worst paths and the top into slice 0's flush register (`runs/t24eco_flat_timing.txt`) | `make flat-timing` on the sign-off exports of S14 and T24 with its ECO (38574e6) |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | not run on T33; T24 with S12 after its ECO, before the repairs: 12.3, 584.4 and 81.0 ps at SS, 10.9, 463.7 and 74.4 at TT, 10.0, 394.7 and 72.1 at FF, all pass | `make clock-targets` on T24's ECO database (681d56f) |
| static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.234% (S17, S18); top 1.598% on VSS and 1.186% on VDD fed under the bumps (plan, section "Power"), from sign-off's power and ir checks alone on T30's global route with T33's grid (T32's, unchanged); not read on T33 | sign-off of S17; `signoff --only power,ir` on T30's global route |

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
outside CI. The flow is described in `flow/README.md`. Every ECO of
a layout runs in the flow's ECO stage (`flow/lib/eco_route.tcl`); no
separate ECO script or metal patch of an earlier layout is kept.
Build results go to `build/`, which is never committed.

## Open items

Each miss found by a sign-off run is listed in `signoff/pending` with its
figure and run.

- The top on the repaired RTL is not signed off. T33 (720bf02) has its
  global and detailed routes without overflow or violation; its ECO stage
  was routing when this was written, and sign-off, flat timing, the clock
  script, the top's scan shift on its final netlist, the layout targets and
  the hand-off have not run on it. The rows of `signoff/pending` for the
  top's slack, slew and clocks still give the figures of T24, before the
  repairs: setup -86.0 ps at SS, hold -0.9 ps at FF, 150 slew pins and
  clock slew 67.3 ps at two clock pins at TT. T33's worst setup path
  before the ECO runs from `phase[0]` of the west evict packer to 160 loads
  of the word select, which the ECO stage splits; its hold miss of 4.8 ps
  after the tree is the due count's clear from the `power_on_reset` flop.
- The ECO stage's first route attempt stopped with DRT-1231 on one scan
  enable pin in port 2's FIFO on every run of this layout (T30, T31, T32).
  That pin is listed in `flow/zrop_top/eco_unroute_pins.txt`, and its net
  is routed again from the first attempt on (T33). The slice's ECO still
  stops twice on DRT-1231 at two scan enable pins (S17, S18), and its third
  attempt routes clean.
- The top's clock passed the clock script at every corner on T24, before
  the repairs, but not the plan's tighter targets (5 ps spread, 550 ps
  insertion at SS): the west taps came about 6 ps after the east ones,
  where the router took 12.3 um of the west buffer's net from M6 to M4
  beside the lane's supply straps (`runs/t24_top_htree.rst`). The clock
  script has not run on T33.
- The hop from the top into slice 0's flush register failed flat timing by
  52.9 ps of setup at SS on S14 with T24 after its ECO, because the
  register stood at x = 370 um and slice 0's `flush_in` is at x = 5 um.
  The floorplan now puts it in slice 0's port fence, and T30 to T33 place
  it at x = 162.6 um; flat timing has not run
  on a layout with it there.
- The hand-off (`make handoff`, `make handoff-check`) was run on S12 and
  T20 only (`runs/t20_handoff.txt`), before the repairs.
- The scan hops between slices are cut outside shift, with the scan shift
  simulation's chain trace as the proof that each reaches only a scan
  input; the trace fails on any load off the chain. It passes on T31's
  routed netlist. The cuts' reasons in `constraints/zrop_top_scan.sdc` cite
  T32, whose placement and routes T33 repeats; T33's final netlist has not yet run. Flat timing makes the same cut through
  the slices' scan pins, which are no endpoints in the flat netlist.
- The top's capture of slice 3's `flush_out` carries no extra hold margin; the
  minimum delay that was meant to pad it named a slice pin, which STA rejects
  as a start point. Flat timing reported that hop with 321.8 ps of hold at FF on T20; it has not run on T33.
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

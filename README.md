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

![zrop_top routed (run T33): the four slices along the north edge; under them the slice ports (green), the bank pairs with their SRAMs at W/4 and 3W/4 (yellow), the crossbar (dark green) and evict merges (red) between them, the L2 arbiter (cyan) and APB registers (magenta) at the south edge; the lines are the clock wires, with the H-tree's row along the lane under the slices](runs/t33_top_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the integration notes, the review table and the
protocol models. Run records are in `runs/`.

**Status: not signed off.** Both levels are built at full size from
committed scripts, with scan chains stitched and the top's clock H-tree
scripted. Seven faults of the RTL were mended after the first layouts, and
the top has a power-on reset input, `por_n` (Design review, section
"Repairs after the first layouts"); each mend has a bench check that fails
on the RTL before it. The slice, run S18 at 720bf02, gives SIGNOFF PASS
with setup +24.4 ps at SS and hold +2.1 ps at FF, and again, with the
same figures, rebuilt on an empty build folder at b6c28ab. The top's last complete
layout, T33 at 720bf02, gives SIGNOFF OPEN on three checks: setup -33.8 ps
at SS, hold -0.3 ps at FF, 67 pins over the slew limit and one port
register 53.7 ps from the mean clock arrival (`runs/s18_t33_rebuild.rst`,
`signoff/pending`). Every other check of its sign-off passed, with its IR
drop fed under the bumps of the plan (section "Power"). T33 lacks the last mend, of
`STATUS` after an APB reset alone (6b3da0a), so the top is being laid out
once more from synthesis as T35 (b6c28ab: the RTL of 6b3da0a and the ECO
settings of f6640c2, with T33's three misses mended in the flow). T35
repeats T34, whose build folder was lost before its ECO stage ended,
figure for figure up to its ECO's repair: no overflow at global route, a
detailed route without a violation after round 9, and an ECO repair to
+10.7 ps setup and +4.1 ps hold on its estimate. Its ECO route was
running when this was written (`runs/t35_top_rebuild.rst`); its finishing
stage, sign-off and the project checks have not run.
RTL freeze was declared on the RTL of commit 755f70d;
the outlines are derived from it in the plan (section "Outline at RTL
freeze"), the die is 752.22 x 155.79 um (117,188 um2), and each RTL change
since names the report, review or failing test that called for it.

## Targets and results

Figures are from the runs named in `runs/index.rst` or from the script named,
at the commit given.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 943.3 ps | slice +24.4 ps (S18); top -33.8 ps (T33, 58 endpoints from metadata bank 0 to port 0), not signed off | sign-off of S18 and T33 |
| hold at SS and FF | no violation | slice +11.6 ps at SS, +2.1 ps at FF (S17, S18); top +10.7 ps at SS, -0.3 ps at FF (T33, one endpoint), not signed off | sign-off of S17, S18 and T33 |
| throughput | 475 quad-pairs per 1,000 cycles per lane | 500 (4,000 over 8 lanes) | bench workload at b3b183c |
| metadata lookup | at most 7 cycles | 7 cycles for an uncontended hit (the crossbar's request register takes the spare cycle) | `make lookup-count` at 6ab1fd4 |
| lanes | 4 to 8 | 8 | bench workload |
| slice cells | about 22,000 | 28,473 at synthesis (sign-off's count; clock gates from the RTL only), 31,722 placed and routed | S17, S18 |
| top cells | about 53,000 (plan, corrected at first synthesis) | 63,223 at synthesis (sign-off's count), 82,824 placed and routed (T33) | sign-off of T33 |
| slice utilization | 54% | 54.07% routed on the 179.55 x 64.80 um outline | `make targets` on S17 and S18 |
| strip | about 5:1, channels at most 10 um | 752.22 x 155.79 um outline (4.83:1), channels 7.99, 8.03 and 7.99 um (T33) | `make targets` on T33 |
| SLVT share | at most 25% of cells | slice 15.03% (S18), top 9.23% (T33) | `make targets` on S18 and T33 |
| hold-buffer area | under 10% of cell area | slice 4.85% (2,944 buffers, S18), top 5.83% (7,163 buffers, T33) | `make targets` on S18 and T33 |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20 (control, S17), top 29 of 30 and 20 of 20 (T33's sign-off at 45bfc02); the survivors are among the five that `tests/cases/mutant_equiv.sh` proves equivalent (see below) | sign-off of S17 and T33 |
| coverage | 90% lines and branches | slice 99.60% / 99.57% (S17), top 99.66% / 99.13% (T33) | sign-off of S17 and T33 |
| four-state reset | no control output unknown after reset | passes at both levels on the repaired RTL, with `por_n` (on a Yosys netlist of the RTL) | `make reset-sim` at e45b87a |
| scan shift | every chain shifts | slice 8 chains (4,271 flops, 598 cycles) on the final netlists of S17 and S18, all pass; top 16 chains (30,405 flops, 2,200 cycles) on T33's final netlist with S18's slice, all pass, each hop between slices reaching one scan input and each slice scan input one SI pin | `make scan-slice-shift` on S17 and S18; `make scan-top-shift` on T33 (45bfc02) |
| routing, DRC, LVS | clean | slice: no router violation, sign-off's routing, DRC and LVS pass (S17, S18); top: T33's ECO route ends without a violation, and sign-off's routing, DRC and LVS pass | sign-off of S17, S18 and T33 |
| gate-level simulation | passes | slice 24 of 24 (S17, S18); top 24 of 24 on T33's synthesized and final netlists, with the bench before its `STATUS` case | sign-off of S17, S18 and T33 |
| protocol models | no error, no deadlock | both pass (1.77M and 1.24M states) | `make model` |
| flat timing across both levels | no violation | S18 with T33: 2 of 124 items fail, the top's own setup at SS (-34.5 ps) and the top into slice 0's `zfunc` at SS (-22.0 ps); slice 0's flush register passes (+269.6 ps) (`runs/t33_flat_timing.txt`) | `make flat-timing` on the sign-off exports of S18 and T33 (45bfc02) |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | T33 with S18: 10.8, 592.3 and 91.5 ps at SS, 10.1, 466.3 and 79.9 at TT, 9.5, 395.0 and 74.3 at FF, all pass | `make clock-targets` on T33 (45bfc02) |
| static IR drop | 3% (0.5% slice, 2.5% top) | slice 0.234% (S17, S18); top 1.598% on VSS and 1.186% on VDD, fed under the bumps (plan, section "Power") | sign-off of S17, S18 and T33 |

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

- The top is not signed off. T33 (720bf02, sign-off at 45bfc02) misses
  setup by 33.8 ps at SS (58 endpoints, metadata bank 0 through the
  crossbar to port 0), hold by 0.3 ps at FF (one fill bus bit into port 1),
  the slew limit at 67 pins (up to 499 ps at SS) and the port skew limit at
  slice 0's enable register (53.7 ps against 47.2 ps at SS). The causes and
  the flow's mends are in `runs/s18_t33_rebuild.rst`: each slice's enable
  and reset registers on the slice's leaf (6b3da0a), and an ECO stage that
  repairs setup to 40 ps and hold to 4 ps and puts a repeater halfway on
  slow nets of few loads (f6640c2). They run first in T35, together with
  the `STATUS` mend. Flat timing on S18 with T33 also fails the top into
  slice 0's `zfunc` at SS (-22.0 ps), on a net that the new ECO step
  repeats on T33's database.
- The ECO stage's route can stop with DRT-1231 (no access point) on a scan
  pin whose net it did not touch. The pins on which it stopped on earlier
  runs of the top are listed in `flow/zrop_top/eco_unroute_pins.txt`, and
  their nets are routed again from the first attempt on: one scan enable
  pin in port 2's FIFO (T30 to T33), and a scan enable and a scan input pin
  of the L2 arbiter (T34). T33's first attempt left two M6 shorts after 20
  rounds, and its second attempt, rerouting those four nets, ended clean.
  T35's first attempt, with all three nets unrouted, did not stop on
  DRT-1231 in its first thirteen rounds, but left 378 violations after round
  11, 307 of them on M6, within about 60 um of the west bank pair, among
  the bank's response and fill buses and the ECO's new repeaters on them
  (`runs/t35_top_rebuild.rst`). The slice's ECO stops twice on DRT-1231 at two
  scan enable pins (S17, S18), and its third attempt routes clean.
- The top's clock passes the clock script at every corner on T33, but not
  the plan's tighter targets (5 ps spread, 550 ps insertion at SS): 10.8
  ps of tap spread and 592.3 ps of insertion at SS.
- The scan hops between slices are cut outside shift, with the scan shift
  simulation's chain trace as the proof that each reaches only a scan
  input; the trace fails on any load off the chain. The cuts' reasons in
  `constraints/zrop_top_scan.sdc` rest on `make scan-top-shift` on the
  final netlist, which passes on T33's; it has not run on T35's.
  Flat timing makes the same cut through the slices' scan pins, which are
  no endpoints in the flat netlist.
- The top's capture of slice 3's `flush_out` carries no extra hold margin; the
  minimum delay that was meant to pad it named a slice pin, which STA rejects
  as a start point. Flat timing reports that hop with 323.5 ps of hold at FF
  on S18 with T33.
- The bench's `STATUS` case after an APB reset alone runs in `apb_reset`'s
  phase 1 with a flush held by L2. The flush changes which slots the later
  misses evict, so that phase's count of raw-record reads is not checked.
  Moved to phase 0, the case shifted the existing `CLEAR_DEPTH` race check
  by one cycle and it failed at every delay: the race's lead of 0 depends on
  where the chosen `apb_pclk` edge falls within a `core_clk` cycle, a
  weakness of that check.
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

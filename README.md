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

![zrop_slice, placed with its macros in two groups and 9 um channels (run S4, 2407ec8)](runs/zrop_slice.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the integration notes, the review table and the
protocol models. Run records are in `runs/`.

**Status: not signed off.** Both levels are synthesized and placed at full
size, with scan chains stitched and the top's clock H-tree scripted. The slice
does not yet route cleanly: every arrangement of its six macros tried so far
left global-route overflow over and beside them (runs S3 and S4). Routed with
that overflow allowed, it reached GDS and went through its first full
`signoff run`, which gave SIGNOFF FAIL (run S5; each miss is in
`signoff/pending`). The top has not got past its clock tree (T5), so it has
no GDS and no full sign-off run, and RTL freeze is not declared.

## Targets and results

Figures are from the runs named in `runs/index.rst` or from the script named,
at the commit given.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, setup | 943.3 ps | slice routed -84.0 ps (34 endpoints, sign-off); top placed -65.0 ps | S5 (8fd764f), T4 (b3b183c) |
| hold at SS and FF | no violation | slice routed -74.7 ps at FF (140 SRAM inputs), -4.8 ps at SS | S5 |
| throughput | 475 quad-pairs per 1,000 cycles per lane | 500 (4,000 over 8 lanes) | bench workload at b3b183c |
| metadata lookup | at most 7 cycles | 6 cycles for both kinds of uncontended hit | `make lookup-count` at b3b183c |
| lanes | 4 to 8 | 8 | bench workload |
| slice cells | about 22,000 | 27,469 at synthesis (clock gates from the RTL only) | S3 |
| top cells | about 15,000 | 57,073 at synthesis, over plan and over sign-off's 45,000 (pending) | T4 |
| slice utilization | 54% | 53% at floorplan, 58.67% routed, on the 179.55 x 59.67 um outline (pending) | S3, S5 |
| strip | about 5:1, channels at most 10 um | 752.22 x 150.66 um outline (5.0:1), 8.01 um channels | outline at b9f2b5e |
| SLVT share | at most 25% of cells | slice 8.68% routed, top 5.9% placed | S5, T4 |
| hold-buffer area | under 10% of cell area | slice 5.89% routed (3,535 buffers); top not built | `check_layout_targets.tcl` on S5 |
| mutants | 26 of 30, 14 of 20 | top 30/30 and 19/20, slice 29/30 and 20/20 | `signoff --only mutants` at c6a2ae6 |
| coverage | 90% lines and branches | top 99.64% / 99.26%, slice 99.58% / 99.55% | `signoff --only coverage` at c6a2ae6 |
| four-state reset | no control output unknown after reset | passes at both levels (on a Yosys netlist of the RTL) | `make reset-sim` at b3b183c |
| scan shift | every chain shifts | slice 8 chains (4,247 flops) routed, top 16 chains placed, all pass | `make scan-slice-shift` on S5; placed top at 6c91578 |
| slice routing, DRC, LVS | clean | 962 router violations, 45 DRC markers, 46 shorts | S5 (pending) |
| gate-level simulation | passes | 0 of 24 runs, all on a bench assertion at reset | S5 (pending) |
| protocol models | no error, no deadlock | both pass (1.77M and 1.24M states) | `make model` |
| flat timing across both levels | no violation | not run (the top is not routed) | |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | not measured on a routed top; the slice taps were reached at 248 ps, the top's interface registers at up to 700 ps | T5 |
| static IR drop | 3% (0.5% slice, 2.5% top) | slice passes sign-off's ir check; top not run | S5 |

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
`tests/cases/floorplan_bad.tcl` makes. The last line counts passed and failed
steps.

Other targets: `make place` (both levels through placement), `make timing`,
`make images`, `make model`, and the project's own checks, each with a
self-test on a broken input in `tests/cases/`: `make targets` (hold-buffer
area, SLVT share, utilization, slice row and strip), `make clock-targets`
(slice tap spread, insertion, skew at every corner), `make flat-timing` (both
levels flat in sta), `make scan-shift`, `make reset-sim` (four-state, Icarus)
and `make lookup-count`; `make targets-selftest` and the like run the
self-tests. `make signoff` builds both levels to GDS from the checkout, runs
`signoff` at each and then every project check; it takes hours and runs
outside CI. The flow is described in `flow/README.md`.
Build results go to `build/`, which is never committed.

## Open items

Each miss found by a sign-off run is listed in `signoff/pending` with its
figure; so far only the top's size is there, because no full run has been
made.

- The slice does not route at its outline (S3, S4). The best arrangement
  (two groups of three macros, 9 um channels) overflows 2,314 times in global
  routing; routed with that overflow allowed and six detailed rounds, it
  leaves 962 router violations, 45 DRC markers and 46 shorts (S5). A clean
  route needs more room under or beside the macros, which changes the
  outline. Its other sign-off misses (S5): setup -84.0 ps into a register
  file's write data, hold -74.7 ps at FF on register-file inputs, 12 slew
  misses, scan outputs without a port buffer, and every gate-level run stopped
  by the fill unpacker's assertion during reset.
- The top's tree reaches the slice taps at 248 ps and its interface registers
  at up to 700 ps (T5), where about 490 ps would match the slice's latency.
  Hold repair then ran out of buffers (14,368 inserted, -175.9 ps left), so
  the top has no tree database and has not been routed; its port branches
  need to be shallower. The top's `scan_in[0..7]` also need the same
  functional-mode exception as the scan outputs, because the slice's view
  times its scan inputs whatever `scan_en` is (-251.0 ps in T5).
- The top's capture of slice 3's `flush_out` carries no extra hold margin; the
  minimum delay that was meant to pad it named a slice pin, which STA rejects
  as a start point. Flat timing is to report that hop.
- Not run yet: routing and GDS of the top, its full `signoff run`, flat
  timing (`make flat-timing`), the clock targets (`make clock-targets`), the
  layout targets on final databases (`make targets`), the scan shift on final
  netlists (`make scan-shift`), IR drop, and `make signoff` as a whole.
- Three mutants survive as equivalent (`zrop_intake.sv:195`, `:264`,
  `zrop_tile_comp.sv:245`); the reasons are in the commit message of c6a2ae6.
  The top's mutants were last run before the metadata bank changes.
- Icarus cannot parse the RTL (explicit casts, variable indices in constant
  expressions), so the four-state reset and lookup simulations run on a Yosys
  netlist of it, whose X handling is more pessimistic than the RTL's.
- The count of due L2 read beats is cleared by a cold reset, so the
  integration notes require that L2 owes the unit nothing then; a fix that
  needs no such rule would need a separate power-on reset (see the review
  table, S2).
- LANES = 4 is implemented but not simulated by the bench.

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

![zrop_slice, placed](runs/zrop_slice.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the integration notes, the review table and the
protocol models. Run records are in `runs/`.

**Status: not signed off.** Both levels are synthesized, floorplanned and
placed at full size. The clock tree, routing, GDS and the full sign-off run come
next, so every target that needs a routed layout is still open.

## Targets and results

Figures are from the runs named in `runs/index.rst`, at the commit given there.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS | 943.3 ps | placed WNS: slice +163.3 ps, top -38.8 ps (one endpoint) | S2, T3 |
| throughput | 475 quad-pairs per 1,000 cycles per lane | 500 (4,000 over 8 lanes) | bench workload at fd0a567 |
| metadata lookup | at most 7 cycles | 6 cycles, held by an RTL assertion | bench lookup |
| lanes | 4 to 8 | 8 | bench workload |
| slice cells | about 22,000 | 20,226 at synthesis | S2 |
| top cells | about 15,000 | 53,106 at synthesis, over plan and over sign-off's 45,000 (pending) | T2 |
| slice utilization | 54% | 54.0% at floorplan (S1 outline) | S1 |
| strip | about 5:1, channels at most 10 um | 721.60 x 141.21 um, 8 um channels | T2 |
| SLVT share | at most 25% of cells | slice 13.6%, top 3.8% (placed) | S2, T3 |
| mutants | 26 of 30, 14 of 20 | top 30/30 and 19/20, slice 27/30 and 20/20 | `signoff --only mutants` at fd0a567 |
| coverage | 90% lines and branches | top 99.6% / 99.1%, slice 99.6% / 99.5% | `signoff --only coverage` at fd0a567 |
| protocol models | no error, no deadlock | both pass (1.77M and 1.24M states) | `make model` |
| hold at SS and FF, 5% OCV, flat timing | no violation | not run (no clock tree yet) | |
| tap spread, insertion, skew | 15 ps, 595 ps, 100 ps | not run (H-tree not built) | |
| hold-buffer area | under 10% of cell area | not run | |
| static IR drop | 3% (0.5% slice, 2.5% top) | not run | |

## Building and testing

The tools needed are the installed sign-off command `signoff` (the project's
sign-off: only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus Verilog
and Python 3. `make model` also needs rumur (`apt-get install rumur`).

The test command is

    make ci

which `.ci/run` calls. It runs, side by side: the lock, design, bench and mutant
checks of `signoff` at both levels; the slice through global placement with the
flow's own gate (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies); `signoff --early` on the placed slice and on the
synthesized top; and `scripts/check_floorplan.tcl`, which holds the placed
slice to its floorplan and scan targets and must fail on the broken copy that
`tests/cases/floorplan_bad.tcl` makes. The last line counts passed and failed
steps.

Other targets: `make place` (both levels through placement), `make timing`,
`make images`, `make model`. The flow is described in `flow/README.md`.
Build results go to `build/`, which is never committed.

## Open items

Each miss found by a sign-off run is listed in `signoff/pending` with its
figure. The top misses setup after placement by 38.8 ps at one endpoint (T3), the
flush scan's lookup into the SRAM chip enable. Mutants that survive today:
at the slice, a stuck tile-pair address bit in the skid-buffer match
(`zrop_intake.sv:110`), the miss-expansion state in `i1_slot` (`:196`) and the
flush condition in `service_slot` (`:265`); at the top, `take_diagonal` in the
compressor's gradient check (`zrop_tile_comp.sv:245`). Each still needs a
better test. Not yet done: the scan stitch and shift simulation, the clock H-tree
and its measurements, routing and GDS, the full sign-off run at both levels,
flat timing, the four-state reset simulation and the hold-buffer and IR checks.
The count of due L2 read beats is cleared by a cold reset, so the integration
notes require that L2 owes the unit nothing then; a fix that needs no such rule
would need a separate power-on reset (see the review table, S2).

# Physical design flow

Mollendo-ZROP is built at two levels on ASAP7 with OpenROAD-flow-scripts
(ORFS). The depth slice `zrop_slice` is hardened once and placed four times in
`zrop_top`, which also holds the metadata banks, the crossbar, the L2 arbiter
and the APB registers. Everything is driven by make from the project root, and
every build lands under `build/` (`build/zrop_slice`, `build/zrop_top`).

## Running

| target | what it does |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-pdn`, `slice-place` | the slice up to the named stage |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final` | the slice's clock tree, global route, detailed route, and final report with GDS |
| `make slice-views-placed` | the placed slice's abstract LEF and slow, fast and typical Liberty, in `build/zrop_slice/views/placed` |
| `make slice-views` | the same views of the routed slice, in `build/zrop_slice/views` |
| `make top-synth` ... `top-place` | the top against the placed slice's views |
| `make top-cts` ... `top-route` | the top from its H-tree to its detailed route, against the views of the slice with its tree built (`slice-views-cts`) |
| `make top-eco`, `top-final` | the top's ECO and finishing report, against the routed slice's views |
| `make place` | both levels through placement |
| `make slice-timing`, `top-timing`, `timing` | placed timing at SS in `build/<level>/reports/placed_timing_ss.txt` |
| `make slice-image`, `top-image` | a PNG of the placed level in `build/` |
| `make ci-place` | the slice through placement, then the gate below |
| `make slice-eco`, `top-eco` | repair on the routed database and a routing ECO of the changed nets, written as `5_4_eco.odb`; `*-final` runs it first |
| `make handoff` | from the final databases, each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and func and shift SDCs, with a manifest, in `build/handoff` (the slice's LEF and Liberty are copied from `slice-views`) |
| `make handoff-check`, `handoff-selftest` | the top timed from its hand-off files in a fresh OpenROAD session, in `build/handoff/check.txt`, and both targets on broken inputs |

Each stage keeps a stamp in `build/<level>/stamps/`, which is a hash of the
content of its inputs (scripts, configuration, constraints, RTL and the
upstream stamps) and of the thread count and don't-use list. A stage runs
again only when that hash changes, so a fresh checkout with new file dates
rebuilds nothing. Runs use 8 threads (`NUM_CORES`). The top starts from the
placed slice's views, so that it can be placed while the slice is routed,
reads the views of the slice with its tree built from its clock tree to its
detailed route, and the routed slice's views in its ECO and finishing
report, as sign-off does. To try the flow on other sources, point `SLICE_FILELIST`,
`TOP_FILELIST` and `BUILD` elsewhere on the command line.

`ci-place` fails on an unconstrained endpoint, on a constraint that matches
nothing (read in the flow, func and shift modes), on a macro that is not fixed,
turned by 90 degrees, off grid, outside the core or overlapping another, and on
a supply pin that is not on its supply net or a grid that `check_power_grid`
rejects.

## Stages

Synthesis runs Yosys at the slow corner with LVT, RVT and SLVT cells (LVT
first, so flops and clock buffers are LVT), no adder map and `-noabc`. Clock
gating comes from the RTL's gate wrappers only. We tried Yosys's `clockgate`
pass as well, but it put a second gate behind each wrapper, and in a trial
tree of the slice the flops' clocks then spread over 104 ps at 480 ps of
insertion. `DFFHQx4` is kept out because it has no scan twin.
The top reads the slice sources too, for the helpers both levels share, but
`zrop_slice` itself is a black box given by the slice's Liberty view.

The floorplan step places the macros and every pin by script, then
`flow/scan_swap.tcl` turns each DFFHQN into the SDFH of the same drive and Vt.
SDFH has only QN, so chains will come out inverted. Until the chains are
stitched, every scan flop takes its own output on SI, and all SE pins sit on
`scan_en`, the clock gates' test enables too. The power grid follows, then
global placement, repair and legalization. Repair sees the slow and the fast
corner (`CORNERS = slow fast`) with a hold margin of 10 ps.

Right after global placement, `lib/scan_stitch.tcl` stitches the chains by
location. The slice has eight chains, one per horizontal band, each running
west to east from its `scan_in` pin to its `scan_out` pin, with a lockup
latch (`DLLx1`, transparent while the clock is low) ahead of each scan output.
The top has seven `core_clk` chains, taken branch by branch from west to east
(leaf 0, leaf 1, center, leaf 2, leaf 3) in serpentine 20 um columns, with a
lockup latch wherever a chain changes clock branch, and one `apb_pclk` chain.
A chain never ends on a synchronizer's first stage.

Before the clock tree, `lib/sram_clock.tcl` takes the SRAM clock pins off the
net, so that the tree builder does not give them a macro tree of their own.
The slice's tree is the stock one. At the top, `zrop_top/htree.tcl` builds
the H-tree first (see below) and the tree builder works only below its center
buffer, the clock gates and the APB clock. After the tree, each SRAM gets a
clock buffer of its own (`BUFx24_ASAP7_75t_L`) beside its clock pins, or just
under the macro where no row is beside them, and that buffer joins the tree
net whose arrival is nearest to 40 ps ahead of the mean register arrival
below the same root, less the buffer's delay, with a penalty of 0.3 ps per um
of wire beyond 20 um; up to four rounds then measure the arrival at the pins
and move the buffer's input by the error. A register file's two clock pins
take 50 fF, and joined straight to a tree net in run S6 they came 390 ps late
on global-route parasitics. The SDC is then read again, so that port budgets
count from the tree's mean arrival, and timing is repaired.

Routing uses M2 to M5 in the slice and M2 to M7 at the top, with the top's
non-leaf clock nets on M6 and M7. The slice's global route (`zrop_slice/grt.tcl` in
place of the stock step) takes the tree builder's double-spacing rule off the
slice's clock nets, derates M3 to M5 by a tenth and M2 by a quarter, runs 50
rounds, allows what overflow is left, and then repairs slew, setup and hold
on the global-route parasitics as the stock step does; detailed routing runs
twelve rounds (`zrop_slice/route.mk`). The top's global route
(`zrop_top/grt.tcl`) keeps the rule on the H-tree's own nets only (by exact
name), derates M3 to M7 by a tenth, assigns layers by resistance, runs up to
30 rounds and allows what overflow is left. It reports timing on its
parasitics but repairs nothing (run T7's repair there took 2 hours 26
minutes); the ECO stage repairs on the routed database. Its detailed routing
runs up to 20 rounds (`zrop_top/route.mk`), since the router's
marker-driven repair starts only at round 3.

The ECO stage (`lib/eco_route.tcl`) repairs the routed database on its own
extracted parasitics, since the global route's estimate can be far off: on
run S8 the worst path read +39 ps there and -45 ps once routed. A separate
session extracts `5_route.odb` into a SPEF, which is read for each corner,
and the SDC is read again so that the port budgets count from the routed
tree. With the SPEF alone, the resizer gives a net that it makes or changes
no wire at all (S12's routed slice: new fanout buffers' nets read 0 fF of
wire, and 1.1 to 1.6 fF with a placement estimate). Run T24's ECO thus read
setup +0.17 ps on its estimate and -86.0 ps once routed, where a buffer it
put ahead of a 128-pin net in metadata bank 2 drove 176 um of wire at a
499 ps slew. A level's `eco.mk` can therefore set `ECO_NEW_NET_ESTIMATE =
placement`: a placement estimate of every net is made before the SPEF is
read, so that the SPEF holds for the nets the repair leaves alone and the
estimate for those it changes. That estimate still reads short on a long
net: it gave the new 126-pin net behind that buffer 159 ps. With `ECO_SPLIT`
(`FANOUT LIMIT CELL`), a net with more than FANOUT loads whose extracted slew
passes LIMIT ps has its loads sorted along the longer side of its box, cut
into groups of at most FANOUT and each group driven by a CELL at its centre
(`lib/eco_split.tcl`) before the repair; on T24 that split 13 nets with 44
buffers and left 81 slew pins of 577 on the estimate. `ECO_SETUP_ITERATIONS`
is passed to the setup repair as `-max_iterations`. With estimated nets and
no split, that repair went from -85.3 to -30.9 ps in 154 iterations and 45
minutes on T24 and then stopped with GRT-0703 in the incremental global
route after six buffer removals, so the top sets `SKIP_BUFFER_REMOVAL`;
with the split (T25) its table ran to iteration 333 in 5 minutes despite a
bound of 120. With `ECO_CLOCK_SLEW` (`LIMIT SPAN CELL`), the register and
clock gate pins of each clock net whose extracted slew passes LIMIT ps are
grouped within SPAN um along the longer side of their box, and each group
gets a CELL halfway between the net's driver and the group's centre
(`lib/eco_clock.tcl`), before the split: on T24 two of slice port 1's
registers hung 83 um from the clock balance chain that drove them, at
67.3 ps of clock slew at TT in sign-off. `ECO_SETUP_MARGIN` and `ECO_HOLD_MARGIN`
set the repair's margins (0 ps unless set). The top's settings are in
`zrop_top/eco.mk`; the slice sets none of them. After the fill cells are
removed, repair fixes slew and capacitance, then setup, then hold. Every cell that kept its footprint is locked while
the new and resized cells are legalized, so nothing else moves; a Vt swap
keeps the footprint (the kit's Vt variants differ only in their implant
layers), so a swapped cell stays and its nets keep their wires. The nets
whose pins changed, or that touch a new, moved or differently sized cell,
lose their wires and are routed again globally (incrementally) and then in
detail. Every net keeps its guides: the router's rounds 0 to 2 route only
the nets without wires, and from round 3 on it may rip up a neighbour at a
marker and route it again on its guides. The repaired database without
those wires (`5_4_eco_unrouted.odb`) and every net's guides are written,
and the detailed route runs in a session of its own that starts from them.
Where the router stops with DRT-1231 on a pin without an access point, the
nets of the pins it names lose their wires too and a new session routes
again, up to three attempts (logs `5_4_eco_route_N.log`). Run T22 routed
again in the stopped session, and both its ECO routes then stayed near the
count at which round 0 had stopped (3,012 to 3,091, and 6,181 to 6,181),
which points to markers kept from the stopped round.
An attempt whose detailed route leaves more violations than the route
itself did keeps its routed database (`5_4_eco_left.odb`), and the next
attempt starts from it with the signal nets named in those violations
unrouted. If the third attempt still leaves more, the ECO's changes are
dropped and the routed database goes on; T25's ECO, written before attempts
were kept, ended its only attempt with one M6 short and gave way. Fill and the
supply connections follow, and `5_4_eco.odb` is written. Each level sets the global route's layer
adjustments (`ECO_LAYER_ADJUSTMENTS`) and the bound on detailed rounds
(`ECO_ROUTE_ITERATIONS`) in its `backend.mk`; the top's bound, 20 rounds
as its route's, is given in `zrop_top/eco.mk`. The finishing stage takes
`5_4_eco.odb` in place of the fill step's database (the platform has no
metal fill) and writes `6_final.*` and the GDS.

The slice's views for the top are written one corner a session
(`lib/views.tcl`), from an SDC without driving cells, and, once the slice has
its tree, with the clock propagated, so that every arc holds the slice's own
clock latency. Run S5's views had the ideal clock, which left about 240 ps of
the slice's tree out of every clock-to-output arc.
Before the top's final report, M8 and M9 get the extraction rules' resistance,
which the platform leaves out.

## Clock H-tree

The top's root buffer stands at the `core_clk` pin in the middle of the south
edge, in a 12 um column that the L2 arbiter's fence leaves free. The trunk
runs up the center column to a row buffer 13 um under the slice row, in the
lane between the slice ports' fences and the banks' fences. The row buffer
feeds the center branch and, through a repeater halfway along each side, a
west and an east buffer over the midpoints of slices 0 and 1 and of slices 2
and 3, 2 um under the slices above the bank pairs. Each of those feeds two
leaf buffers 12 um under the slice centers. Each leaf drives its slice's
clock pin (through `HTREE_SLICE_DELAY` delay buffers) and, through
`HTREE_PORT_DELAY` delay buffers, two port buffers that stand 2.7 um to
either side of it. The clock gates and ungated registers of the top's
interface under that slice (`gen_port[s]`, and the evict merges under
slices 1 and 2) are split at their median x between the two, and the tree
builder works below each port buffer and each gate. Leaves and port buffers
are fixed on free sites when the tree is built, so that the legalization
after it moves the logic and not them. The crossbar, the L2 arbiter and the
rest hang on the center buffer, which the row buffer feeds through
`HTREE_CENTER_DELAY` delay buffers. Each metadata bank's registers hang on a bank buffer in the
lane over its fence, fed from the west or east buffer through
`HTREE_BANK_DELAY` delay buffers, and each bank's SRAM joins that branch
only. The delay counts are set in `zrop_top/backend.mk` from a tree run's
arrivals. The H-tree nets carry a non-default rule of double width and
spacing on M6 and M7, and global routing holds them to M6 and M7
(`zrop_top/route.tcl`). At the end of the global-route stage they are routed
in detail first, alone, on their guides, and their wires are marked FIXED
(`zrop_top/htree_route.tcl`), so that the detailed route of the other nets
neither rips them up nor moves them off M6 and M7. Repair leaves clock nets alone. The tree
buffers are `BUFx24_ASAP7_75t_L`, the delay buffers `BUFx12_ASAP7_75t_L`.

The top's units are kept as modules by synthesis (modules above about 150
NAND2 equivalents) and fenced by `zrop_top/floorplan.tcl`: each slice port
under its slice, each bank beside its SRAM's pins, the L2 arbiter and the
APB registers at the south edge, and the evict merges under slices 1 and 2.
The fences guide global placement only: `zrop_top/resize_pre.tcl` lifts
their groups before the placement's repair (`lib/fences.tcl`), so that the
repair, tree, padding and hold buffers are legalized beside their loads.
`make unit-positions` reports every fenced unit's registers against its
fence after global placement and fails if one is outside.

The top's detailed route writes the router's markers after every round
(`5_route_drc.rpt-N.rpt` in its reports), and `scripts/drc_markers.py`
counts them by rule, layer, place and source.

## Constraints

The SDCs are in `constraints/`, one main file and one for the scan ports per
level, in ps and fF. The main file reads the scan file at its end. Sign-off
sets `SIGNOFF_MODE` to `func` or `shift`, which hold `scan_en` and `test_mode`
at 0 or 1 by case analysis. The flow sets no mode, so both stay free and the
shift paths get hold repair at the functional period.

| clock | func | shift |
|---|---|---|
| `core_clk` | 943.3 ps | 10 ns |
| `apb_pclk` (top) | 10 ns | 10 ns |

Uncertainty is 30 ps for setup and 8 ps for hold, and derates are 5% on cells
and nets and 10% on the SRAMs, whose views are typical only.

| level | ports | func budget outside the level |
|---|---|---|
| top | `north<s>_*` | 40% of `core_clk` (377.3 ps) |
| top | `l2_*` | 472 ps |
| top | `apb_*` | 45% of `apb_pclk` (4.5 ns) |
| top | `core_rst_n`, scan ports | 40% of their clock |
| slice | every data port | 45% of `core_clk` (424.5 ps) |
| both | every port in shift | 4 ns |

The slice's 45% holds in all four placements. The top keeps 40% on its own
side of every slice port, and we add the spread of the slice clock taps
(15 ps), flat against block timing (6 ps) and the north port buffers (about
20 ps), rounded up to 5% of the period. `flush_in` may arrive 75 ps early
(`set_input_delay -min -75`), because the flush hop between slices shares only
the clock root: 5% OCV each way on 545 ps of unshared insertion is 55 ps,
plus 15 ps of tap spread and 6 ps for flat timing. The top's capture of slice
3's `flush_out` is not padded in the SDC, because a minimum delay from the
slice pin is not a valid start point (STA-1554) and was dropped. Flat timing
reports the hold of that hop.

## Slice floorplan

The outline follows from the routed slice of run S5 at 54% utilization
(cells, taps and macros over the core), as worked out in
`zrop_slice/floorplan.tcl`: the die is 179.55 x 64.80 um. The six
`fakeregfile_128x64` stand along the north edge, bank 0 in the west third
mirrored so that its pins face east, bank 1 in the east third at R0 with its
pins facing west. Each macro has a 9 um channel on its pin side without rows,
so that it carries only the wires from the macro pins down to the band under
the group (run S6; with rows in the 4 um next to the pins, logic and hold
buffers filled them and their wires crossed the inner macros). The north ports sit between the
two groups over the intake, the south ports fill the south edge with
`core_clk` at its center, the flush and scan inputs are on the west edge and
the outputs on the east edge, all below the macros.

Signals route on M2 to M5. The grid has M1 and M2 rails and M5 straps at
2.16 um, which are also the block's supply pins, and the straps cross the
SRAMs' M4 rails.

## Top floorplan

The strip is 752.22 x 155.79 um (4.8 to 1): a 3 um north margin, the slice row
and an 88 um band, as derived in `zrop_top/floorplan.tcl`. The slices stand in
a row at R0 with 8 um channels and 5 um edge margins. The four
`fakeram_256x128` stand in the band in two pairs, back to back under the
channels between slices 0 and 1 and slices 2 and 3 (x = W/4 and 3W/4),
banks 0 and 2 with their pins west and banks 1 and 3 east (review R6; at
the center, run T6 overflowed over them). The north ports of each
slice are above it, and L2, APB and test ports are on the south edge around
`core_clk` at its center.

Signals route up to M7. The grid runs M1 and M2 rails and M5 to M9 straps, with
M8 and M9 for power only. The slices join it where the top's M6 straps cross
their M5 pins. The M6 to M7 and M8 to M9 vias use a set cut pitch, because
pdngen's default arrays break the rule deck there.

S6: slice outline at 54% routed, free macro channels, SRAM clock buffers
========================================================================

Run S5 routed the slice with 2,314 global-route overflows and left 962
router violations. S6 changes the floorplan and the clock joins, and routes
the slice again to GDS (commits 755f70d and 4fdcc04)::

    outline           179.55 x 64.80 um (core 178.47 x 63.72), was 59.67 um tall;
                      54% of the core at S5's routed cell area
    macro channels    9 um, no rows (S5: rows in the 4 um next to the pins)
    placement         density 0.62 (S5: 0.70)
    SRAM clocks       a BUFx24 of their own beside or under each register file,
                      joined to the tree net that brings the pins about 40 ps
                      ahead of the registers
    global route      clock nets without the double-spacing rule, 50 rounds,
                      then repair of slew, setup and hold on its parasitics

Global route, in the order the causes were found::

    first S6 route (rows in the pin strips)   1,538 overflows, 1,592 of them at
                                              capacity 0, over the east group
    S6 (free channels)                        369 overflows (M4 320, M2 40, M3 9),
                                              278 at capacity 0, over and beside
                                              the east group's inner macro
    slack before repair, first S6 route       setup -339.4 ps, hold -393.4 ps:
                                              register-file clock pins straight
                                              on a tree net saw 219 fF and 1.28 ns
                                              of slew, 566 ps after the driver
    slack before repair, S6                   setup -44.9 ps, hold -26.6 ps
    slack after repair, S6                    setup +3.3 ps, hold +3.1 ps

With rows in the pin strips, logic and hold buffers filled them, and their
wires to the middle crossed the inner macros, which leave no horizontal track
on M2 to M4. Without those rows the west group routes clean; the east group's
inner macro still takes 278 overflows, from wires between the east channels
and the middle, where the south fill and evict ports also bring their logic.

The clock tree put the register files' clock pins at 191 to 204 ps against
242 ps at the registers (placement parasitics), and the repair after it
inserted 1,673 hold buffers (3,657 in the first S6 tree).

Detailed routing, twelve rounds in 39 minutes on 8 threads::

    violations by round   19,177  4,794  3,861  538  242  186  151  126  95  82  77  74  64
    left                  56 M4 shorts, 5 metal spacing, 3 end-of-line, all but one at the
                          west edge of the east group's inner macro (x = 135.9 um), where
                          wires that global routing sent over the macro meet its M4 rails

A routing ECO that ran four further rounds on the routed database left 66,
because those wires follow their global routes over the macro; it was not
kept. A clean route needs the east group's overflow gone first.

Finishing report (SS, extracted): setup WNS -14.7 ps, TNS -17.7 ps (two
endpoints), one hold violation. The project's checks on the final database:
hold buffers 2,118 cells, 154.4 um2, 3.55% of cell area (limit 10%); SLVT
2,743 of 30,530 cells, 8.98% (limit 25%); utilization 6,058.8 of 11,372.1
um2, 53.28% (target 54 +/- 1%); scan shift through all eight chains (4,247
flops, 595 cycles) passes.

Full ``signoff run --record`` on the routed slice (every mode and corner),
SIGNOFF FAIL with 22 checks passed::

    OPEN  routing      66 router violations (58 M4 shorts), 25 shorts, at the east
                       group's inner macro
    OPEN  lvs          1 short: VDD to VSS through _00195_ and _00196_
    OPEN  slack        setup/func/SS -0.0147 ns, u_tile_decomp.write -> ...g_macro[1]...wdata_in[53],
                       2 of 8,984 endpoints; hold/func/FF and hold/shift/FF -0.0007 ns,
                       one scan input (u_tile_decomp.write_data[63]/SI)
    OPEN  electrical   2 pins over 0.32 ns of slew (0.326 ns)
    FAIL  drc          the deck found nothing; only the pending row, which is removed
    PASS  among others: gatesim (24 of 24), equiv, crossings, macros, placement,
          grid, ir, power (56.7 mW), corners, parasitics, sdc, constrained,
          exceptions, clocks, bench, coverage (99.58% lines, 99.55% branches),
          mutants (93.3%, control 100%)

Against S5, the DRC markers went from 45 to none, the shorts found by LVS
from 46 to 1, the router's violations from 962 to 66, setup from -84.0 to
-14.7 ps and hold at FF from -74.7 to -0.7 ps, and the gate-level runs, held
up in S5 by an assertion during reset, pass.

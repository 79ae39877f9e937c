T13: top with its clock leaves padded to the slices' registers
===============================================================

T13 is T11 with its clock tree balanced leaf by leaf after the tree builder
(``flow/lib/clock_balance.tcl``, commits b04eaa4 and da48858), the H-tree's
delay chains at center 2, port 0 and bank 6 (T11: 4, 1, 4), long nets
repaired for slew on M2's resistance and capacitance before the timing
repair at the tree, and no repair on the global route. The slice views are
those of run S10's database (final views for sign-off, the views after its
tree for the top's tree and routing).

What T11's global route lost
----------------------------

T11 was global-routed again in a probe session of its own, which read the
paths and the registers' arrivals on the route's parasitics (OpenROAD does
not estimate from guides read back, so the route has to be read where it
was made). Arrivals at SS, ps::

    unit registers (median)         placement estimate  global route
                                    (same session)
    slice 0 and 1 ports             672, 684            742, 749
    slice 2 and 3 ports             670, 688            688, 706
    banks 0 and 1                   585, 583            651, 661
    banks 2 and 3                   585, 585            591, 586
    crossbar                        558                 495
    L2 arbiter (p10 to p90)         519-634             480-573

The worst path on the route (-361.1 ps) ran from slice 0's port register,
clocked at 739 ps, to bank 3's tag register, clocked at 515 ps, through a
280 um net that the route laid on M2 and M3 (203 ps of wire, 610 ps of
slew; the placement estimate gave 86 ps). The loss was mostly skew: the
tree builder builds each clock gate's tree and the net above it on their
own, so the registers that hang straight on a branch (the crossbar, most of
the L2 arbiter) come one clock gate and one gated tree before their
neighbours, and the route moved the west half's branches 50 to 60 ps later
than the east half's.

The H-tree's own nets were not routed as planned. Their guides on T11's
route::

    net                  M2    M4    M5    M6    M7    highest y (um)
    htree_west_clk        -    106    92    88   135    155.8
    htree_east_clk        -     -     31   195   198    155.8
    htree_row_west_clk    -     -     -     94   145    153.9
    htree_leaf0_clk      90     -     -     -     -      88.4

The west and east nets climb over the slices to the 3 um north margin
(y = 153 to 155.8 um) and come back down, and the west one runs 198 um on
M4 and M5: at htree_leaf0's input the slew was 371 ps and the wire 123 ps.
Routed alone (every other net made special for one route), the same nets
took M6 and M7 without a detour, so the detour comes from the signals that
fill M6 in the lane under the slices. The leaf nets take M2 either way.
Holding the H-tree's route while the rest is routed incrementally stopped
the router (signal 11), and is open.

T13's first tree (b04eaa4)
--------------------------

The tree and its padding were estimated with the clock on M5 (19 ohm/um),
as the kit notes suggest. The padding pass: target 552.7 ps (taps plus the
slice's 266 ps), 589 nets padded with 1,117 cells, no net more than 12 ps
early or 22.5 ps late. After the tree's repair, setup +0.1 ps and hold
+10.0 ps on placement parasitics (6,911 hold buffers).

Its global route missed setup by 434.3 ps before any repair. Read in a
probe's route: the banks' registers at 763 to 810 ps, the crossbar at 548
to 557, the L2 arbiter at 541 to 580 (p10 to max), the ports at 671 to 722,
the taps at 400 to 431 ps; the worst hop was bank 3 into slice 0's port
(-542.0 ps in the probe's route). The tree builder's nets route in the
signal range and mostly land on M2 and M3 (46 and 36 ohm/um), which the M5
estimate took at 19; the platform's 51 ohm/um had come within 10 to 90 ps of
T11's route for every branch. A second padding pass on the route's
parasitics, inserted incrementally, padded about ten nets a minute and
could not have helped the late banks; it was stopped and dropped.

T13 (da48858)
-------------

The tree and its padding are estimated on the platform's clock figure
again. Padding: target 651.0 ps, 439 nets padded with 1,156 cells. After
the tree's repair on placement parasitics: setup +0.008 ps, hold -21.1 ps
(TNS -46.5 ps, u_l2_arb/due[0]), which the hold repair left.

Clock targets after T13's tree (``scripts/clock_targets.sh``, placement
parasitics with clock wires at 51 ohm/um, SS; not for sign-off)::

                                    T11            T13
    top registers                   462.4-679.2    607.7-672.6 ps
    taps                            359.0-374.6    357.2-374.7 ps
    tap spread                      15.7           17.5 ps   (limit 15)
    insertion                       679.2          690.5 ps  (limit 595)
    skew                            216.8          100.8 ps  (limit 100)

    unit registers (mean, ps)       T11            T13
    slice ports                     638-657        615-629
    L2 arbiter                      600 (492-679)  627 (613-673)
    banks                           574-577        622-624
    crossbar                        568            630

Its global route (25 minutes, no overflow) missed setup by 364.3 ps before
any repair: the APB block's clear-depth register into slice 0's
configuration input over a 350 um net with 1.42 ns of slew (472 ps of
wire), and bank 0's response into slice 0's port (-354.7 ps). 1,187
pins stood over the 320 ps slew limit, up to 1.05 ns. The report's own
``report_worst_slack`` printed -79.8 ps there, the figure of the placement
estimate, while ``report_checks`` in the same session printed the paths
above; the paths are taken.

Layers by resistance
--------------------

The same tree was routed globally in a probe session with
``global_route -resistance_aware`` (39 minutes, no overflow). The H-tree's
nets kept to M6 and M7 without a detour (guides, um)::

    net                  M4   M5   M6   M7   highest y (um)
    htree_west_clk        1    1  187   13    87.8
    htree_east_clk        -    4  188   20    87.8
    htree_row_west_clk    -    -   94   13    87.8
    htree_leaf0_clk       -    1   77   11    88.4

and on that route's parasitics (SS)::

    taps                             253 to 264 ps (spread 11 ps)
    slice ports' registers (median)  513 to 522 ps
    banks (median)                   526 to 534 ps
    crossbar                         545 to 568 ps
    L2 arbiter (p10 to p90)          533 to 588 ps
    evict merges (median)            510, 528 ps
    setup WNS                        -80.8 ps (L2 arbiter inside itself, 1,034 endpoints)
    L2 arbiter to L2 ports           -75.4 ps
    L2 arbiter to bank 1             -60.0 ps
    bank 0 to slice 0's port         -45.6 ps
    hold WNS                         -13.1 ps

The global route step takes the option from commit 8241da4 (run T14).

T13's detailed route
--------------------

T13 went on to detailed routing on the route it had (six rounds at most,
8 threads): 43,787 violations after the first round (31 minutes, 27.7 GB
at peak), 10,790 after the second, 9,821 at 60% of the third. It was
stopped there to free the memory for T14's detailed route, so T13 has no
routed database, ECO or sign-off.

T14
---

T14 is T13's tree (the same 4_cts database) with the global route of
commit 8241da4, routed outside the project's stage stamps in a build folder
of its own, since a second build folder changes the stamps' file names.
Global route: no overflow, 34 minutes; on its parasitics before any repair
setup -83.1 ps (the evict packer's row count into the L2 arbiter's read
skid register, the address hazard compare), hold -13.1 ps, and 941 pins
over the 320 ps slew limit (up to 779 ps, slice 3's fill data bus from the
L2 arbiter). Its detailed route (six rounds at most, 8 threads) left
47,273 violations after the first round and 13,550 after the second (T13:
43,787 and 10,790). It was in its third round when the build folder was
lost with the machine, so T14 has no routed database, ECO or sign-off (run
T15 rebuilt the top).

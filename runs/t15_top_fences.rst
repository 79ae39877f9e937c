T15 to T18: the top rebuilt, its clock estimate, repeaters and fences
=====================================================================

The build folder did not survive the move to a new machine, so both levels
were built again from commit 4d51ebc. The slice (run S11) took an hour from
synthesis to its views and gave the same sign-off as S10: SIGNOFF PASS,
setup +42.9 ps at SS, hold +1.4 ps at FF, 28,520 cells at synthesis,
4,407.4 um2 of cells and 248,230 um of wire. Its ECO stage again added five
buffers and routed them clean. Run T15 is the top of the same commit; T16
to T18 start from T15's placement or floorplan and change one stage each,
outside the stage stamps, so that each idea is judged at global route.

T15
---

T15 is T13's flow with slice 0's scan inputs cut at its pins. Synthesis gave
63,307 cells. The leaves were padded to 649.7 ps (443 nets, 1,132 cells),
and after the tree's repair setup stood at -2.7 ps on one endpoint and hold
at -16.2 ps (``u_l2_arb/due[3]``) on placement parasitics. The global route
(40 minutes, no overflow) missed setup by 127.8 ps, hold by 26.9 ps, and left
918 pins over the 320 ps slew limit::

    Startpoint: u_l2_arb/gen_pack[1].u_pack/rows[1]$_SDFFE_PN0P_
    Endpoint: u_l2_arb/destination[0][2]$_DFFE_PP_
      608.5 ^ clkbal_1_19627999/Y (BUFx12_ASAP7_75t_L)   8 padding buffers
      614.6 ^ u_l2_arb/gen_pack[1].u_pack/rows[1]$_SDFFE_PN0P_/CLK
     1379.3 ^ clkbal_1_44128244/Y (BUFx12_ASAP7_75t_L)   2 padding buffers
     1382.3 ^ u_l2_arb/destination[0][2]$_DFFE_PP_/CLK
     -127.8   slack (VIOLATED)

Two registers of one unit were clocked 175 ps apart. The padding follows the
placement estimate, which takes clock wires at the platform's 51 ohm/um,
while the resistance-aware global route lays the tree builder's nets mostly
on M6 and M7. Their guides on T15's route::

    layers     M2, M3    M4, M5    M6, M7
    guide um   5,386     12,893    22,812     about 18 ohm/um on average

The clock script on T15's tree with the routed slice (S11's database and
SPEF; the top on placement parasitics, SS) read the slice's own tree at
236.8 to 301.0 ps, 277.4 ps on average (266 ps on its tree's placement
parasitics), the taps at 356.8 to 374.2 ps (spread 17.4 ps), insertion
685.3 ps and skew 91.6 ps.

T15's detailed route
~~~~~~~~~~~~~~~~~~~~

The router now writes its markers after every round
(``scripts/drc_markers.py`` reads them). 47,464 violations after the first
round (33 minutes, 27.9 GB at peak), 13,764 after the second and 12,795 after
the third (T13: 43,787 and 10,790 after its first two), so it was stopped as
not converging. After the third round::

    rule                  markers        layer   markers
    Lef58EolKeepOut         5,783        M2        4,683
    Short                   2,203        M3        4,300
    Metal Spacing           2,058        M4        2,356
    Lef58SpacingEndOfLine   1,346        M5          590
    Lef58CutSpacingTable      722        vias        837

    markers by place (x and y, um)
            240   280   320   360   400   440   480   520
     20     343   713   465    79 1,041 1,126   549    30
     10     142   424   174   262   358   645   141     8
      0      21   102    65 1,305    18    24    10     0

Half of them lay between y = 10 and 30 um over the L2 arbiter, 64% below
y = 30 um. The L2 arbiter's fence is two boxes 138 um wide, up to y = 22 um,
filled to about 55% cell area. Every buffer that the flow makes after the
floorplan joins no group, so legalizing puts it outside the exclusive
fences. Ungrouped cells between x = 220 and 540 um, y = 22 and 30 um::

    hold 3,105   clock padding 703   tree 390   repair 663   ports 428

and the rows just above the fence stood at 75 to 86% cell area against 50
to 57% inside it. The other clusters (the 12 um column at the center, the
rows under the port fences) have the same make-up.

T16: the clock estimated on M5
------------------------------

Commit a90fcac estimates the clock on M5 (19 ohm/um), repairs long nets
with 30% of the slew limit in hand, and pads the leaves to the routed
slice's 277 ps. On T15's placement: padding target 562.4 ps (831 nets,
1,581 cells), after the repair setup +0.1 ps and hold +10.0 ps. The global
route: setup -57.7 ps, hold -8.4 ps, 329 slew pins. The worst path is now
logic, not skew (launch 563 ps, capture 494 ps): the evict packer's phase
register drives the write queue's 280 data bits through four buffers in a
chain (fanouts 64, 74, 67, 32), about 500 ps. The fill data bus to port 3
still ran 157 um from one BUFx3 to its registers, with 774 ps of slew.

T17: repeaters every 100 um
---------------------------

Commit d3c33fe puts a repeater every 100 um (``-max_wire_length 100``), as
the plan derives for the crossbar hop. The tree's repair then added 5,164
buffers in 4,269 nets (T16: 922 in 464), setup +0.1 ps and hold +10.0 ps.
Global route: setup -67.0 ps, hold -8.4 ps, 258 slew pins, the worst 589 ps
(the fill data bus into port 0, repair buffers of the evict merge).

T18: fences lifted after global placement
-----------------------------------------

The first try (commit 89ede44) joined each flow buffer within 10 um of a
fence to the unit it serves. On T15's tree that joined 12,645 buffers,
which legalizing packed into the fences' edge rows at 88 to 94% cell area;
at placement the L2 arbiter's own cells then found no site (DPL-0017). The
fences' groups are now lifted before the placement's repair (commits
c4b40e1 and 7308ff4): global placement still places the units by their
pins, and every later buffer is legalized beside its loads. The regions
stay, empty, since the H-tree script finds the banks by them; an empty
region binds no cell in detailed placement (200 hold buffers moved into the
L2 arbiter's region stayed there, 1.1 um at most). ``make unit-positions``
reads global placement's database, the last one with the groups.

On T15's global placement with commit 7308ff4 (T18), the tree padded 956
nets with 1,971 cells to 563.1 ps, the repair added 5,153 buffers, and
after it setup stood at +0.6 ps and hold at -3.0 ps (one endpoint) on
placement parasitics. Cell area after the tree, per 20 x 5 um, between x =
260 and 500 um::

    y (um)          T15          T18
    20 to 25        47 to 86%    20 to 57%   (rows above the fence)
    10 to 20        41 to 62%    49 to 94%   (inside it)

The rows above the fence are free again, but the L2 arbiter's region itself
now holds its buffers at up to 94%, so commit 133adbb makes its fence 30 um
tall (run T19). T18's global route (37 minutes, no overflow, 19.1% of the
routing resources against T15's 20.7%) gave the best figures of the top so
far::

                      T15       T16      T17      T18
    setup (ps)        -127.8    -57.7    -67.0    -38.0
    hold (ps)         -26.9     -8.4     -8.4     +4.1
    slew pins         918       329      258      223
    worst slew (ps)   803       774      589      630

T18's worst path is T16's: the evict packer's phase register into the
write queue's data through a chain of fanout buffers, which the routed
database's ECO is to repair.

T19: the L2 arbiter's fence 30 um tall
--------------------------------------

T19 (commit 133adbb) is T18 from the floorplan, with the L2 arbiter's fence
raised from 22 to 30 um and the APB block's moved above it. After the tree
(2,028 padding cells, 5,025 repair buffers) setup stood at +0.2 ps and hold
at +3.5 ps on placement parasitics. Its global route (45 minutes, no
overflow, 18.9%) left 165 slew pins and met hold (+3.4 ps), but setup fell
to -83.8 ps, from the write queue's output register to the ``l2_wr_data``
ports, which the taller fence set farther from the south edge. The larger
fence did not lower the peak either: global placement packed the arbiter
into part of it, and after the tree its rows held up to 91% cell area
(x = 400 to 500 um, y = 20 to 30 um) beside empty ones. The peak follows
the global placer's density target (0.60) plus the tree and repair
buffers, about 7,000 cells in this region, so the next step is room for
them at global placement (a lower target or cell padding in the L2
arbiter), with the fence as in T18. Commit 865331f takes the fence back to
22 um.

T18's detailed route
--------------------

T18's detailed route (the same six rounds at most, 8 threads) left 41,052
violations after its first round and 9,132 after its second (T15: 47,464
and 13,764), and was in its third round when this record was written. After
the second round::

    rule                  markers        layer   markers
    Lef58EolKeepOut         4,035        M2        4,182
    Metal Spacing           1,513        M3        2,288
    Short                   1,178        M4        1,866
    Recheck                   979        vias        496
    Lef58SpacingEndOfLine     938        M5, M6      279

    markers by place (x and y, um)
            160   200   240   280   320   360   400   440   480   520
     70       4     9   105   230    47   416     1    31    30    23
     60     100   155    22    16    19   318    64   173     5   249
     50      94   222    15   111     0    27   149   212    54   315
     20      49    71     7    14    54    63   114   117    16    34
     10      21    13    55   175   117   118   215   299   122    36
      0       4     7    34    91   139   313    47    44    25     5

The rows above the L2 arbiter are clear (T15 held 343 to 1,126 markers
per 40 um there); 28% of the markers now lie below y = 30 um, against 64%.
What is left is spread over the bank pairs (x = 160 to 240 and 520 to 560
um), the crossbar (x = 360 um, y = 60 to 80 um), the port fences' rows and
the inside of the L2 arbiter's region, mostly on M2 and M3. Its ECO, final
report and sign-off are still to be run; the route runs outside the stage
stamps and its databases are not kept.

T8: top with fenced units and a repeated H-tree
===============================================

T8 is the first top run with its units kept by synthesis and fenced, and
with the H-tree rebuilt around the fences (commits 1b78924 to 4392124, the
delay chains of ``zrop_top/backend.mk``). The slice views are those of the
slice with its corner fixes, after its tree.

Synthesis and placement
-----------------------

Synthesis keeps every module above about 150 NAND2 equivalents: the four
slice ports, the four banks, the crossbar, the L2 arbiter with its fill and
evict packers, the APB registers and the two evict merges. The top has 62,460
cells after synthesis against 58,260 flat (area +0.8%). Every fenced unit's
registers lie inside its fence (``make unit-positions`` on the placed top)::

    unit                     registers         x p10 p50 p90 (um)         y p10 p50 p90 (um)   outside result
    gen_port0                    1256     54.3    112.4    157.2     78.6     83.2     86.1         0 pass
    gen_port1                    1256    250.2    301.3    350.8     78.3     82.3     85.9         0 pass
    gen_port2                    1256    416.8    477.8    528.6     78.6     83.4     86.1         0 pass
    gen_port3                    1256    601.0    656.6    715.1     78.6     82.9     86.1         0 pass
    u_apb_regs                    219    343.6    361.3    374.9     24.3     26.7     30.2         0 pass
    u_evict_merge_east            194    475.4    493.3    507.4     52.1     53.7     55.1         0 pass
    u_evict_merge_west            194    292.6    301.4    319.4     51.6     53.5     55.4         0 pass
    u_l2_arb                     4150    273.6    406.5    493.3      2.7     11.6     19.7         0 pass
    u_md_cache_gen_bank0          834    151.8    159.1    167.2     14.8     41.3     65.6         0 pass
    u_md_cache_gen_bank1          834    209.7    216.8    224.5     10.8     39.4     64.3         0 pass
    u_md_cache_gen_bank2          834    527.3    534.1    541.4      9.7     38.9     66.2         0 pass
    u_md_cache_gen_bank3          834    584.0    591.3    598.5     10.8     37.3     65.1         0 pass
    u_xbar                         32    371.7    376.6    383.0     42.9     48.1     50.0         - no fence

Against T7 (slice 0's interface registers at x = 241 um median, bank 0's up
to 170 um from its SRAM), every unit now sits by the pins it serves. The
crossbar has no fence and its 7,480 cells gather between 363 and 454 um
(10th to 90th percentile), at the middle of the band (review C13).

Three placements were needed. In the first, the scan swap rebuilt every
flop outside its group, so that only clock gates stayed fenced; the swap now
keeps a rebuilt flop in its fence. In the second, 141 cells were left across
fence edges that were not on the site grid (DPL-0008); the edges are now
snapped to the site and row grid.

Placed timing at SS (ideal clock, ``make top-timing``) found one chain of 29
cells behind the worst 1,244 endpoints, -332.7 ps: a bank's L2 read request
through the read arbiter, the address select, four 32-bit write-address
compares, the issue and the fill unit's ready into its word-address
increment. The arbiter now compares each requester's address on its own and
the fill unit keeps the next address in a register (4392124), and placed
timing went to -237.9 ps with 812 failing endpoints (TNS -89.6 to -39.7 ns).

Clock tree
----------

Register arrivals at SS after the tree, nominal delays, placement
parasitics with the platform's clock wire estimate (``scripts/clock_targets.sh``
on the tree's database)::

                               first tree (slice delay 2, center 2, bank 1, port 0)   second tree (0, 4, 3, 1)
    slice taps                 407.8 to 417.4                                         358.2 to 374.0
    slice registers            646.8 to 704.0                                         587.4 to 664.3
    slice ports                530.6 to 706.4                                         544.1 to 735.6
    L2 arbiter                 475.9 to 589.5                                         517.9 to 646.9
    banks                      497.5 to 537.1                                         542.2 to 612.7
    insertion, skew            706.4, 230.5                                           735.6, 217.7
    hold buffers after repair  9,425                                                  7,429
    setup after the tree's repair  -181.6 ps, 899 endpoints                           -167.7 ps, 261 endpoints

The second tree brings the top's branch means (540 to 622 ps) within 90 ps
of the slices' registers (mean about 627 ps). The estimate puts the clock
wires at the platform's 51 ohm/um, where the H-tree's double-width M6 and
M7 have about a tenth of that, so the taps and the slices' registers are
later here than they will be on the routed top. The skew is set by a few
late gated trees in slice ports 0 and 1 (up to 736 ps) and the earliest
L2 arbiter registers (518 ps).

A third tree hung the ungated interface registers on their half's port
buffer instead of the center (18dd4fb). That
brought slice ports 0 and 1 from a 736 ps maximum to 652 and 674 ps, but
moved the port means up by about 40 ps (597 to 657 ps, a tree level under
each port buffer) and put the ungated ones early (508 to 530 ps), so the
skew stayed at 216.3 ps (496.2 to 712.5 ps) and the tap spread at 15.8 ps.
The tree's repair left -124.8 ps over 1,264 endpoints (TNS -69.5 ns, against
-12.7 ns for the second tree), with 7,115 hold buffers.

Global route and why it stopped
-------------------------------

Global routing of the third tree's database ended without overflow, at
21.5% usage, but only after all 30 extra rounds of about 70 s each (35
minutes; T7's unfenced top took about 10). On global-route parasitics,
before repair::

    worst slack max -426.72
    worst slack min -145.50

Repair of slew and capacitance inserted 868 buffers on 549 nets in 15
minutes. Repair of setup, now on the worst tenth of the TNS, then did not
converge: after 570 passes in six minutes WNS moved between -333 and -363 ps
over the same 1,880 endpoints, all on one path class, and the run was
stopped there. The worst endpoint is the fill unit's next word address
(``u_l2_arb/u_fill/address_next``), reached from a bank's read request
through the L2 read arbiter's grant, the per-requester hazard select, the
issue and the fill unit's ready into its enable. The banks stand at x = 150
to 600 um and the arbiter in the middle, so the request and the ready each
cross up to 225 um of the band within that one cycle. Placement parasitics
showed -124.8 ps on it after the tree; global routing, with its real wire
lengths and layers, shows three times that.

The next step is in the RTL: the L2 read arbiter should take registered
requests (a request register per requester, or a registered read
candidate), so that the issue decision and the ready back to the bank or
fill unit each have a cycle of their own. That adds one cycle to a miss's
metadata read and to the fill reads, not to a hit, and needs the bench and
the ordering rules (a read held behind a pending write to its address)
checked again.

T8 was not routed in detail and did not go through sign-off; T6 stays the
top's sign-off record.

T9: the bank read slot
----------------------

With each bank's L2 read request taken into a slot at the arbiter
(9b4bbe5), the same floorplan and tree settings give placed setup of -111.4
ps over 1,165 endpoints (TNS -58.2 ns), against -237.9 ps for T8. The worst
path is now slice 0's request register, through the fill unit's choice of
its tile pair address and the word-base adder, into the fill unit's next
address (21 cells, from x = 100 um to the center), followed by the L2 write
channel's ready port into the write data register (-103.7 ps, a port
budget). Every fenced unit's registers are again inside their fences.

T9's global route ended without overflow after 18 extra rounds (21.3%
usage), with setup -515.9 ps and hold -117.7 ps on its parasitics before
repair. Slew repair took 18 minutes; the setup repair then held at -329 to
-344 ps over 1,504 endpoints for 540 passes and was stopped. Its worst
endpoint is again the fill unit's next address, now reached from the
requesting slice port's tile pair address (up to 600 um away) through the
fill unit's owner select and the word-base adder in the SETUP cycle. The
next RTL step is to take the owner's tile pair address into a register of
the fill unit before the adder, at one more cycle per fill. T9 was not
routed in detail.

T10: the fill unit's local tile address
---------------------------------------

With the picked slice's tile pair address taken into the fill unit as the
slice is picked (7773617), placed setup is -84.7
ps over 1,041 endpoints (TNS -34.9 ns; T9 -111.4 ps, T8 -237.9 ps). The
worst path is now the L2 read data's way back to bank 3, from a register of
the L2 arbiter through the return select into the bank's response register
(18 cells, about 215 um).

    placed setup at SS (ideal clock)   T8 first   T8        T9        T10
    WNS (ps)                           -332.7     -237.9    -111.4    -84.7
    TNS (ns)                           -89.6      -39.7     -58.2     -34.9
    failing endpoints                  1,244      812       1,165     1,041

After T10's tree and its repair, setup is -88.9 ps over 635 endpoints (TNS
-12.7 ns; T8's second tree -167.7 ps, third -124.8 ps, T9 -135.8 ps), with
7,105 hold buffers. T10's global route had not ended when this record was
written, so T10 has no figure on global-route parasitics.

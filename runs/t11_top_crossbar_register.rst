T11 and T12: top with the crossbar's request register and the L2 write queue
============================================================================

T11 is T10 with three changes (commit 6ab1fd4): the crossbar registers each
bank's grant and line index before the bank (the lookup's spare cycle), the
L2 write channel leaves through a two-word queue whose read pointer selects
the output, and the bank branch of the H-tree takes four delay buffers
instead of three. T12 is T11 with the center's ungated registers on a
delayed buffer of their own (commit 7d512e1, taken back in 2f6700b). The
slice views are those of the slice with its corner fixes, after its tree
(run S9's floorplan). Neither run was routed in detail.

T10's global route
------------------

T10 (commit 7773617) was routed globally with its tree of the last record:
no overflow, setup -278.5 ps and hold -137.8 ps on the global route before
repair. The setup repair stayed at -265.9 to -266.2 ps from its 320th to
its 1,140th pass, always on bank 3's SRAM address, and was stopped. After
T10's tree (placement parasitics, SS) that path ran::

    launch  slice 0's port register req_tp_addr (gated port branch)    674.6 ps
    data    arbitration in the crossbar, bank 3's input select         +780.7 ps
    capture bank 3's SRAM clock pin (derated, 943.3 ps later)           459.0 ps
    slack                                                              -119.1 ps

Against the plan's estimate of the crossbar hop, the logic took about 300
ps (planned 75) and the SRAM clock stood 215 ps before the launching
register (planned 40). The hops by unit pair (worst setup after the tree,
placement parasitics, SS; a negative figure is a miss)::

    port to L2 arbiter (l2_wr_ready)         -148.2
    slice 0's port to bank 3 (SRAM address)  -119.1     bank 3 to slice 0's port  +19.1
    L2 arbiter to banks                      -55.0 to -64.0
    bank 1 to L2 arbiter                     -34.5

l2_wr_ready enabled all 578 bits of the write channel's output and skid
registers. These two paths are the reasons for T11's RTL changes.

T11
---

Function: bench 16 of 16 at 4,000 quad-pairs per 1,000 cycles, lookup count
7 cycles for an uncontended hit (bound 7), reset simulation, coverage and
mutants pass.

After the tree (placement parasitics, SS, ``scripts/clock_targets.sh`` and a
probe by unit pair)::

    setup WNS                                 -88.8 ps (T10: -148.2 ps by the same probe)
    port to L2 arbiter                        -88.8 (l2_rd_rsp_valid and l2_wr_ready into the packers)
    L2 arbiter to banks                       -42.3 to -66.8
    banks to L2 arbiter                       -60.1 to -62.7
    slice 0's port to banks                   -1.3 to -27.3 (T10: -47.7 to -119.1)
    taps spread 15.7 ps, registers 590.7 to 679.2 ps nominal, skew 216.8 ps

    unit registers (nominal arrival, ps)      min    mean   max
    slice ports                               511    638-657 687
    L2 arbiter                                492    600    679
    banks                                     563    574-577 599
    crossbar                                  562    568    573
    slices (via their taps)                   591           668

The crossbar no longer appears among the misses, and the write channel's
ready reaches only the queue's pointers. What is left are the hops between
the L2 arbiter at the south edge and the banks, in both directions, and the
L2 input ports: the L2 arbiter's registers spread over 190 ps, its ungated
ones at 460 to 655 ps (median 574) and its gated ones at 611 to 713 ps
(median 646, derated), so that paths between them and the banks lose up to
150 ps of skew.

Global route: no overflow after 26 extra passes (about 40 minutes), setup
-361.1 ps and hold -143.3 ps before repair, against -88.8 ps after the tree
on placement parasitics. Its repair was stopped before it wrote a database.
A second global route saved its database before repair, but OpenROAD does
not estimate parasitics from guides read back into a new session (GRT-0008),
so the loss is still unexplained: the tree's balance on routed clock wires
(the placement estimate takes 51 ohm/um for every clock wire, the H-tree is
on double-width M6 and M7) and the data wires' layers are the two
candidates, to be read in the route's own session.

T12
---

T12 put the center's clock gates on the center buffer behind three delay
buffers (T11: four) and its ungated registers on a buffer of their own three
delay buffers further on, and gave the bank branch five. After the tree::

                                              T11       T12
    setup WNS (placement parasitics)          -88.8     -191.5
    skew (nominal)                            216.8     358.1
    insertion                                 679.2     820.1
    center ungated registers (APB, crossbar)  546-601   695-733
    L2 arbiter                                492-679   462-784
    banks                                     563-599   586-621

The split added about 160 ps to the center's ungated registers where 75 were
planned, and the L2 arbiter's registers spread further. T12 was not routed,
and the tree went back to T11's.

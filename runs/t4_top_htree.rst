T4: top with the metadata bank fixes and its first H-tree
=========================================================

Two RTL changes to the metadata bank came from the placed top's paths. At
39e9cc8 the flush walk's 256-to-1 lookup and the write-back acceptance were
registered, and at b3b183c the bank keeps its own copy of the request from
READ_WAIT on. Placed timing at SS (func, placement parasitics, ideal
clocks)::

    placed top        WNS (ps)   TNS (ps)   worst endpoint
    before 39e9cc8    -247.7     -12,155    gen_bank[1].u_bank.u_sram.u_macro/ce_in
    after 39e9cc8     -255.2      -4,310    gen_bank[1].u_bank.rsp_data[18]
    after b3b183c      -65.0      -6,297    (not listed again)

The H-tree was then built on that placement (commit b3b183c, flow of the
same commit, slice views of the slice with its tree, from a slice placement
that S4 later replaced)::

    [INFO FLW-0301] H-tree: 4 slice pins on leaves, 120 interface sinks, 4439 center sinks
    [INFO FLW-0302] H-tree: the tree builder works below 51 nets
    [INFO FLW-0135] u_md_cache.gen_bank[1]...u_macro/clk on clknet_5_6_0_htree_center_clk_regs:
                    392.6 ps at the driver, registers 443.0 ps, 6.8 um away
    Clock core_clk
     664.84 source latency gen_port[0].u_port.md_rsp_data[3]$_DFF_P_/CLK ^
    -247.35 target latency u_slice0/core_clk ^

The slice tap was reached at 247 ps, while the top's registers average 443 ps
and the interface registers reach 665 ps. The center branch and the port
branches are built by the tree builder below the H-tree, and their depth, not
the H-tree, sets the top's insertion. Balancing the interface registers to the
slice's internal latency (about 240 ps, so about 490 ps at the registers)
needs the port branches shallower, which is the next change to the tree.

An earlier H-tree trial on the placed slice's views showed two faults, both
fixed before this run: the placed view gave the slice's clock pin 1.9 pF,
because the slice's clock net is not buffered before its tree, so the top now
reads the slice's views from after its tree; and the tree builder's long-wire
repair buffered the east branch of the H-tree and not the west one, so it is
off. The tree builder also could not find clock-gate nets whose names hold
escaped brackets, so those nets are renamed.

This run was stopped during the repair after the tree, because the slice it
was built against had moved on. Global routing of the top, and with it the
bank-placement decision of the plan's review (R6), has not been run.

T5: top clock tree against the current slice, hold repair out of buffers
=========================================================================

The top was placed against the slice of S4 (commit 8fd764f) and its H-tree
and tree built as in T4. The slice taps and the SRAM clocks came where they
should, the interface registers did not::

    Clock core_clk
     698.80 source latency gen_port[0].u_port.md_rsp_data[113]$_DFF_P_/CLK ^
    -247.89 target latency u_slice0/core_clk ^
    [INFO FLW-0135] u_md_cache.gen_bank[1]...u_macro/clk on clknet_5_24__leaf_htree_center_clk_regs:
                    443.0 ps at the driver, registers 496.0 ps, 18.1 um away

The repair after the tree then met 10,544 endpoints with hold violations,
worst at the interface registers under slice 3, and stopped once it had
inserted 14,368 hold buffers::

        0 |       0 |       0 |  0 |  +0.0% | -217.852 | -554019.688 | gen_port[3].u_port.gen_fifo[3].entry[118]$_DFF_P_/D
    final |       2 |   14368 |  0 |  +1.8% | -175.872 |  -63568.875 | gen_port[3].u_port.req_entry[77]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

The interface registers capture the slice's outputs, which leave the slice
about 240 ps after its clock pin (its internal tree), so they should be
clocked at about 490 ps. Their branch reaches them at up to 700 ps instead:
the port buffer under each leaf feeds the clock gates of the port FIFOs
through a tree of its own, and each gate feeds another tree below it, about
450 ps in all. The hold misses are that difference, less the slice's
clock-to-output. The fix is in the tree, not in hold buffers: the port FIFOs'
clock gates need to hang straight on the leaf, with one shallow level below
them, so that the branch matches the slice's latency.

Setup before the hold repair was worst at ``u_slice0/scan_in[7]``
(-251.0 ps after repair). The top's ``scan_in[0..7]`` feed slice 0's scan
inputs, whose timing view has a setup arc regardless of ``scan_en``, so the
top's 40% budget and the slice's 45% meet head on. Outside shift these ports
carry no functional path, like the scan outputs, and need the same
exception in the top's scan constraints.

Nothing was written: the step failed, so the top has no tree database and
global routing of the top (and with it the review's bank decision, R6) has
still not run.

A probe on the same placement hung the port FIFOs' clock gates straight on
the leaves. The taps then came at 278.6 to 283.5 ps at SS (a spread of 4.9
ps, with placement parasitics), but the interface registers still reached
697 ps: the ungated interface registers, about 1,200 under each slice, sit on
the port buffer's own tree, which is as deep. Hold stayed at -232.2 ps before
repair, so the probe was not kept. The next tree gives the port buffers
several drivers along the slice's width, so that their trees stay shallow.

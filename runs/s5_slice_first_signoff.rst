S5: slice routed with its overflow, and its first full sign-off run
====================================================================

The slice of S4 (two macro groups, 9 um channels) was routed with the
global-route overflow allowed and detailed routing bounded to six rounds
(commit 8fd764f), then filled, reported and streamed to GDS::

    global route      2,314 overflows (M4 1,911), setup WNS -59.1 ps, hold WNS -101.4 ps
    detailed route    round 1: 8,116 violations ... round 6: 928, 40 min on 8 threads
    final report      setup WNS -84.0 ps, TNS -652 ps (SS, extracted)

The first full ``signoff run`` of the slice then gave SIGNOFF FAIL, with
these checks failing (the rest passed or had nothing to judge)::

    FAIL  routing      962 router violations: cut shorts on V2 to V4, cut spacing,
                       end-of-line keep-out on M2 to M4, over and beside the macros
    FAIL  drc          45 markers in M4.AUX.3, M4.S.1, M4.S.2, M5.S.2, V4.S.1-2-3
    FAIL  lvs          46 shorts, one of them VDD to VSS
    FAIL  slack        setup/func/SS -0.084 ns, u_tile_decomp.write -> ...g_macro[1]...wdata_in[47]
                       hold/func/FF -0.075 ns, u_tile_decomp.write_address[1] -> ...g_macro[0]...waddr_in[1]
    FAIL  electrical   12 pins over 0.32 ns slew (0.487 ns); 8 scan_out ports without a port buffer
    FAIL  gatesim      0 of 24: zrop_fill_unpack.sv:193 ring_room assertion from the all-ones start
    FAIL  structure    md_req_data[0] constant, md_rsp_data[127:116] unread (listed since)
    ERROR record       no row in runs/signoff.csv yet

Passing were, among others: lock, design, bench, coverage (99.58% lines,
99.55% branches), mutants (96.7%, control 100%), equiv, crossings, macros,
placement, grid, parasitics, corners, constrained, exceptions, clocks, sdc,
power (56.0 mW) and ir.

The routing, DRC and LVS faults all lie where global routing overflowed, so
they are S4's congestion, not new faults. The hold misses at FF are the SRAM
inputs that the early SRAM clock was meant to cover (review R11): the clock
pins joined nets whose drivers were 40 ps early, but the wire from there to
the pins gave some of that back. The scan outputs need a port buffer after
the stitch. The gate-level runs stop on a bench assertion in the top's fill
unpacker, which is not held off while the unit is in reset.

The project's checks on the same database: the layout targets script found
hold buffers at 5.89% of logic area (3,535 cells) and SLVT at 8.68% of cells,
both within limits, and utilization at 58.67% against the 54% from which the
outline was set; the scan shift simulation passed all eight chains of the
routed netlist (4,247 flops, 595 cycles), and its self-test caught the broken
chain.

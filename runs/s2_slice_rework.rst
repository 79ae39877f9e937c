S2: slice after the pipeline rework
===================================

The slice RTL was restructured before this run: the tag compare moved onto the
skid-buffer entries, forwarding feeds the register at the end of P2, and the
compressor and decompressor step their planes by adds. Synthesis gave 20,226
cells (4,501 um2 with the macros), 9% above S1, on the same 171.90 x 50.22 um
outline. Placement::

    cells           21173
    flops            3832
    setup WNS     163.3 ps
    setup TNS       0.0 ps
    hold WNS        9.4 ps
    slvt_share     13.6%

The worst paths now start in the compressor's gradient registers and end in its
entry register (15 cells). The slice's early sign-off (lock, sdc, constrained,
exceptions, taps) passes on this database. The compressor and plane-row change
committed in fd0a567 came after this run and has not been placed.

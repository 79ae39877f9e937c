S4: slice macro arrangements against global-route overflow
==========================================================

After S3 we tried three arrangements of the six register files along the
slice's north edge, each placed, given its tree and globally routed. Every
run was stopped at global routing, where it overflowed::

    arrangement                                   rounds   overflow   where
    two groups of three, 9 um channels, far 5 um
      of each channel without rows                   50      2,033    over the inner macros, and
                                                                      under the groups' inner edges
    six macros at an even pitch (25.7 um apart)      10      6,864    over the inner four macros
    three back-to-back pairs, 32 um logic regions    10     13,269    over every pair

With the two groups and free channels, the overflow dropped from S3's 3,527
and mostly sits in routing cells of capacity 0 over the macros, where the
router sent horizontal wires (M2 and M4) across a macro rather than down its
channel and along the band under it. The nets found there include north
inputs (``qp_data``) and SRAM data, so the cause is the lack of horizontal
routing over the macros and the narrow band of 25 um under them, not the hold
buffers alone. Spreading the macros made it worse, because every macro then
split the upper band and more nets had to get past one.

The flow keeps the two groups with 9 um channels. The slice is routed from
here with the overflow allowed (ten rounds, then detailed routing), so that
the rest of the flow and sign-off can be seen once at full size. A clean route
needs more room under or beside the macros, such as a taller band under them,
which changes the outline.

These runs were at commit 4191923 with the floorplan changes described; none
reached detailed routing.

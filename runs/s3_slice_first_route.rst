S3: first global route of the slice
===================================

This was the first slice run past placement, with the scan chains stitched,
the SRAM clock pins joined after the tree and the outline recomputed for 54%
(179.55 x 59.67 um, commit b9f2b5e without its placement density). Global
routing stopped with overflow::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              224412        137535           61.29%             3 /  1 / 1609
    M3              284801        165856           58.24%             1 /  9 / 246
    M4              231581        123126           53.17%             3 /  0 / 428
    M5              203948         34177           16.76%             0 /  5 / 55
    Total           944742        460694           48.76%             7 / 15 / 2338
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay over the two western macros of bank 1 and in the band just
under them (x from 140 to 165 um, y from 24 to 58 um), with capacity 0, that
is wires across the macros. Bank 0 and its mirror-image channels had none.
Shifting bank 1 by 0.27 um, to take its pin edge off the routing grid's cell
boundaries, left the count where it was (2,791 after ten rounds), so the pins
were not the cause. The cells in the channels were. The 6 um channel between
the first two macros of bank 1 held 297 two-input buffers and the next one 41,
against 7 and 2 in bank 0's, almost all of them hold buffers of the scan
chains, which the repair had put wherever it found room. The placement density
of 0.70 had packed the logic into the middle and left its east side full, so
their nets crossed the macros to reach their flops.

==========================================  ======================
figure                                      S3
==========================================  ======================
hold buffers (all / east half / west half)  4,327 / 2,789 / 1,538
hold buffers on SRAM inputs                 283
global-route overflow                       2,338
==========================================  ======================

A second run placed at a density of 0.60 with a hold margin of 6 ps (2,735
hold buffers in place of 4,327). The overflow rose to 3,527 and now lay over
the inner two macros of both banks, because the spread logic filled the west
channels as well. The cells in a channel have no way out but along it, and
each channel already carries the 146 signal pins of its macro. The channels
are therefore widened to 9 um, of which a 4 um strip on the pin side keeps the
buffers at the macro pins and a placement blockage keeps the other 5 um free
for wires. The density goes back to 0.70, and the hold margin of 6 ps stays,
since flat timing is expected to read hold inside the slice a few ps worse
than the slice alone.

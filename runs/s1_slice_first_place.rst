S1: first synthesis and placement of the slice
===============================================

The first full-size synthesis of ``zrop_slice`` at ``LANES`` = 8 gave 18,356
cells and 4,206.7 um2, of which the six ``fakeregfile_128x64`` take 1,685.4 um2.
That is below the planned 22,000 cells, and 4 lanes can only be smaller, so
``LANES`` stays at 8. The outline was derived from it at 54% utilization::

    (2,521.3 cells + 274.5 scan swap + 51 taps + 1,685.4 macros) / 0.54 = 8,393 um2
    core 170.82 x 49.14 um (182 rows), die 171.90 x 50.22 um

Placement at 943.3 ps met setup with room to spare::

    setup WNS      32.0 ps
    setup TNS       0.0 ps
    hold WNS       -5.1 ps
    slvt_share     13.2%

The worst paths ran from the T-stage row register through the forwarding
multiplexer into the W-stage write data (22 cells). The floorplan check passed
all eight targets on this database (utilization 55.6%, every flop a scan flop,
six macros R0 or MY, no cell within 1 um of a macro, every port on its edge).
The same flow's CI gate first found about 3,800 supply pins off their nets after
placement, which a ``global_connect`` after detailed placement cured.

Hold was not judged, because there is no clock tree yet.

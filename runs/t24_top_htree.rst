T24: the fixed H-tree through detailed routing, and the ECO routed in a session of its own
=========================================================================================

T24 is the stage chain at commit 681d56f: the H-tree with its leaves and
port buffers fixed beside each other, routed alone at the end of the
global-route stage and written with FIXED wires (``flow/zrop_top/htree_route.tcl``),
then the top's usual detailed route of up to 20 rounds. The tree and global
route ran at the end of the previous session and their stamps survived with
the build folder, so only the detailed route ran here. The slice is S12.

Route
-----

Global routing ended without overflow (1,540,945 um) and read setup -37.5
ps and hold +3.8 ps before any repair, as the probe T23 did. The H-tree's
own route fixed its 11 nets with these wires (um, from the stage's log)::

    [INFO FLW-0325] H-tree route: htree_west_clk fixed, M5 0.5, M4 12.3, M3 0.4, M6 175.7, M7 11.3 um
    [INFO FLW-0325] H-tree route: htree_east_clk fixed, M5 0.1, M4 0.5, M3 1.1, M6 187.3, M2 0.5, M7 12.0 um
    [INFO FLW-0325] H-tree route: htree_row_east_clk fixed, M5 12.1, M4 1.2, M3 0.1, M2 0.5, M6 91.6 um
    [INFO FLW-0325] H-tree route: htree_row_west_clk fixed, M6 93.6, M5 0.1, M4 0.6, M3 0.1, M7 12.0 um
    [INFO FLW-0325] H-tree route: htree_leaf1_clk fixed, M5 11.9, M4 0.9, M3 0.2, M2 2.4, M6 2.4 um

The west buffer's net still leaves M6 for 12.3 um of M4 at x = 158.5 to
170.5 um, where its M6 wire runs 0.27 um under the VSS strap at y = 76.5 um
past the strap vias at x = 163 um. The two 12 um drops on M5 lead to single
pins (the east buffer's input and slice 1's clock pin), so they add little
delay.

The detailed route took 3 h 44 min on 8 threads (peak 28.3 GB) and ended
without a violation after round 8:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - T24
     - 42,542
     - 6,265
     - 3,969
     - 499
     - 95
     - 20
     - 13
     - 13
     - 0
     -
   * - T20
     - 41,052
     - 9,132
     - 7,610
     - 684
     - 215
     - 105
     - 40
     - 31
     - 31
     - 0

The last 13 markers lay at bank 0's SRAM edge, around banks 1 and 2 and in
port 1, on M2 to M6.

Timing and clock without the ECO
--------------------------------

The flow's finishing report was made on the routed database directly
(``do-6_report do-gds`` in a folder of its own, outside the stage stamps):
setup -84.6 ps (TNS -7,256 ps, 347 endpoints), hold -21.0 ps (90
endpoints), 533 slew pins (T20 at sign-off: -95.4 ps, -27.4 ps, 638
pins). The worst setup path is still slice 0's port request
into bank 3's held entry, and the worst hold path the L2 fill bus into port
1's fill data, whose capture clock arrives 82.7 ps after the launch clock::

    u_l2_arb/u_fill/gen_half[0].bus[33]$_DFF_P_/CLK     290.00
    gen_port[1].u_port/u_fill_gate.u_icg/CLK            267.30
    gen_port[1].u_port/fill_data[33]$_DFF_P_/CLK        372.70
                                         -20.97   slack (VIOLATED)

``scripts/clock_targets.sh`` on that database and its SPEF, with S12, passes
at every corner for the first time:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - limit
     - T24 SS
     - T24 TT
     - T24 FF
     - T20 SS
   * - tap spread
     - 15
     - 13.5
     - 12.0
     - 11.0
     - 20.1
   * - insertion
     - 595
     - 585.6
     - 464.7
     - 395.7
     - 595.4
   * - skew, both levels
     - 100
     - 82.2
     - 75.5
     - 73.2
     - 85.0

The taps at SS arrive at 284.6, 278.5, 272.2 and 271.1 ps for slices 0 to 3
(T20: 290.8, 294.4, 278.1, 274.3). The west pair still comes about 6 ps
after the east pair and slice 0 6 ps after slice 1, which fits the M4
stretch on the west buffer's net ahead of leaf 0.

Flat timing without the ECO
---------------------------

The flat timing script on the flow's final netlists and SPEFs of S12 and
T24 (``FLAT_SOURCE=flow``, one SPEF a level for both corners;
``runs/t24_flat_timing.txt``) annotated all 211,775 loaded drivers. Four of
its 124 items fail: the top's own worst paths (setup -84.8 ps at SS, hold
-19.5 ps at FF, both in ``func``) and, new against T20, the hop from the top
into slice 0's flush register, setup -52.3 ps at SS in ``func`` (T20: +10.3
ps). That path starts at ``u_md_cache.flush_request``, whose leaf the clock
balance padded with five delay buffers to 557.7 ps, and ends at slice 0's
``u_slice_if.flush_request``, clocked at 495.7 ps, behind seven of the
slice's hold buffers on ``flush_in``. Its hold margin is wide (339.6 ps at
FF). Every other hop passes, the least setup into slice 3 (+140.9 ps) and the
least hold out of slice 3 (+11.7 ps at FF).

The views of the slice with its tree built, which the top's stages read
until then, ask 37.8 ps of setup of ``flush_in`` at SS, where the routed
slice's views ask 59.7 ps, so the ECO's repair against them cannot see the
whole miss. The ECO and finishing stages now read the routed slice's views,
as sign-off does (the Makefile's ``eco_views_zrop_top``); the ECO below
still ran against the tree's views.

ECO stage
---------

Run T22's two ECO routes had each stopped with DRT-1231 in round 0, at 3,012
and 6,181 violations, been started again in the same session, and then
stayed near those counts (3,091 after round 5; 6,181 from round 11 to 20).
T22's record put the first stall down to the neighbours' missing guides,
but the second had every guide and stalled at exactly the count at which
its round 0 had stopped. That points to markers kept in the stopped
session. The stage now writes the repaired, unrouted database and every
net's guides, and routes in a new session for each attempt; a DRT-1231
net loses its wires in the next attempt (commit 115db1c).

Trial S13 ran the new stage on S12's routed slice in a folder of its own:
5 buffers, 10 nets to route, 142 violations after round 0 and none after
round 1, setup +42.8 ps and hold +1.6 ps afterwards.

On T24 the repair read, on its own extraction, setup -84.6 ps (TNS -6,906
ps), hold -19.8 ps and 577 slew pins, and made 46 buffers in 89 nets for
slew, 330 resized cells (315 Vt swaps), 2 pin swaps, 1 clone and 184 hold
buffers, for setup +0.17 ps and hold +0.05 ps on its estimate (T20's
repair: 40, 444, 239). 462 nets were left to route around 83,300 locked
cells. Its first routing session finished round 0 without DRT-1231 and
routed the changes clean after round 8, the first ECO of the top to do so
(about 2 h 15 min from the repair's start to the written database):

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - T24's ECO
     - 5,562
     - 588
     - 361
     - 55
     - 26
     - 26
     - 2
     - 2
     - 0

T22's first route had read 6,790 and 3,303 after rounds 0 and 1. The repair
did not hold up once routed. On the ECO's own extraction afterwards::

    ECO after: setup WNS -86.0 ps, TNS -5895.9 ps, hold WNS -0.6 ps, slew violations 178, capacitance violations 0

Hold came from -19.8 to -0.6 ps and the slew pins from 577 to 178, but
setup stayed at -86.0 ps (TNS from -6,906 to -5,896 ps). The flow's
finishing report on the ECO's database, with the routed slice's views
(``do-6_report`` run directly, since the Makefile change above makes the
stage chain run the ECO again), reads setup -86.0 ps over 120 endpoints,
hold -2.3 ps over 6 and 150 slew pins. Its worst setup path now runs from
the L2 arbiter (``u_l2_arb/_11416_``) into bank 2's ``rsp_data[109]``,
whose clock comes through the bank's delay chain and a balance buffer, and
was not the repair's worst path. Why the repair's estimate of +0.17 ps
missed by 86 ps on a routed path was not read.

Not run
-------

``make clock-targets`` on the ECO's database passes at every corner: tap
spread 12.3, 10.9 and 10.0 ps, insertion 584.4, 463.7 and 394.7 ps, skew
81.0, 74.4 and 72.1 ps at SS, TT and FF.

No sign-off or hand-off was run on T24, and no flat timing on its ECO's
database. The figures above are the flow's own
report and SPEF, read by the project's clock and flat timing scripts.

T7: bank pairs at W/4 and 3W/4 (review R6)
==========================================

T7 takes the top from synthesis to global route with the decision that run
T6 recorded under review R6 (commits 4bd453c to cab80ab, RTL of cab80ab,
slice views of run S7).

Floorplan and tree
------------------

The four metadata banks stand in two pairs, back to back, under the channels
between slices 0 and 1 (pair centered at x = 188.55 um) and slices 2 and 3
(x = 563.67 um): banks 0 and 2 R0 with their pins west, banks 1 and 3 MY with
their pins east; the center column has no macro. The H-tree's west and east
buffers stand 2 um under the slices, above the pairs, and each bank's
registers hang on a buffer of their own at their mean location, fed from the
west or east buffer through one delay buffer. The tree step reported: 4
slice pins on the leaves, 30 interface clock gates on 5 port buffers, 3,322
bank registers on 4 bank buffers, 1,211 registers on the center branch.

Where placement put the logic
-----------------------------

Synthesis is flat, so only registers keep their module's name. Their x
positions after the tree (10th, 50th and 90th percentile, um)::

    gen_port[0] (slice 0, which spans 5 to 185)    211.5  241.4  393.1
    gen_port[1] (slice 1, 193 to 372)              272.3  308.2  375.6
    gen_port[2] (slice 2, 380 to 560)              406.9  488.0  528.4
    gen_port[3] (slice 3, 568 to 747)              416.4  517.8  685.0
    bank 0 (its SRAM at 171.8 to 188.6)            329.8  345.8  373.4
    bank 1 (its SRAM at 188.6 to 205.3)            273.7  287.9  343.0
    bank 2, bank 3                                 371.8 to 444.3
    all other cells (55,759)                       254.7  374.9  508.7

The placer packed nearly all of the band's logic into the middle 250 um: the
interface registers of slices 0 and 3 sit 150 um and more inside their
slice, and the banks' registers beside the center, up to 170 um from their
SRAM's pins. The specification places the interface registers under their
slice and the banks' logic beside the banks; with flat synthesis there is no
module to fence.

Clock after the tree
--------------------

Arrivals at SS from the clock port, placement parasitics, nominal delays
(``scripts/clock_targets.sh`` on the tree's database and a probe by branch)::

    slice taps                       432.3 to 447.1 ps (spread 14.8 ps)
    slice registers via the taps     649.7 to 737.5 ps
    center branch                    410.2 to 512.7 ps (4,396 registers)
    bank branches                    681.9 to 763.5 ps
    interface, slice 0 east half     800.2 to 868.0 ps
    interface, slice 3 west half     729.1 to 918.2 ps
    interface, other halves          552.9 to 643.3 ps
    insertion 918.2 ps (limit 595), skew 508.0 ps (limit 100)

Each port buffer and bank buffer stands at the mean of its registers, so
the wires from the leaf or the west buffer run 150 to 200 um back into the
middle. The banks' SRAM clock pins joined slice 0's pin net and the center's
leaves, 73 to 141 um away, because the join searches the whole tree. The
hold repair after the tree stopped at 169 buffers with -56.6 ps left.

First global route
------------------

30 passes allowed, 16 used, M3 to M7 derated by a tenth::

    layer   usage    overflow
    M2      26.0%    0
    M3      17.0%    0
    M4      29.3%    0
    M5      11.3%    0
    M6      28.6%    0
    M7       2.7%    0
    total   18.1%    0
    wire    1,455,867 um

Review R6 is answered for routability: where T6 overflowed 74,841 times over
the pairs, T7 has none. Timing on its parasitics is not: setup -566.1 ps and
hold -509.3 ps before repair; the repair on the global route ran 2 hours 26
minutes (repair_timing alone 8,769 s) and left setup at -548.5 ps and hold at
-320.3 ps with one hold buffer added. The worst slews are hold delay cells
driving long wires (up to 1.60 ns) and the west H-tree buffer's input (762
ps on the 188 um row wire, which has no repeater).

What follows from T7
--------------------

- The band's logic has to be held where the specification puts it:
  hierarchical synthesis, so that each slice port's and each bank's cells
  carry their module's name, and fences under each slice and beside each
  bank.
- The H-tree's row wires to the west and east buffers need a repeater.
- A bank's SRAM clock should join its own pair's branch only.
- Repair on the global route may not take hours: with the clock above, it
  chased skew that the tree itself has to remove.

Detailed routing of this global route was started at commit cab80ab to see
how the router fares without overflow; its figures are not part of this
record.

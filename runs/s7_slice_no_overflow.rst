S7: slice global route without overflow
=======================================

S7 routes the slice of S6 again with two changes (commits e78e6a0 and
6fe0ed4): global routing derates M3 to M5 by a tenth instead of the
platform's quarter (M2 keeps the quarter), and every scan chain starts at a
port buffer of its own. The RTL is that of 94fcbf3, whose assertion change
reruns synthesis without changing the netlist's logic.

Why the derating: S6's global route left 369 overflows, 278 of them at
capacity 0. Its congestion report names 24 nets, each crossing the east
group's inner macro over 14 global cells (about 8 um) on M2 to M4, where the
macro leaves no track; among them the two nets of S6's VDD-to-VSS short
(``_00195_`` and ``_00196_``) and one clock net. The band under the group was
full at the mouth of the inner channel (x = 130 to 140 um, 3 to 7 overflows
per 5 um cell), so the router took the macro instead. A probe on S6's tree
with M3 to M5 at 0.10 left no overflow at all, with 6% less wire demand
(443,192 against 470,823 global cells).

Global route (8 threads, 6 minutes)::

    layer   usage    overflow
    M2      47.5%    0
    M3      42.6%    0
    M4      47.9%    0
    M5       7.9%    0
    slack on its parasitics before repair: setup -50.8 ps, hold -21.1 ps
    after repair (61 buffers, 1 hold buffer): setup +15.4 ps, hold +1.2 ps

Detailed routing, twelve rounds in 56 minutes::

    violations by round   19,390  6,538  5,278  1,216  677  434  334  223  203  180  81  76  75
    left                  shorts, end-of-line keep-out and spacing on M2 to M4, all within
                          x = 134 to 138 um, y = 18 to 32 um: under the south-west corner of
                          the east group's inner macro, where its pins' channel opens into
                          the band

The overflow over the macro is gone, but the router still cannot finish the
corner below it, where the cells of the band meet the wires that leave the
inner channel. The cells there have to move (a placement blockage at that
corner, or an ECO that moves them on the routed database); that is not done.

Finishing report (SS, extracted, the flow's own): setup WNS -55.4 ps, TNS
-142.6 ps, 8 endpoints, the worst from the tile decompressor's write to a
register file's write data (S6's path, -14.7 there); hold -3.9 ps on two
endpoints; 4 pins over the 320 ps slew limit (worst 354 ps). Cell area
6,041 um2, 53% of the core. S7 did not go through ``signoff run``: S6 stays
the slice's sign-off record, and ``signoff/pending`` keeps S6's figures.

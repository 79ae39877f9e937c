T35: T34's layout rebuilt on an empty build folder
==================================================

T34's build folder was lost before its ECO stage ended, so the top was
laid out again from synthesis on an empty build folder, at b6c28ab. Its
inputs are T34's (6b3da0a, with the ECO settings of f6640c2) with two
changes:

- ``flow/zrop_top/eco_unroute_pins.txt`` lists the two L2 arbiter scan
  pins on which T34's first two ECO route attempts stopped with DRT-1231
  (``write_queue_data[105]``'s scan enable, ``md_slot_addr[3]``'s scan
  input), so that their nets are routed again from the first attempt on.
- The comments above the scan cuts in ``constraints/zrop_top_scan.sdc``
  name the check that their reasons rest on (``make scan-top-shift`` on
  the final netlist) instead of run T32. A comment changes no constraint;
  the SDC is an input of synthesis, so it reruns every stage.

The slice was rebuilt too, on the same folder, and is S18: its ECO ends at
setup +24.4 ps and hold +2.1 ps with no slew violation, as in S18 (stages
on 8 threads: synthesis 60 s, floorplan 73 s, power grid 15 s, placement
266 s, tree 141 s, global route 203 s, detailed route 1,779 s, ECO 987 s,
finishing 114 s).

Progress
--------

All stages on 8 threads. Synthesis 110 s, floorplan 117 s, power grid
28 s, placement 866 s, tree 655 s, global route 2,522 s, detailed route
6,207 s.

Up to the ECO's repair, T35 repeats T34 figure for figure: the tree's
repair found 1,201 setup endpoints and inserted 1,812 hold buffers; the
global route has 1,544,128 um of wire, no overflow, and -38.23 ps setup
and -26.13 ps hold before its repair; the detailed route's rounds 0 to 9
left 40,320, 5,692, 3,782, 379, 82, 23, 21, 21, 11 and 0 violations, with
1,023,423 vias.

ECO stage
---------

On the extracted route (``5_4_eco.log``), as in T34::

    ECO before: setup WNS -86.2 ps, TNS -8349.6 ps, hold WNS -1.7 ps, slew violations 258, capacitance violations 0
    [INFO FLW-0518] ECO clock: 4 nets, 5 buffers for clock pins over 60 ps
    [INFO FLW-0513] ECO split: 6 nets, 20 buffers
    [INFO FLW-0523] ECO repeat: 106 nets
    [INFO RSZ-0094] Found 933 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1909 instances: 17 up, 0 up match, 0 down, 1892 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0501] ECO: 83805 cells locked, 333 nets to route again
    [INFO FLW-0510] ECO: 3 nets unrouted from the first attempt on: net27877 net27988 u_l2_arb/_00250_

The first route attempt started four minutes after the detailed route
ended, with the three listed nets unrouted. It had not stopped on DRT-1231 by round 13.
Its rounds 0 to 12 left 11,994, 1,291, 822, 533, 508, 496, 478, 465, 459,
448, 417, 378 and 375 violations. Rounds 0 and 1 took about 20 minutes each,
rounds 2 to 8 two to four, round 9 eleven and round 10 four and a half;
round 11 took 18.6 minutes on little more than one thread (25.5 minutes of
processor time), and round 12 24.5 minutes. The attempt runs to 20 rounds (``ECO_ROUTE_ITERATIONS``),
and a second attempt, if needed, routes the nets named in the violations
left again.

Where the violations are
------------------------

The router's report after round 11 (``5_4_eco_drc.rpt-11.rpt``) holds 378
violations: 307 on M6 (195 shorts, 87 end-of-line keep-outs), 22 on V5, 21
on M4, 16 on M5, 6 on V6 and 5 on M7. Counted on a 20 um grid, 146 lie in
the square at x 160 to 180 um, y 40 to 60 um, 92 in the one at x 200 to
220 um, and 45 just above the first: all within about 60 um of the west
bank pair (W/4, x = 188 um). The nets named most are metadata bank 0's
response bus into the crossbar (``bank_rsp_data``), the L2 fill bus
(``beat_data``), the west evict merge's nets, and the nets of repeaters
that the ECO's repeat step added there (``eco_repeat_net*``, up to 15
violations a net). The repeat step puts one repeater halfway on each slow
net, and on the bank's response and fill buses those halves fall in the
same place, so the new wires crowd M6 there.

State when recorded
-------------------

At 03:36 the first attempt was in round 13. Its end, the finishing stage,
sign-off and the project checks (scan shift, layout targets, clock
script, flat timing, hand-off) had not run, and the build folder's stages
up to the detailed route are T35's.

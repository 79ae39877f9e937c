T34: the top laid out again for the STATUS repair
=================================================

The APB register block changed after T33 (design review, P7): the APB
side's synchronizers of the status bits and of the core's acknowledge take
no reset, so ``STATUS`` shows the core from the first access after an APB
reset alone. The top is therefore laid out again from synthesis, at
6b3da0a, with the mends of T33's three sign-off misses
(``runs/s18_t33_rebuild.rst``):

- Each slice's enable and reset registers hang on the slice's clock leaf
  (``CLOCK_BRANCHES``, 6b3da0a) rather than on the center branch.
- The ECO stage puts a BUFx12f halfway on every net of at most 32 loads
  over 300 ps of slew on its extracted wire, and repairs setup to 40 ps
  and hold to 4 ps (``ECO_REPEAT``, ``ECO_SETUP_MARGIN``,
  ``ECO_HOLD_MARGIN``, f6640c2).

The slice is S18. Its ECO stage ran again, since the new step lives in the
shared ECO scripts, and gave the same ECO database, DEF, netlist, LEF and
Liberty views byte for byte (setup +24.4 ps, hold +2.1 ps, 0 violations,
1,346 s); only the GDS differs, by the write time in its header. S18's
sign-off therefore stands.

Progress
--------

All stages on 8 threads. Synthesis 128 s, floorplan 123 s, power grid
26 s, placement 759 s, tree 663 s, global route 3,094 s.

.. list-table::
   :header-rows: 1

   * - step
     - T33
     - T34
   * - interface gates and registers on the port buffers
     - not recorded
     - 129, with the slices' enable and reset registers
   * - copies of an H-tree buffer made by the tree builder
     - 1 (``clone_1_htree_center``, for ``slice_enable[0]``)
     - 0
   * - global route wire
     - 1,534,514 um, no overflow
     - 1,544,128 um, no overflow
   * - setup / hold on the global route, before repair
     - -57.7 ps / not read
     - -38.2 ps / -26.1 ps

The tree's repair found 1,201 setup endpoints and inserted 1,812 hold
buffers.

The detailed route took 8,966 s on 8 threads. Its rounds 0 to 9 left
40,320, 5,692, 3,782, 379, 82, 23, 21, 21, 11 and 0 violations, with
1,023,423 vias.

ECO stage
---------

On the extracted route (``5_4_eco.log``)::

    ECO before: setup WNS -86.2 ps, TNS -8349.6 ps, hold WNS -1.7 ps, slew violations 258, capacitance violations 0
    [INFO FLW-0507] ECO: new nets estimated from placement, setup margin 40 ps, hold margin 4 ps
    [INFO FLW-0518] ECO clock: 4 nets, 5 buffers for clock pins over 60 ps
    [INFO FLW-0513] ECO split: 6 nets, 20 buffers
    [INFO FLW-0523] ECO repeat: 106 nets
    [INFO RSZ-0094] Found 933 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1909 instances: 17 up, 0 up match, 0 down, 1892 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0501] ECO: 83805 cells locked, 333 nets to route again

The setup repair ended at +10.7 ps on its estimate, short of its 40 ps
margin at 64 endpoints; hold ended at +4.1 ps. After the repeaters and the
repair the estimate left 5 slew violations, which ``repair_design`` mended
with 5 buffers. The first route attempt stopped after about 20 minutes with
DRT-1231 on another scan enable pin, ``u_l2_arb/write_queue_data[105]``'s,
and the second attempt, with that net unrouted too, started at 20:01. Its
rounds 0 and 1 left 11,976 and 1,246 violations, and it then stopped with
DRT-1231 on a scan input pin, ``u_l2_arb/md_slot_addr[3]``'s. The third
attempt, with both nets unrouted, started at 20:57. The routed result, the
finishing stage, sign-off and the project checks had not run when this
was written. The two pins belong in ``flow/zrop_top/eco_unroute_pins.txt``
for the next run; the list was left as it is, since it is an input of the
ECO stage that was running.

S18 and T33: both levels rebuilt from synthesis again
=====================================================

The build folder was lost again with the machine that held T32, in T32's
ECO stage, so both levels were built again from synthesis on an empty
build folder, from 720bf02. Against 16d3d8e (S17 and T32) the RTL,
constraints and every stage up to the detailed route are unchanged; two
flow settings changed, since no stamp had to be kept:

- The top's detailed route takes 8 threads again, as every other stage
  (T31: 5,993 s on 8 threads; T32: 8,306 s on 14, the same result).
- The ECO stage unroutes the net of the FIFO scan enable pin on which the
  first ECO route attempts of T30, T31 and T32 stopped with DRT-1231
  (``flow/zrop_top/eco_unroute_pins.txt``), from its first attempt on.
  The slice's ECO stage reads no such list.

The slice and the top ran as two make chains beside each other, the top's
waiting for the slice's placed views and then for its tree views.

S18, the slice
--------------

S18 repeats S17 stage for stage, on 8 threads beside the top's synthesis,
placement, tree and global route and one CI run (synthesis 83 s,
floorplan 89 s, power grid 20 s, placement 311 s, tree 148 s, global
route 283 s, detailed route 2,594 s, ECO 1,371 s, finishing 181 s, each
view 12 to 37 s). Its ECO stopped on DRT-1231 twice, on the same two scan
enable pins as S17's (``u_tile_decomp.write_address[0]``, then
``u_plane_eval.p2_x[0][26]``), and its third attempt left no violation.

``signoff run signoff/zrop_slice.toml -j 4 --record`` at 720bf02, in 20
minutes::

    SIGNOFF PASS zrop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    synth_cells=28473 cell_area_um2=4431 wire_length_um=2.494e+05 power_mw=56.68
    setup_slack_ns=0.024424 hold_slack_ns=0.002084 timed_endpoints=18804

These are S16's and S17's figures, so ``runs/signoff.csv`` did not change.
``make scan-slice-shift`` on S18's final netlist::

    SCAN SHIFT PASS zrop_slice: 8 chains, 4271 flops, 598 cycles

``make targets`` on S18's final database (the top's half failed, since the
top had no final database yet)::

    hold_buffer_area   2944 cells, 214.7 of 4431.0 um2, 4.85%       below 10%              pass
    slvt_share         4768 of 31722 cells, 15.03%                  at most 25%            pass
    utilization        6149.1 of 11372.1 um2, 54.07%                54 +/- 1%              pass

T33, the top
------------

Up to its global route T33 repeats T32: 985 endpoints with setup
violations before the tree's repair, 5 hold buffers after it, and a global
route of 1,534,514 um without overflow at setup -57.7 ps. Stage times on 8
threads: synthesis 113 s, floorplan 121 s, power grid 37 s, placement
1,227 s, tree 749 s, global route 3,570 s (beside the slice's route and
ECO and a CI run). ``make bump-sources`` on T33's floorplan writes the
committed ``signoff/zrop_top_bumps.toml`` unchanged.

Its detailed route, on 8 threads alone on the machine, repeated T31's and
T32's round for round (39,851, 5,707, 3,745, 448, 98, 23, 23, 4 and 2
violations after rounds 0 to 8, none after round 9) and ended with the
same 1,382,312 um of wire and 1,006,333 vias. It took 2 h 22 min (a stage
of 8,577 s, a peak of 31.1 GB): longer than T31's 5,993 s on 8 threads and
T32's 8,306 s on 14, on another machine of the same kind, so going back to
8 threads gained nothing on this one.

The ECO stage started at 07:53 and repeated T32's repair: setup -120.7 ps
(TNS -9,205.7 ps), hold -25.7 ps and 576 slew pins on the extracted
route; no clock pin to mend; 10 nets split into 38 buffers; 349 setup
endpoints, 230 hold buffers, 82,501 cells locked and 594 nets to route
again. Its first route attempt started with net27918, the net of the
listed FIFO scan enable pin, unrouted as well.
The first attempt routed without stopping. Its rounds 0 to 19 left 5,586,
536, 384, 34, 19, 19, 6, 6, 4, 4, 1, 1, 1, 1, 1, 4, 2, 2, 2 and 2
violations (rounds 0 to 5 as in T32's second attempt); round 0 took about
35 minutes and the others a few minutes each. The two left are M6 shorts
at x = 172 um, y = 65.5 and 69.7 um, between ``bank_rsp_data[90]`` and
``u_xbar/net24812`` and between ``bank_rsp_data[106]`` and ``[107]``, so
at 09:33 the second attempt started from the first one's database with
those four nets unrouted.

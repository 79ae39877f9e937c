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

The second attempt left 16, 3, 17, 17, 6, 5, 5, 3, 3, 1, 1 and 0
violations after rounds 0 to 11. The ECO stage took 10,006 s in all and
the finishing stage 662 s. On the extracted route after the ECO
(``5_4_eco.log``)::

    ECO after: setup WNS -33.8 ps, TNS -577.9 ps, hold WNS -0.3 ps, slew violations 67, capacitance violations 0

Sign-off of T33
---------------

``signoff run signoff/zrop_top.toml -j 14 --record`` at 45bfc02 (T33's
inputs), alone on the machine, in 32 minutes::

    SIGNOFF OPEN zrop_top (not signed off): 26 passed; open: slack, clocks, electrical
    setup/func/SS fail -0.0338 ns (at least 0), u_md_cache.gen_bank[0].u_bank/rsp_data[100]$_DFFE_PP_/QN to gen_port[0].u_port/md_rsp_data[100]$_DFF_P_/D; 58 of 29257 endpoints miss, by 0.5786 ns in all
    hold/func/FF fail -0.000282 ns (at least 0), u_l2_arb/u_fill/gen_half[0].bus[154]$_DFF_P_/QN to gen_port[1].u_port/fill_data[154]$_DFF_P_/D; 1 of 29257 endpoints miss
    port_skew/func/SS/core_clk fail 0.053684 ns (at most 0.047165), slice_enable[0]$_SDFF_PN0_/CLK at 0.5882, mean 0.5345; 1 of 940 port registers over
    port_skew/func/TT/core_clk fail 0.048665 ns (at most 0.047165), slice_enable[0]$_SDFF_PN0_/CLK at 0.4633, mean 0.4146
    slew/func/SS fail 67 pins over; worst u_evict_merge_west/place22190/A 0.4994 ns (at most 0.32)
    drop/VSS pass 1.5983 % (at most 2.5), 11.2 mV at u_slice2
    drop/VDD pass 1.1857 % (at most 2.5), 8.3 mV at u_slice3
    total pass 270.8 mW on the run test=workload, mode func, corner TT

Every other check passed: crossings (8 entries, ``reset/core_rst_n`` on 8
crossings, the reset synchronizers alone), gate-level simulation (24 of 24
on the synthesized and final netlists), routing (0 of 85,425 nets open, no
short), DRC (258 rules) and LVS, the power grid, the macros and the
parasitics. The run wrote its figures to ``runs/signoff.csv``.

Project checks on T33's final database (``make`` at 45bfc02):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-top-shift``
     - SCAN SHIFT PASS zrop_top: 16 chains, 30,405 flops, 2,200 cycles
   * - ``targets``
     - 7 passed: hold buffers 5.83%, SLVT 9.23%, utilization 55.85%,
       slices R0 in one row, channels 7.99 / 8.03 / 7.99 um, strip
       752.22 x 155.79 um (4.83)
   * - ``clock-targets``
     - PASS: tap spread 10.8 / 10.1 / 9.5 ps, insertion 592.3 / 466.3 /
       395.0 ps, skew 91.5 / 79.9 / 74.3 ps at slow / typical / fast
   * - ``flat-timing`` (sign-off exports of S18 and T33)
     - FAIL, 2 of 124 items: the top's own setup at SS -34.5 ps
       (``gen_port[0].u_port/md_rsp_data[100]``), and the top into slice
       0 at SS -22.0 ps (``u_slice0/u_slice_if.zfunc[2]``)
   * - ``handoff``, ``handoff-check``
     - PASS: 82,832 instances linked, every endpoint constrained, setup
       -33.8 ps, hold +10.7 ps at SS

T33 is not signed off, and it is not laid out again: the APB register
block changes after it (STATUS after an APB reset alone), so the top is
laid out once more from synthesis as T34, with the causes below mended.

Causes of T33's misses
----------------------

Read on T33's final database with its SPEF at SS:

- Port skew. ``slice_enable[0]`` sits at slice 0's pins, 280 um west of
  the center, on the center branch. The tree builder gave it a copy of
  the center buffer (``clone_1_htree_center``) at the end of an
  unbuffered net from the center buffer's delay chain, 392.6 ps of slew at
  its input, and the leaf padding added 11 buffers behind it; the register
  came at 622 ps against a mean of 534 ps. Each slice's enable and reset
  registers now hang on the slice's own leaf (``flow/zrop_top/config.mk``,
  ``CLOCK_BRANCHES``), as its other interface registers do.
- Setup. The 58 endpoints are the metadata response from bank 0 through
  the crossbar to port 0, about 470 um in one cycle behind nine repeaters,
  launched at 580 ps on the bank branch and captured at 510 ps on port 0's
  gated clock. The ECO's repair read +0.2 ps and the routed result -33.8
  ps, although the path's nets kept their wires through the ECO (their
  capacitance and resistance in the SPEF before and after the ECO agree
  to within 3.3 fF and 140 ohm). The repair judges its moves on its
  placement model of the wires, so the ECO stage now repairs setup to 40
  ps.
- Slew. The 67 pins are on nets of one to three loads, 75 to 90 um apart
  between their pins but routed at 35 to 49 fF and 4.8 to 7.4 kohm, two
  to three times their span. They read the same in the SPEF before and
  after the ECO: the repair, reading a short placement wire, left them
  alone. The ECO stage now puts a BUFx12f halfway between the driver and
  the loads of every net of at most 32 loads over 300 ps on its extracted
  wire (``ECO_REPEAT``, ``flow/lib/eco_split.tcl``). On T33's routed
  database with its SPEF it finds 122 such nets, after which the estimate
  reads 1 pin over the limit; their routed result is not known yet.
- Hold. One fill bus bit into port 1, 0.3 ps short after a repair to 2 ps
  on the estimate, so the ECO stage now repairs hold to 4 ps.

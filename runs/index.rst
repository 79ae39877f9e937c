Runs
====

Every run that decided something, in order. Slack is setup at SS in
functional mode after global placement, with scan flops, clock gates, 5%
derates (10% on the SRAMs), 30 ps uncertainty and placement parasitics; the
clocks are ideal, so hold is before any tree or repair, unless the row says
otherwise; for runs that went through sign-off (S5, S6, S9, S10, T6) slack is
sign-off's, on the extracted layout; S7's and S8's are the flow's finishing report and
T7's that of global routing after its repair, T8's and later tops' as their rows say. Overflow is that of global routing, DRC that of
detailed routing and sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - slice
     - a817efc
     - global placement
     - +32.0
     - 0
     - -5.1
     - not routed
     - not routed
     - 4,207 at synthesis
     - `S1 <s1_slice_first_place.rst>`_
   * - T1
     - top
     - a817efc
     - global placement
     - -313.0
     - -607,625
     - +11.5
     - not routed
     - not routed
     - 31,100 at synthesis
     - `T1 <t1_top_first_place.rst>`_
   * - S2
     - slice
     - 2716616
     - global placement
     - +163.3
     - 0
     - +9.4
     - not routed
     - not routed
     - 4,501 at synthesis
     - `S2 <s2_slice_rework.rst>`_
   * - T2
     - top
     - 2716616
     - global placement
     - -215.8
     - -168,165
     - +11.8
     - not routed
     - not routed
     - 53,106 cells at synthesis
     - `T2 <t2_top_skid.rst>`_
   * - T3
     - top
     - 461e985
     - global placement
     - -38.8
     - -38.8
     - +11.6
     - not routed
     - not routed
     - as T2
     - `T3 <t3_top_flush_clear.rst>`_
   * - S3
     - slice
     - b9f2b5e
     - global route (stopped)
     - not read
     - not read
     - not read
     - 2,338, then 3,527 at density 0.60
     - not routed
     - 5,240.7 at synthesis
     - `S3 <s3_slice_first_route.rst>`_
   * - S4
     - slice
     - 4191923
     - global route (stopped)
     - not read
     - not read
     - not read
     - 2,033 (groups, 9 um channels); 6,864 (even pitch); 13,269 (pairs)
     - not routed
     - as S3
     - `S4 <s4_slice_macro_rows.rst>`_
   * - T4
     - top
     - b3b183c
     - clock tree (stopped in repair)
     - -65.0 (placed)
     - -6,297 (placed)
     - +8.0 (placed)
     - not routed
     - not routed
     - 57,073 cells at synthesis
     - `T4 <t4_top_htree.rst>`_
   * - T5
     - top
     - 8fd764f
     - clock tree (failed in hold repair, RSZ-0060)
     - -251.0 (after the tree)
     - -2,143 (after the tree)
     - -175.9 after 14,368 hold buffers
     - not routed
     - not routed
     - as T4
     - `T5 <t5_top_tree_hold.rst>`_
   * - S5
     - slice
     - 8fd764f
     - GDS, full sign-off (FAIL)
     - -84.0
     - -652
     - -74.7 (FF)
     - 2,314 (allowed)
     - 962 router, 45 DRC
     - 4,378.6 cells, 1,685.4 macros
     - `S5 <s5_slice_first_signoff.rst>`_
   * - S6
     - slice
     - 4fdcc04
     - GDS, full sign-off (FAIL: routing, LVS, slack, electrical)
     - -14.7
     - -17.7
     - -0.7 (FF)
     - 369 (allowed)
     - 66 router, 0 DRC
     - 4,344.5 cells, 1,685.4 macros
     - `S6 <s6_slice_routable.rst>`_
   * - T6
     - top
     - 656651b
     - GDS, full sign-off (FAIL)
     - -553.4
     - sign-off: 2,039 endpoints
     - -385.4 (SS)
     - 74,841 (allowed, over the bank pairs)
     - 43,441 router, 213 shorts
     - 57,878 cells at synthesis
     - `T6 <t6_top_first_route.rst>`_
   * - S7
     - slice
     - 6fe0ed4
     - GDS, flow only (no sign-off run)
     - -55.4 (flow, extracted)
     - -142.6
     - -3.9 (SS)
     - 0
     - 75 router
     - 6,041 with macros
     - `S7 <s7_slice_no_overflow.rst>`_
   * - T7
     - top
     - cab80ab
     - global route, repaired on its parasitics
     - -548.5 (global route)
     - not read
     - -320.3 (SS)
     - 0 (bank pairs at W/4 and 3W/4)
     - not routed
     - 62,162 with the slices and banks
     - `T7 <t7_top_bank_pairs.rst>`_
   * - S8
     - slice
     - 5f9a3b7
     - GDS, flow only (no sign-off run)
     - -45.2 (flow, extracted)
     - -283.1
     - no violation
     - 0
     - 25 router
     - 6,061 with macros
     - `S8 <s8_slice_corner.rst>`_
   * - T8
     - top
     - 18dd4fb
     - global route; setup repair stopped, not converging
     - -426.7 (global route, before repair); -237.9 placed
     - -39,657 placed
     - -145.5 (global route, before repair)
     - 0 (units fenced)
     - not routed
     - not read
     - `T8 <t8_top_fenced.rst>`_
   * - S9
     - slice
     - 8478cd1
     - GDS and sign-off (SIGNOFF OPEN: slew only)
     - +38.8 (sign-off)
     - 0
     - +0.8 (FF)
     - 0
     - 0 router, 0 DRC
     - 4,406.3 (cells)
     - `S9 <s9_slice_signoff.rst>`_
   * - S10
     - slice
     - 00c1e3e
     - GDS and sign-off
     - +42.9 (sign-off)
     - 0
     - +1.4 (FF)
     - 0
     - 0 router, 0 DRC
     - 4,407.4 (cells)
     - `S10 <s10_slice_pass.rst>`_
   * - T11
     - top
     - 6ab1fd4
     - global route; its repair stopped before it ended
     - -361.1 (global route, before repair); -88.8 after the tree (placement)
     - not read
     - -143.3 (global route, before repair)
     - 0 (26 extra passes)
     - not routed
     - not read
     - `T11 <t11_top_crossbar_register.rst>`_
   * - T12
     - top
     - 7d512e1
     - clock tree; not routed, tree taken back
     - -191.5 after the tree (placement)
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - `T12 <t11_top_crossbar_register.rst>`_
   * - T13
     - top
     - da48858
     - detailed route, stopped in its third round (9,821 violations)
     - +0.008 after the tree (placement); -364.3 (global route, before repair)
     - not read
     - -21.1 after the tree (placement)
     - 0
     - 43,787, 10,790 after rounds 1 and 2
     - not read
     - `T13 <t13_top_clock_balance.rst>`_
   * - T14
     - top
     - 8241da4
     - detailed route, in its third round when the machine was replaced; no routed database
     - -83.1 (global route, before repair)
     - not read
     - -13.1 (global route, before repair)
     - 0
     - 47,273, 13,550 after rounds 1 and 2
     - not read
     - `T14 <t13_top_clock_balance.rst>`_
   * - S11
     - slice
     - 4d51ebc
     - GDS and sign-off, S10 rebuilt on a new machine
     - +42.9 (sign-off)
     - 0
     - +1.4 (FF)
     - 0
     - 0 router, 0 DRC
     - 4,407.4 (cells)
     - `S11 <t15_top_fences.rst>`_
   * - T15
     - top
     - 4d51ebc
     - detailed route, stopped after its third round as not converging
     - -127.8 (global route, before repair); -2.7 after the tree (placement)
     - not read
     - -26.9 (global route, before repair)
     - 0
     - 47,464, 13,764, 12,795 after rounds 1 to 3
     - not read
     - `T15 <t15_top_fences.rst>`_
   * - T16
     - top
     - a90fcac
     - global route (T15's placement)
     - -57.7 (global route, before repair); +0.1 after the tree (placement)
     - not read
     - -8.4 (global route, before repair)
     - 0
     - not routed
     - not read
     - `T16 <t15_top_fences.rst>`_
   * - T17
     - top
     - d3c33fe
     - global route (T15's placement)
     - -67.0 (global route, before repair); +0.1 after the tree (placement)
     - not read
     - -8.4 (global route, before repair)
     - 0
     - not routed
     - not read
     - `T17 <t15_top_fences.rst>`_
   * - T18
     - top
     - 7308ff4
     - detailed route (T15's global placement, fences lifted), in its third round when recorded
     - -38.0 (global route, before repair); +0.6 after the tree (placement)
     - not read
     - +4.1 (global route, before repair)
     - 0
     - 41,052, 9,132 after rounds 1 and 2
     - not read
     - `T18 <t15_top_fences.rst>`_
   * - T19
     - top
     - 133adbb
     - global route (T15's netlist, L2 arbiter's fence 30 um tall)
     - -83.8 (global route, before repair); +0.2 after the tree (placement)
     - not read
     - +3.4 (global route, before repair)
     - 0
     - not routed
     - not read
     - `T19 <t15_top_fences.rst>`_
   * - S12
     - slice
     - baa8923
     - sign-off (S11's inputs rebuilt on a new machine)
     - +42.9
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 4,407.4
     - `S12 <t20_top_route.rst>`_
   * - T20
     - top
     - baa8923
     - sign-off without the ECO stage (SIGNOFF FAIL: slack, slew, record)
     - -95.4 (sign-off); -38.0 on the global route before repair
     - -9,278
     - -27.4 (FF, sign-off)
     - 0
     - 41,052, 9,132, 7,610, 684, 215, 105, 40, 31, 31, 0 after rounds 0 to 9; sign-off's drc passes
     - 12,538
     - `T20 <t20_top_route.rst>`_
   * - T22
     - top
     - 706ce23
     - ECO stage on T20's routed database: first route stalled (3,091 violations after round 5, stopped); second, with every net's guides, 6,181 after 20 rounds, so the stage gave way and T20's database goes on
     - -94.6 before repair; +0.06 on the repair's estimate
     - -9,268 before repair
     - -27.1 before repair; +0.16 on the repair's estimate
     - 0 (T20's)
     - 6,181 left by the ECO's route (T20's route: 0)
     - not written
     - `T22 <t22_top_eco.rst>`_
   * - T23
     - top
     - T20's inputs with the tree of the T22 record
     - global route and the H-tree's own route (probe, outside the stage stamps)
     - -37.5 (global route, before repair)
     - not read
     - +3.8 (global route, before repair)
     - 0
     - H-tree alone: 43, 3, 2, 0 after rounds 0 to 3
     - not read
     - `T23 <t22_top_eco.rst>`_
   * - S13
     - slice
     - 115db1c
     - ECO stage trial on S12's routed database in a folder of its own, the detailed route in a session of its own
     - +42.8 after the ECO (its extraction)
     - 0
     - +1.6 after the ECO
     - 0
     - 142 after round 0, 0 after round 1 (10 nets)
     - not read
     - `S13 <t24_top_htree.rst>`_
   * - T24
     - top
     - 681d56f
     - detailed route with the fixed H-tree, finishing report without the ECO stage; clock targets pass at SS, TT and FF; its ECO (against the tree's views) routed clean after round 8 (5,562, 588, 361, 55, 26, 26, 2, 2, 0), then setup -86.0, hold -2.3 ps and 150 slew pins in the finishing report; sign-off of that ECO database with S14 (SIGNOFF FAIL: slack, slew, clock slew at TT): setup -86.0, hold -0.9 ps at FF, 150 slew pins, routing, LVS and IR pass
     - -84.6 (flow's finishing report); -37.5 on the global route before repair
     - -7,256
     - -21.0 (flow's finishing report)
     - 0
     - 42,542, 6,265, 3,969, 499, 95, 20, 13, 13, 0 after rounds 0 to 8
     - 64,998 (56%)
     - `T24 <t24_top_htree.rst>`_
   * - S14
     - slice
     - d44af00
     - sign-off (S12's routed database; the ECO, finishing and view stages run again with the ECO route in a session of its own)
     - +42.8
     - 0
     - +1.4 (FF)
     - 0
     - 142 after the ECO's round 0, 0 after round 1; sign-off's drc passes
     - 4,407.4
     - `S14 <t25_top_eco.rst>`_
   * - T25
     - top
     - 53f5038
     - ECO stage on T24's routed database with changed nets estimated and 13 slow nets split (44 buffers): +0.39 on the repair's estimate; its route left one M6 short after 20 rounds and the stage gave way, so nothing of it was kept
     - -85.3 before repair; +0.39 on the repair's estimate
     - -6,921 before repair
     - -20.0 before repair; +2.05 on the repair's estimate
     - 0 (T24's)
     - 6,050, 598, 342, 75, 30, 30, 3 (rounds 6 to 16), 8, 7, 7, 1 after rounds 0 to 20
     - not written
     - `T25 <t25_top_eco.rst>`_
   * - S15
     - slice
     - b8e9b0a
     - sign-off (rebuilt from synthesis on a new machine; repeats S14)
     - +42.8
     - 0
     - +1.4 (FF)
     - 0
     - 142 after the ECO's round 0, 0 after round 1; sign-off's drc passes
     - 4,407.4
     - `S15 <t27_top_rebuild.rst>`_
   * - T27
     - top
     - b8e9b0a
     - detailed route (T24's inputs rebuilt, repeats T24 exactly); ECO stage started
     - -37.54 on the global route before repair; +0.07 after the tree's repair
     - not read
     - +3.75 on the global route
     - 0 (1,540,945 um)
     - 42,542, 6,265, 3,969, 499, 95, 20, 13, 13, 0 after rounds 0 to 8
     - as T24
     - `T27 <t27_top_rebuild.rst>`_
   * - T28
     - top
     - b8e9b0a with two placement changes
     - clock tree (stopped in its setup repair): fanout bound of 32 at placement and the flush register in slice 0's fence; not kept
     - -291.4 before the tree's repair (T27 -136.7); -37.7 when stopped
     - -156,816 before the tree's repair (T27 -53,509)
     - not read
     - not routed
     - not routed
     - 1,518 placement buffers (T27 179)
     - `T28 <t27_top_rebuild.rst>`_
   * - T29
     - top
     - b8e9b0a with the clock balance split by 30 um
     - global route (stopped); the split left two clock pins at 79.6 ps at TT (T27 58.6), not kept
     - +0.07 after the tree's repair
     - not read
     - not read
     - not read
     - not routed
     - 2,230 balance cells (T27 2,140)
     - `T29 <t27_top_rebuild.rst>`_
   * - S16
     - slice
     - 05dc262
     - sign-off (the RTL repairs P1 to P6, rebuilt from synthesis)
     - +24.4
     - 0
     - +2.1 (FF)
     - 0
     - 0 after the ECO's third attempt; sign-off's drc passes
     - 4,431.0
     - `S16 <s16_t30_repairs.rst>`_
   * - T30
     - top
     - 05dc262 (the RTL repairs, ``por_n``, the flush register in slice 0's port fence)
     - detailed route (0 violations after round 9, 2 h 2 min); ECO stage stopped in its second route attempt
     - -134.2 on the extracted route before the ECO (-57.72 at global route, +0.04 after the tree's repair)
     - -10,225.1 before the ECO
     - -26.5 before the ECO (-2.67 at global route)
     - 0
     - 39,839 after round 0, 0 after round 9
     - not read
     - `T30 <s16_t30_repairs.rst>`_
   * - T31
     - top
     - bc713bd (T30 with M8 and M9 straps 2.0 um every 6.25 um)
     - detailed route (0 violations after round 9, 1 h 34 min); ECO stage ended by a machine shutdown in its second route attempt, nothing written
     - -120.7 on the extracted route before the ECO (-57.72 at global route, as T30)
     - -9,205.7 before the ECO
     - -25.7 before the ECO (-2.67 at global route, as T30)
     - 0
     - 39,851 after round 0, 0 after round 9
     - not read
     - `T31 <s16_t30_repairs.rst>`_
   * - S17
     - slice
     - 16d3d8e
     - sign-off (rebuilt from synthesis on an empty build folder; repeats S16)
     - +24.4
     - 0
     - +2.1 (FF)
     - 0
     - 0 after the ECO's third attempt; sign-off's drc passes
     - 4,431.0
     - `S17 <t32_top_signoff.rst>`_
   * - T32
     - top
     - 16d3d8e (T31's inputs; route, ECO and finishing on 14 threads)
     - detailed route (repeats T31: 0 violations after round 9, 2 h 10 min on 14 threads); ECO stage ended by a machine shutdown in its second route attempt (5,586, 536, 384, 34, 19 and 19 violations after its rounds 0 to 5), nothing written
     - -120.7 on the extracted route before the ECO, as T31
     - -9,205.7 before the ECO
     - -25.7 before the ECO, as T31
     - 0
     - 39,851 after round 0, 0 after round 9
     - not read
     - `T32 <t32_top_signoff.rst>`_
   * - S18
     - slice
     - 720bf02
     - sign-off (rebuilt from synthesis on an empty build folder; repeats S16 and S17)
     - +24.4
     - 0
     - +2.1 (FF)
     - 0
     - 0 after the ECO's third attempt; sign-off's drc passes
     - 4,431.0
     - `S18 <s18_t33_rebuild.rst>`_
   * - T33
     - top
     - 720bf02 (T32's inputs; route on 8 threads; the known DRT-1231 net unrouted from the ECO's first attempt)
     - sign-off at 45bfc02, SIGNOFF OPEN (slack, clocks, electrical); ECO's second route attempt without a violation; scan shift, layout targets, clock script and hand-off pass; flat timing 2 of 124 items fail
     - -33.8 (sign-off; -120.7 before the ECO)
     - -578.6 (58 endpoints)
     - -0.3 (FF)
     - 0
     - 0 after the ECO; sign-off's routing, drc and lvs pass
     - 12,492.6
     - `T33 <s18_t33_rebuild.rst>`_
   * - T34
     - top
     - 6b3da0a (the ``STATUS`` repair; the slices' enable and reset registers on their leaves); ECO settings of f6640c2
     - ECO stage routing (global route 1,544,128 um without overflow; detailed route 0 violations after round 9); sign-off and checks not yet run
     - -86.2 on the extracted route before the ECO; +10.7 on the ECO's estimate
     - -8,349.6 before the ECO
     - -1.7 before the ECO; +4.1 on the ECO's estimate
     - 0
     - 40,320 after round 0, 0 after round 9
     - not read
     - `T34 <t34_top_rebuild.rst>`_
   * - T35
     - top
     - b6c28ab (T34's inputs; two more scan pins unrouted from the ECO's first route attempt; rebuilt on an empty build folder)
     - ECO stage routing (repeats T34 up to the ECO's repair); finishing stage, sign-off and checks not yet run
     - -86.2 on the extracted route before the ECO; +10.7 on the ECO's estimate
     - -8,349.6 before the ECO
     - -1.7 before the ECO; +4.1 on the ECO's estimate
     - 0
     - 40,320 after round 0, 0 after round 9; ECO route 375 after round 12 of its first attempt
     - not read
     - `T35 <t35_top_rebuild.rst>`_

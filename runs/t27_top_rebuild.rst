S15 and T27 to T29: both levels rebuilt, and three changes judged before routing
================================================================================

The build folder did not survive a move to a new machine, so both levels
were built again from commit b8e9b0a: the slice as run S15 and the top as
run T27. Two variants of the top were run beside T27 up to its clock tree
(T28) and global route (T29), each judged there and dropped. The ECO stage
then gained a clock pin step (``flow/lib/eco_clock.tcl``), which needs no
rebuild before it.

S15
---

S15 repeats S14. From synthesis to its final views the slice took about 100
minutes on 8 threads, beside the top's synthesis, placement and tree
(synthesis 101 s, floorplan 96 s, power grid 22 s, placement 414 s, tree
159 s, global route 301 s, detailed route 3,439 s, ECO 1,179 s, finishing
196 s, each view about 40 s). Its ECO read setup +40.9 ps and hold +1.7 ps
on its extraction, made 5 slew buffers and routed 10 nets again (142
violations after round 0, none after round 1), as S13 and S14 did.

``signoff run signoff/zrop_slice.toml -j 6 --record``: **SIGNOFF PASS**, 28
checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), setup +42.8 ps at SS, hold +13.0 ps at SS and +1.4 ps at FF,
28,520 cells at synthesis, 4,407.4 um2 of cells: S14's figures, so
``runs/signoff.csv`` is unchanged.

T27
---

T27 repeats T24 up to its global route, exactly: 179 buffers in 96 nets in
the placement's repair, the H-tree with 1,330 sinks on the center branch,
the clock balance at a target of 560.4 ps (958 nets padded with 2,140
cells, then 1 net with 2), setup repaired from -136.7 ps (885 endpoints) to
+0.07 ps after the tree, and a global route without overflow of 1,540,945
um at setup -37.54 ps and hold +3.75 ps before any repair. Stage times on 8
threads: synthesis 179 s, floorplan 162 s, power grid 34 s, placement
1,418 s, tree 995 s, global route 4,233 s (T24: about 40 minutes; this one
ran beside T28's and T29's stages and the slice's route and ECO).

Its detailed route ran in a worktree at b8e9b0a, on a copy of the build
folder, to which the project's build folder now points. It repeated T24's
route round for round (42,542, 6,265, 3,969, 499, 95, 20, 13, 13, then 0
after round 8) and ended without a violation in 3 h 23 min on 8 threads
(1,018,389 vias), beside the slice's sign-off, a slice ECO trial and CI.
The ECO stage of commit 5bba8cf, with the clock step, then started on it in
the build folder at 05:09; it had not finished when this record was
written.

The flush hop into slice 0
--------------------------

Flat timing of T24 failed the hop from the top's ``u_md_cache.flush_request``
into slice 0's flush register by 52.9 ps at SS. On T27's placement (ideal
clocks, placement parasitics, SS, the placed slice's views) that register
stands at x = 370 um, by the cache's flush logic, and slice 0's
``flush_in`` pin at x = 5 um, the slice's west edge, since the flush chain
runs west to east from slice to slice. The last buffer drives 240 um of
wire alone::

    u_md_cache.flush_request$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   122.1   fanout 2, 15.0 fF
    place26783/Y (BUFx2_ASAP7_75t_L)                               351.5   46.4 fF
    u_slice0/flush_in (zrop_slice)                                 524.2   slew 578.2

The top's side thus takes 524.2 ps from its clock, where the slice's port
budgets leave it 424.5 ps (45% of the period); the register's own input
arrives at 433.7 ps, with 443.3 ps of slack.

T28: a fanout bound at placement and the flush register in slice 0's fence
--------------------------------------------------------------------------

T28 (a worktree of its own) changed two placement inputs:

- ``set_max_fanout 32`` before the placement's repair, against the cause of
  T24's -86.0 ps, a driver in bank 2 that kept 128 loads through placement
  and routing (``t25_top_eco.rst``). T27's placement has 751 signal nets of
  more than 32 loads.
- ``u_md_cache.flush_request`` in slice 0's port fence, and on slice 0's
  clock leaf.

Judged after placement and at the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - T27
     - T28
   * - placement's repair
     - 179 buffers in 96 nets
     - 1,518 buffers in 855 nets (736 fanout misses)
   * - flush register to slice 0's pin (ideal clocks)
     - 524.2 ps, slack +282.2 ps
     - 247.2 ps, slack +559.2 ps
   * - the flush register's own input
     - slack +443.3 ps
     - slack +222.7 ps
   * - setup before the tree's repair
     - -136.7 ps, TNS -53,509 ps, 885 endpoints
     - -291.4 ps, TNS -156,816 ps, 1,747 endpoints
   * - setup repair after the tree
     - +0.07 ps in 4 minutes
     - -37.7 ps after 1,443 iterations and 20 minutes, stopped

The fanout bound costs more at the tree than its repair wins back: the
banks' response registers, the L2 arbiter's write queue and their enables
take one or two more buffer levels, and the repair was stopped while it
still missed by 37.7 ps. The fence does what it was meant to do, halving
the flush register's wire and doubling the hop's slack. It was not carried
on alone, because it changes the floorplan and so every stage of the top:
its gain comes at the cost of a full rebuild (about eight hours to a
routed database), and the ECO stage, which now reads the routed slice's
views, can buffer that wire on the routed database. Neither change is in
the flow.

Clock slew at TT
----------------

T24's sign-off read 67.3 ps of clock slew at TT against 60 ps at
``gen_port[1].u_port/req_tp_addr[13]`` and ``[7]``. On T27's tree (TT,
placement parasitics) they are the worst of the top's 13,374 clock pins at
58.6 ps: the tree builder left them on one net with six of the port's
registers at x = 351 to 355 um, they stand at x = 243 um, and the clock
balance put its chain at the centre of all eight, x = 326 um, so the chain
drove 83 um of wire to them.

T29 split each net's registers in the clock balance into groups within 30
um, each with its own chain (T27's placement, in the build folder). The
balance padded 979 groups with 2,230 cells (T27: 958 nets, 2,140 cells),
and the tree's repair ended as T27's (+0.07 ps). The two registers, whose
own lack was within the balance's 12 ps tolerance, stayed on the tree
builder's buffer at x = 346 um, now 103 um away: 79.6 ps at TT and 81.9 ps
at SS. T29 was stopped in its global route and its change taken out.

The ECO stage now does it on the routed database instead
(``flow/lib/eco_clock.tcl``, ``ECO_CLOCK_SLEW`` in
``flow/zrop_top/eco.mk``): each register or clock gate pin over 60 ps on the
extracted tree, grouped within 30 um, gets a ``BUFx12_ASAP7_75t_L`` halfway
between its net's driver and the group. The ECO times the slow corner
only, and a long clock wire's slew hardly depends on the corner (T29's pins:
81.9 ps at SS, 79.6 ps at TT), so the typical limit is applied at SS. On
T29's tree the step found those two pins only and brought them from 81.9 to
32.1 ps, with 36.8 ps at the new buffer's input and their clock 27.1 ps
later than before, which the ECO's repair then sees. On S15's routed slice,
with the limit lowered to 18 ps to force it, the whole ECO stage ran with
the step (figures below).

The ECO stage with the clock step, on S15's routed slice
--------------------------------------------------------

In a folder of its own, with ``ECO_CLOCK_SLEW='18 30 BUFx12_ASAP7_75t_L'``
(the slice's clock pins all stay under 30 ps, where the step found none),
a placement estimate for new nets and the route held to rounds 0 and 1:
the step put 64 buffers on 60 of the slice's clock nets, the repair then
made the slice's 5 slew buffers and 112 hold buffers for the registers
that those buffers had made later, and 234 nets were routed again (1,065
violations after round 0, 95 after round 1). The stage kept that attempt
and began the next with the 76 nets named in the violations (FLW-0508),
and the run was stopped there: the step runs inside the stage and its
nets are routed like the repair's. The slice's own ECO does not set the
step.

S14 and T25: the ECO's repair on estimated wires, and slow nets split before it
==============================================================================

T25 is T24's routed database (commit 681d56f, record ``t24_top_htree.rst``)
with the ECO stage of commit 53f5038, against the views of S14. S14 is
S12's slice with the ECO stage as it stands since commit 115db1c.

Why T24's ECO missed by 86 ps
-----------------------------

T24's ECO had read setup +0.17 ps on its estimate and -86.0 ps once routed.
Its worst routed path runs from the L2 arbiter into bank 2's
``rsp_data[109]``, and 166 ps of it is the wire behind one buffer
(flow's finishing report on T24's ECO database, SS)::

    u_md_cache.gen_bank[2].u_bank/place19778/Y (BUFx24_ASAP7_75t_SL)   1190.50
    u_md_cache.gen_bank[2].u_bank/wire42573/Y (BUFx24_ASAP7_75t_R)     1239.49   fanout 126, 107.71 fF
    u_md_cache.gen_bank[2].u_bank/_6836_/A2 (OA21x2_ASAP7_75t_SL)      1405.56   slew 499.07
                                                                        -85.95   slack (VIOLATED)

``wire42573`` is one of the ECO's 46 slew buffers. Before the ECO,
``place19778`` drove the 128 loads of ``net19777`` itself, over 178 um of
wire (M2 59.6, M3 86.2, M4 20.6, M5 7.8, M6 3.5 um, read from the routed
database); the ECO put the buffer 7.6 um from the driver, ahead of 126 of them,
and the routed net behind it kept 176 um of wire. Two probes on the routed
databases show why the repair took that for a cure:

- With the SPEF alone, the resizer gives a net that it makes no wire at
  all. On S12's routed slice, ``repair_design`` under a fanout limit of 6
  made nets that read 0 fF of wire; with ``estimate_parasitics -placement``
  run before the SPEF is read, the same nets read 1.1 to 1.6 fF. T24's ECO
  thus judged every new and changed net by its pins alone.
- With the placement estimate, the repair still makes the same buffer: on
  T24's routed database it inserted ``wire42573`` again, ahead of the same
  126 loads, and estimated their net at 27 fF of wire and a slew of 156 to
  163 ps at the far loads, where the routed net read 499 to 510 ps.

The ECO stage now gives a level three settings (``flow/zrop_top/eco.mk``):
a placement estimate for changed nets, a split of the slow nets before the
repair (``flow/lib/eco_split.tcl``), and ``-max_iterations`` for the setup
repair. A net with more than 32 loads whose extracted slew passes
320 ps has its loads sorted along the longer side of its box, cut into
groups of at most 32, and each group driven by a ``BUFx12f_ASAP7_75t_R`` at
its centre. On T24's database that split 13 nets with 44 buffers, and the
slew misses on the estimate fell from 577 pins to 81.

A first ECO with the estimate and a 10 ps setup margin, but without the
split, ran from -85.3 to -30.9 ps in 154 iterations and 45 minutes, and then
stopped with GRT-0703 ("no segment was found in the routing that connects
to the pin position") after six buffer removals. The top now skips buffer
removal (``SKIP_BUFFER_REMOVAL``) and repairs setup to 0 ps with
``-max_iterations 120``, which, as T25 showed, does not bound the count in
the repair's table.

T25: the ECO with estimated nets and split loads
------------------------------------------------

On its own extraction, with S14's views, the repair read setup -85.3 ps
(TNS -6,921 ps), hold -20.0 ps and 577 slew pins. The split took 13 nets of
47 to 149 loads, whose far loads read 321 to 561 ps, into 2 to 5 groups
each (44 buffers); among them ``net19777`` of bank 2 (128 loads, 561 ps),
four of the crossbar's nets and two of the ports'. ``repair_design`` then made
32 buffers in 75 nets and resized 2 cells. The setup repair found 267
endpoints; its table, despite ``-max_iterations 120``, ran to iteration 333
at -23.6 ps (175 resized cells, 11 buffers, 3 pin swaps), and its closing
Vt swaps brought it to +0.39 ps on its estimate (442 resized cells in all,
441 of them Vt swaps). So the setting does not bound the table's count. Hold
repair found 92 endpoints and made 153 buffers, for +2.05 ps. From the
extraction's SPEF to the unrouted database took 5 minutes (the first
attempt's 154 iterations had taken 45), and 460 nets were left to route
again around 83,314 locked cells.

The route, in one session of 2 h 15 min on 8 threads (peak 30.0 GB) and
20 rounds, came close to T24's ECO route and then stalled at one spot:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 16
     - 17
     - 18
     - 19
     - 20
   * - T25's ECO
     - 6,050
     - 598
     - 342
     - 75
     - 30
     - 30
     - 3
     - 8
     - 7
     - 7
     - 1

(Rounds 9 and 12 to 14 wrote no count.)

The last violation is an M6 short between ``bank_rsp_data[78]`` and
``u_xbar/net24439`` at (172.6, 64.5) um. The three that stood from round 6
to 16 were M6 shorts within 2 um of it, each between a bank response data
net or a bank 0 net and a neighbour (round 11's report). The stage then gave way as it was
written to (FLW-0505): the ECO's changes were dropped and ``5_route.odb``
went on unchanged, so T25's repaired and routed database was not kept and
no timing of it was read. The chain was stopped there.

The ECO stage now keeps an attempt's routed database when it leaves
violations (``5_4_eco_left.odb``) and starts the next attempt from it, with
the signal nets named in the violations unrouted, up to three attempts
before it gives way. On S14's routed database in a folder of its own, with
the route held to round 0 (``ECO_ROUTE_ITERATIONS=0``) so that violations
are left, the attempts left 142, 444 and 1,980 violations (the second
routing 42 nets again, the third 150), and the stage then gave way
(FLW-0505) and ended without error. With rounds 0 and 1 the first attempt
was clean (142, then 0), as in S13 and S14. The path has not yet run on the
top.

S14: the slice's ECO stage brought up to date
---------------------------------------------

S12's ECO had run before commit 115db1c, which moved the ECO's detailed
route into a session of its own, so S12's stamp no longer matched the
committed stage. S14 ran the slice's ECO, finishing and view stages again
at commit d44af00 in the build folder, on S12's routed database. The
repair and route are S13's: 5 buffers, 10 nets to route again, 142
violations after round 0 and none after round 1 (22 minutes). The new
views differ from S12's by at most 0.24 ps in any table entry (slow
0.245, typical 0.147, fast 0.094 ps), and the abstract LEF is the same file.

``signoff run signoff/zrop_slice.toml --record`` on S14: **SIGNOFF PASS**,
setup +42.8 ps at SS, hold +1.4 ps at FF, 56.56 mW (``runs/signoff.csv``).

The slice's settings leave the new repair settings unset, so commits
53f5038 and later change nothing in its ECO, but they change the stage's
input files: S14's stamp is that of d44af00, and a fresh build runs the
slice's ECO again.

Sign-off of T24's ECO database, stopped
---------------------------------------

``signoff run signoff/zrop_top.toml -j 6`` on T24's ECO database with S14
(in a worktree at 38574e6 whose build folder held copies of that database,
its GDS written by the flow's ``do-gds``) ran beside T25's ECO route. After
about 24 minutes the kernel's out-of-memory killer ended its main process (13.5 GB)
while the route's session held about 26 GB, so the run has no verdict and
wrote no record. The groups that had finished:

- pass: lock, size, placement, design, structure, crossings (8 of 8, the
  reset and APB handshake entries judged on a layout for the first time),
  coverage, equiv, grid, bench, parasitics, corners, power, macros and
  gatesim (24 of 24)
- open: slack, setup -86.0 ps at SS in ``func`` (120 of 29,245 endpoints,
  5.916 ns in all; the L2 arbiter into bank 2's ``rsp_data[109]``), hold
  -0.9 ps at FF in both modes (3 endpoints; the L2 fill bus into port 1's
  fill data)
- open: electrical, 150 slew pins at SS, 114 at TT and 135 at FF, in both
  modes (worst 0.523 ns at ``u_evict_merge_west/place21830/A``)
- not reached: drc, routing, ir, mutants and the clock and record checks

Sign-off's setup and slew agree with the flow's finishing report on that
database (-86.0 ps, 150 pins); its hold at FF is 1.4 ps better.

Sign-off of T24's ECO database
------------------------------

The same run, started again alone with 8 cores once T25's route had ended
(``signoff run signoff/zrop_top.toml -j 8 --record`` in that worktree),
judged T24's ECO database with S14:

- open: slack, setup -86.0 ps at SS in ``func`` (120 of 29,245 endpoints,
  5.916 ns in all), hold -0.9 ps at FF in both modes (3 endpoints, 1.7 ps
  in all); every other corner and mode meets both
- open: electrical, 150 slew pins at SS, 114 at TT, 135 at FF in both
  modes (87 of the 150 at SS in bank 2; worst 0.523 ns at
  ``u_evict_merge_west/place21830/A``); no capacitance miss
- fail: clocks, clock slew 67.3 ps against 60 ps at TT in both modes, at 2
  of 13,329 clock pins (``gen_port[1].u_port/req_tp_addr[13]`` and one
  more); SS and FF pass. This is new in ``signoff/pending`` and not traced.
- pass (26 groups): lock, design, size, bench, coverage, structure,
  placement, crossings, equiv, grid, parasitics, corners, gatesim (24 of
  24), macros, power (270.7 mW), mutants, lvs, ir, rtl, constrained,
  exceptions, sdc, routing, drc (its deck on 244 of the die's 1,216
  windows), levels and goals

Verdict: **SIGNOFF FAIL** (failed: clocks; open: slack, electrical), in 72
minutes. Its 19 figures are now the top's rows of ``runs/signoff.csv``,
which had held T6's (setup -4.05 ns and hold -385.4 ps as recorded then).

Against T6, the last complete run before it: the shift mode's setup and
recovery misses on ``core_rst_n`` (4.05 ns) are gone, since shift mode
takes both resets as constants; the crossings group, now with the reset
and APB handshake entries, and gatesim, with the tile store assertion
waiting for reset, pass; routing and DRC pass where T6 had 43,441 router
violations and 14 DRC rules over the bank pairs. Clock slew, 687 ps at T6,
is down to two pins over 60 ps at TT.

Flat timing of S14 with T24's ECO database
------------------------------------------

``make flat-timing`` on that run's exports and S14's
(``runs/t24eco_flat_timing.txt``) annotated all 212,006 loaded drivers.
Four of its 124 items fail: the top's own worst paths (setup -86.0 ps at SS
in ``func``, as sign-off; hold -0.4 ps at FF in ``func``, where sign-off
reads -0.9 ps) and the hop from the top into slice 0's flush register,
setup -52.9 ps at SS in ``func`` (counted both as ``top>u_slice0`` and as
its flush item; -52.3 ps before the ECO). T24's ECO ran against the tree's
views of the slice, which ask 22 ps less setup of ``flush_in``. Every other
hop passes.

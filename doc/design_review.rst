Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding was worked through as a concrete case, and only faults that could
be shown with a failing case were kept. The fixes are in the plan and in the
Interface document. Every bench run, flow run and script named below is marked
"not yet run" until it has run, with its result and commit once it has. Bench runs
marked as passing passed in ``signoff run --only bench`` at both levels.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Quad-pairs A, B and C come in consecutive cycles with A and C on one
       row. C reads before A's write lands and only B is in W when C is in T,
       so C compares against a stale row and overwrites A's result.
     - high
     - T matches W and a two-entry history of the rows written in the last
       two cycles, youngest first, and the read enable is dropped for a
       same-row write on the same edge.
     - ``test=forwarding`` at 8 lanes (passes at fd0a567); 4 lanes not run, since the bench
       cannot set ``LANES``
   * - R2
     - A dirty victim V is being compressed when a quad-pair for V misses
       again. Its lookup returns V's old metadata and the arbiter sees no
       pending write, so V is refilled stale and later written back stale.
     - high
     - The slice finishes V's eviction and metadata write before any lookup,
       one slice's requests to a bank stay in order, the arbiter holds a read
       behind a pending write to the same address, and L2 must return written
       data for a later read. The blocking miss (C1) replaced the first fix,
       an eviction register beside the tags.
     - Murphi message model (passes), ``test=remiss`` (passes at fd0a567)
   * - R3
     - Valid and dirty bits kept in the metadata SRAM are unknown after
       power-up and survive a core reset. A random tag can hit, garbage is
       written back, and the kit's model ORs writes, so a clearing write
       cannot remove an X.
     - high
     - Valid and dirty for the 1,024 entries are flops cleared by the core
       reset, and the SRAM wrapper models overwrite a row.
     - four-state reset simulation (passes at both levels at b3b183c, on a
       Yosys netlist of the RTL; it first found slice 2's ``md_rsp_valid``
       unknown after a cold reset, fixed by resetting the crossbar selects in
       6c91578), ``test=core_reset`` (passes at b3b183c)
   * - R4
     - Seven L2 read beats are due when the core reset is asserted. A counter
       cleared by the same reset reads zero afterwards, and the first old beat
       is installed as new metadata.
     - high
     - The due beats are counted by a counter that only the power-on reset
       clears, and they are dropped after the reset.
     - ``test=core_reset`` with fills outstanding (passes at fd0a567)
   * - R5
     - A core reset alone clears the core copies of the L2 bases, software
       does not write them again, and the next eviction writes at base 0.
       Reading the APB registers directly instead lets an APB reset alone
       tear live values.
     - high
     - Core copies are loaded only through the handshake, and an enable bit
       cleared by the core reset holds ``qp_ready`` low and L2 quiet until
       software sets it again (see also S4).
     - ``test=core_reset``, ``test=apb_reset``, ``test=reset_sweep`` (passes at fd0a567)
   * - R6
     - Each slice brings about 670 wires to the center, and the banks block
       M1 to M4. Crossing a bank pair on M6 alone needs 102% to 122% of its
       1,312 tracks.
     - high
     - One fill bus per half and evicts merged per half bring a half to about
       950 data wires, routed on M6 over the banks and the slice row. If the
       route overflows at a bank pair, the pairs move to x = W/4 and 3W/4.
     - first global route of the top and its congestion map (run T6): 74,841
       overflows, all in the band over the two bank pairs (x = 310 to 351
       and 401 to 443 um), none over the center column between them. The
       decision is the planned one, to move the pairs to x = W/4 and 3W/4
       and split the crossbar beside them. Made in run T7 (4bd453c): the
       first global route there has no overflow (18.1% usage, M6 28.6%).
       The crossbar is not yet split: with flat synthesis the placer packs
       the banks' and interfaces' logic into the middle 250 um (T7), which
       fences on a hierarchical netlist are to fix
   * - R7
     - With one feed point per bump, the top grid's drop exceeds a 2% share
       at the expected power density.
     - high
     - The shares are 0.5% in the slice and 2.5% in the top, and the top is
       fed along its M9 straps under each bump's full width.
     - ``signoff`` IR-drop check at both levels: slice 0.234% (S16 to S18);
       top 1.598% on VSS and 1.186% on VDD fed under the bumps, from its
       ``power`` and ``ir`` checks alone on T30's global route with the grid
       of T31 to T33 (the earlier grid read 3.83% fed so); not yet read on
       a routed top with that grid
   * - R8
     - Hits to one bank use both of its ports every cycle, so a miss whose
       victim is in that bank starves or needs a stall in W, and its fill
       backs up the shared L2 response channel.
     - medium
     - Removed by the blocking miss (C1). A raw fill is requested only when
       the slice can write every row in the cycle it arrives.
     - ``test=raw_miss`` (passes at fd0a567)
   * - R9
     - At 6 lanes a quad-pair takes two cycles in a one-row-per-stage
       pipeline, which gives 333 per 1,000 cycles per lane against 475.
     - medium
     - ``LANES`` is 4 or 8.
     - ``test=workload``: 4,000 quad-pairs per 1,000 cycles at 8 lanes, 500
       a lane (passes at fd0a567)
   * - R10
     - The flush hop from slice 1 to slice 2 shares only the root. At the
       595 ps insertion cap it needs 54.5 ps for OCV, 15 ps of tap spread and
       about 6 ps of flat against block hold, while 55 ps was planned.
     - medium
     - ``flush_in`` is padded by 75 ps at SS, sized from the limits. The
       top's pad of its capture of slice 3's ``flush_out`` is not in place:
       its minimum delay named a slice pin, which STA rejects as a start
       point, and it was removed.
     - flat timing script over all slice hops and the top hop at SS and FF:
       on S12 with T20 every slice hop passes in both modes (least: the top
       into slice 0, setup +4.9 ps; slice 3 into the top, hold +10.0 ps at
       FF); on S14 with T24 after its ECO the top into slice 0's flush
       register fails setup by 52.9 ps at SS, from the register's place,
       which the floorplan has since moved (05dc262); not yet run on a
       layout of the repaired RTL
   * - R11
     - Padding the 480 SRAM inputs for their 50 ps hold and the 324 south
       inputs takes 176 to 400 um2, against a cap of about 267 um2 of hold
       buffers in the slice.
     - medium
     - Only ``flush_in`` is padded, the SRAMs are clocked about 40 ps early,
       the write mask is tied high, and the top's interface registers are
       balanced to the slice's clock latency.
     - hold-buffer area script at each level: slice 3.55% routed (run S6),
       with each register file clocked through a buffer of its own 38 to
       51 ps ahead of the registers; joined straight to a tree net (S5) the
       clock pins lost the early clock to the wire, and sign-off found hold
       at -74.7 ps on their inputs; the top's banks come 19 to 43 ps ahead
       (T6); the top's hold buffers take 5.95% of its cell area routed
       (T20, before the RTL repairs)
   * - R12
     - The first estimate stacked to 143 um of height against 140, and
       702 um of slice row against 700.
     - medium
     - Height and width are derived from the slice outline, channels and
       margins (first 141 x 720 um) and derived again after the first
       synthesis.
     - floorplan target script (passes on the placed slice at fd0a567; the
       top is not yet held to it)
   * - R13
     - With ``scan_en`` held, no shift path through a gated register is
       timed, and a top chain from the center branch to a leaf sits near
       -10 ps of hold at FF.
     - medium
     - Lockup latches wherever a chain changes clock branch and at slice
       outputs, hold repair with ``scan_en`` and ``test_mode`` free and the
       scan ports in a second SDC, and a slice Liberty written the same way.
     - ``signoff`` timing in ``shift`` at both levels (the slice passes, S10
       to S18; the top's hold missed by 0.9 ps at FF in both modes on T24
       after its ECO) and flat shift timing (S12 with T20: the hops between
       slices pass, the top's own worst hold path misses by 8.2 ps at FF),
       scan shift simulation (passes on the final netlists of S17 and S18 and on T31's
       routed top netlist; earlier, on the slice after its
       tree and on the placed top at 6c91578; it first showed that the
       synthesized clock gates held their test enable low, fixed there)
   * - R14
     - 40% of 943.3 ps is 377.32 ps, so a north budget written as 377 ps is
       below 40%.
     - medium
     - North and APB budgets are locked as percentages of the period (40% and
       45%), and L2 keeps 472 ps, which is above 50%.
     - ``signoff`` SDC check (early runs pass at both levels at fd0a567)

Blocking miss and later findings
--------------------------------

The miss was changed to a blocking miss after the first review, and the changed
design was reviewed again. The change is listed as C1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A slice now stops taking quad-pairs on a miss until the tile pair is in
       place. This removes the starvation case of R8 and the eviction-register
       hold of R2, and costs throughput during misses, which no target
       measures.
     - change
     - Throughput is judged on the hit-only steady window, and forward
       progress under misses is tested.
     - ``test=workload``, ``test=raw_miss`` (passes at fd0a567)
   * - S1
     - L2 holds write-ready low during a raw eviction. The slice's metadata
       write and the next lookup go ahead, and the refill reads L2 before the
       eviction's words have been taken, so it overtakes its own eviction.
     - high
     - The top pulses ``evict_done`` once L2 has taken the last word of an
       eviction, and the slice waits for it before it writes the metadata or
       looks anything up.
     - ``test=backpressure``, ``test=remiss``, Murphi message model (passes at fd0a567)
   * - S2
     - Both resets are asserted in mid-traffic. The cold reset clears the
       count of due beats, so beats that L2 still owes look like answers to
       new requests.
     - high
     - A power-on reset input (``por_n``), which the chip asserts only while
       L2's read channel is reset too, alone clears the count. The core and
       APB resets, alone or together, leave it counting.
     - as P6
   * - S3
     - Flush and frame clear are undefined for the metadata cache, so dirty
       entries can stay in the top after a flush and a clear in L2 is then
       overwritten.
     - medium
     - A flush writes back the slices and then the metadata, and ends when
       L2 has taken the last write. A frame clear is software writing clear
       form after a flush.
     - ``test=frame`` (passes at fd0a567)
   * - S4
     - After a core reset alone the core's bases could differ from what an
       APB read returns, so software cannot see what the core uses.
     - medium
     - The core reset clears only ``ENABLE`` of the configuration, and APB
       reads return the core copies through the handshake.
     - ``test=core_reset`` (passes at fd0a567)

Review of the tree budget and the unit fences
---------------------------------------------

The plan's sections on clocking, the flush hop's hold, the unit fences, the
crossbar hop and the layers were reviewed once more after run T7, against
the requirements and the plan alone. Each finding below names the run or
check that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - C1
     - The flush hop's 75 ps pad is below its own terms at SS (54.5 + 15 + 6
       = 75.5, plus the 8 ps hold uncertainty), and the OCV term scales with
       the corner while the fixed terms do not, so the pad can fall short at
       FF.
     - high
     - none yet
     - flat timing, hold at SS and FF on the three flush hops and the top's
       capture of slice 3's ``flush_out``
   * - C2
     - The L2 arbiter's fence covered the clock port and the root buffer,
       which as a non-member could not stand there.
     - high
     - the fence is two boxes either side of a 12 um column at the center
     - the tree script's buffer positions in run T8
   * - C3
     - The port fences hold about 1,400 registers each, and their gated-tree,
       hold and repair buffers join no group, so they go to the strip under
       the slice or to the lane, away from their loads.
     - high
     - none yet
     - the cells in the lane after the tree and repair, and the wire from the
       port registers to their clock buffers, in run T8
   * - C4
     - Other short paths than the flush bit share only the root, trunk and
       row: the port registers into the evict merges, the fill buses from the
       arbiter to the ports, and the near crossbar hops. Their hold margin and
       the hold-buffer area against the caps are not given.
     - high
     - none yet
     - flat timing by branch pair at SS and FF, and the hold-buffer area
       script at each level
   * - C5
     - Run T7's branch spreads (slices at least 73 ps, banks 82 ps, center
       103 ps) exceed the 60 ps window, and a delay chain shifts a branch but
       does not narrow it.
     - high
     - the fences shorten the bank and port trees; the spreads are measured
       per branch; since run T13 every leaf net is padded to the slices'
       registers after the tree (``flow/lib/clock_balance.tcl``)
     - the clock script's report by branch after the tree, run T8; the
       padding pass's log and the registers' arrivals by unit on the global
       route, run T13
   * - C6
     - A 188 um row wire on M6 (RC about 74 ps) cannot alone give T7's 762 ps
       slew at the west buffer, so the driver, the load or a detour is the
       likelier cause.
     - medium
     - a repeater halfway on each row side, and the H-tree held to M6 and M7;
       the router's clock layer range did not hold it there (runs T11 and
       T13: the west branch on M4 and M5 and over the slices, 371 ps of
       slew at the west leaf), and the global route now assigns layers by
       resistance, which kept every H-tree net on M6 and M7 in a probe of
       run T13
     - the slew at each H-tree stage after global route, run T8; the H-tree
       nets' guides by layer, run T13; the routed clock nets, run T14
   * - C7
     - The delay chains' lengths must be reproducible from the checkout, and
       a balance made at SS drifts at FF, because the slice path holds wire
       and the chain only cells.
     - medium
     - the lengths are flow settings; the balance is judged at every corner
     - the clock script at SS, TT and FF on the routed top
   * - C8
     - The SRAM clocks' 40 ps lead is less than the SRAM input hold of 50 ps
       plus the 8 ps uncertainty, so hold buffers may still be needed, and
       whether macro clock pins count as skew sinks is not stated.
     - medium
     - none yet
     - hold at FF on the macro inputs in sign-off at both levels; the clock
       script counts registers only
   * - C9
     - The plan does not define how insertion, skew and tap spread are
       measured (derates, sinks, latest or mean arrival).
     - medium
     - the clock script's definitions (nominal delays, registers and latches
       as sinks, latest arrival for insertion)
     - the clock script's own header and the README's clock figures
   * - C10
     - The slice's tree cannot route on M5 alone (M5 is vertical), and no
       layer range or rule is given for the slice tree or the top's gated
       trees.
     - medium
     - M5 is the estimate's layer only; the routed layers are reported
     - the routed clock nets by layer at each level
   * - C11
     - The table of cuts under "Routing to the center" still describes the
       banks at the center; with the pairs at W/4 and 3W/4 the center cut
       and the pairs carry other buses, and the track count over the slice
       row and band is 2,387.
     - medium
     - none yet
     - global route of the fenced top, run T8
   * - C12
     - The crossbar hop's table leaves out the clock OCV on paths that share
       only the root, the arrival window and the select fan-out; about 345 ps
       remain for them.
     - low
     - none
     - setup at SS on the slice 3 to bank 0 path, run T8
   * - C13
     - The crossbar has no fence, so the placer can pull each bank's share
       of it away from the bank.
     - medium
     - none yet; on run T13's placement the crossbar's 68 registers stand at
       x = 378 to 397 um (p10 to p90), at the middle of the band, 190 um from
       either bank pair (``make unit-positions``)
     - the unit position check's crossbar row, runs T8 and T13
   * - C14
     - The flush hop's OCV term named the derates the wrong way round for
       hold.
     - low
     - corrected in the plan
     - the plan, "Flush-chain hold"
   * - C15
     - The fences' fill ranges from 21% to 45%, and the stated reason does
       not fix 40%.
     - low
     - none
     - the fence table's figures
   * - C16
     - The SRAM timing figures come from typical-only views and are
       estimates.
     - low
     - none
     - the SDC derates the SRAM instances by 10%

Repairs after the first layouts
-------------------------------

These faults were found in the RTL after both levels had been laid out, by
working cases through the specification. Each was mended at its cause, and
each has a bench check that fails on the RTL before the mend and passes after
it. The port ``por_n`` (P6) changed the architecture and was reviewed as such.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A quad-pair is taken in the cycle after a slice's ``flush_in`` rises,
       while the registered ``qp_ready`` is still high. The write-back starts
       on the same edge, so the quad-pair's depth goes into a slot that the
       flush has already dropped, and a miss taken there is served after the
       flush.
     - high
     - the write-back waits for no quad-pair to be taken on its start edge
     - ``test=frame``, a quad-pair (hit, then miss) taken in each of the last three cycles before north0 stops for a flush (fails at 4eab1d1 at four and eight lanes, passes at 1df7659)
   * - P2
     - ``CLEAR_DEPTH`` is written while a tile pair in clear form is being
       installed. Its rows get the old or the new depth by row, and the next
       flush writes it back raw.
     - medium
     - the decompressor takes the clear depth once when the install starts
     - ``test=apb_reset``, ``CLEAR_DEPTH`` written 0 to 30 cycles after a clear tile pair is taken (fails at 4eab1d1, passes at 1df7659)
   * - P3
     - L2 holds ``l2_wr_ready`` low with word 11 of a raw eviction queued
       behind word 10. The packer pulses ``evict_done`` when word 10 leaves,
       and the slice's miss goes on before L2 has the whole record.
     - medium
     - each packer counts its words in the write queue and pulses
       ``evict_done`` when the last one leaves
     - ``test=backpressure``, word 11 of a raw eviction held 300 cycles in each packer half (fails at 4eab1d1, passes at 1df7659)
   * - P4
     - A core reset at eight lanes loads the depth test's result registers
       from the T stage on its first edge, so ``res_data`` changes without
       ``res_valid``.
     - low
     - the result registers do not load while the slice's reset is low
     - ``test=core_reset``, a core reset during steady hits (fails at 4eab1d1 at eight lanes, passes at 1df7659)
   * - P5
     - ``core_rst_n`` falls near an ``apb_pclk`` edge. The APB side's flops
       read the asynchronously cleared output of its reset synchronizer
       directly, so the request flop can stay high while the state ends the
       access with an error. The core then takes the stale write after its
       reset and the next write completes without being taken.
     - high
     - the APB side reads the core's reset state through a two-flop
       synchronizer, and the reset crossing is narrowed to the reset
       synchronizers
     - ``make apb-crossing``, the register crossing bench with the request flop missing the first edge, 396 reset points (fails at 4eab1d1, passes at 1df7659); sign-off's ``crossings`` with the reset entry narrowed to the reset synchronizers passes on T30's globally routed netlist (8 of 8 items) and on T33's final netlist (8 of 8)
   * - P6
     - Both resets are asserted while L2 owes read beats (S2). The count of
       due beats is cleared, and the first owed beat answers a new request.
     - high
     - a power-on reset input ``por_n`` alone clears the count
     - ``test=reset_sweep``, both resets with L2 reads owed (fails at 4eab1d1, passes at 1df7659)
   * - P7
     - An APB reset alone clears the APB side's synchronizers of the status
       bits and of the core's acknowledge. ``STATUS`` reads 0 in the first
       two accesses after the reset although L2 still owes read beats or a
       flush still waits.
     - low
     - the APB side's copies of core state take no reset
     - ``test=apb_reset``, ``STATUS`` at the first and second access after an APB reset alone, with 12 L2 reads owed and then with a flush waiting (the bench of 0da52a4 fails on the RTL of 45bfc02 and passes on that of 6b3da0a)

Equivalent mutants
------------------

Sign-off's mutant check runs the bench against single-bit mutants of the RTL.
Five of the mutants it draws can survive the bench, and none of them can be
killed by a test, because no input sequence at the ports tells them from the
design. For the mutant of the power-on reset's synchronizer this holds for
the inputs that the Interface allows. We prove each one equivalent with
SymbiYosys (k-induction, ``smtbmc yices``), run by
``tests/cases/mutant_equiv.sh OUT_DIR``. A proof
needs invariants to be inductive, and each proof states them as assertions of
its own, so they are proved along with it and never assumed. Each proof also
has a self-test: a mutant of the same logic that does change an output, which
bounded model checking from reset must catch.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 14 18

   * - mutant
     - change
     - survivor in
     - proof
     - self-test
   * - ``zrop_intake.sv:195``
     - ``state == S_EXPAND`` stuck at 1 in the load of ``i1_slot``
     - the slice's draw in the runs that c6a2ae6 names; proved by
       sign-off itself in ours (mutant 17)
     - passes in 1 s
     - counterexample at step 26
   * - ``zrop_intake.sv:264``
     - the flush start's condition inverted in the logic of
       ``service_slot`` only
     - the slice's draw (mutant 18 of "all")
     - passes in 12 s
     - counterexample at step 16
   * - ``zrop_tile_comp.sv:245``
     - ``take_diagonal`` inverted in the logic of ``same_gradients`` only
     - the top's draw (mutant 109 of "control", in ``u_slice3``)
     - passes in 8 s
     - counterexample at step 47
   * - ``zrop_depth_test.sv:161``
     - ``p2_valid`` stuck at 1 in the pipeline's load of ``stored_row``
     - the slice's draw (mutant 8 of "all"); proved by sign-off itself
       in some runs
     - passes in 59 s at eight lanes, 91 s at four
     - counterexample at step 9 at eight lanes, 17 at four
   * - ``zrop_reset_sync.sv:12``
     - ``stage1`` never reset in ``u_por_sync``, the synchronizer of ``por_n``
     - the top's draw (mutant 22 of "all")
     - passes in 2 s
     - counterexample at step 5

The survivors are those of ``signoff run signoff/zrop_slice.toml --only
lock,design,bench,coverage,mutants -j 2`` and the same for the top, on the
working tree of 4aacc04 with this bench: the slice caught 29 of 30 and 20 of
20 (three and two others proved equivalent by sign-off), the top 30 of 30 and
19 of 20. The proofs and self-tests are from one run of the script, which
took 11 minutes, most of it in the self-tests.

The last two survive ``signoff run signoff/zrop_slice.toml --only mutants``
and the same for the top, on the RTL and bench of the six repairs above, which
added the power-on reset input. There the slice caught 28 of 30 (the other
survivor is 195) and 20 of 20 (two others proved equivalent by sign-off), and
the top 29 of 30 (one other proved equivalent by sign-off) and 20 of 20. A
second run of the slice's check, with ``-j 4`` and nothing beside it, caught
29 of 30 because sign-off's own proof decided 161, whose time limit it had
missed in the first. The proofs and self-tests of these two come from a later
run of the script with all five, which took 27 minutes beside those checks,
most of it in the self-tests of 264 and 245.

The proofs of 264, 245 and 161 set the design against the mutant from a start
of zeros, as sign-off's own proofs do. The proof of 195 checks a property of
the design alone, from a start of zeros with the reset asserted in the first cycle.
The proof of ``zrop_reset_sync.sv:12`` checks a property of the top with the
mutant's synchronizer beside it, from any start state.

``zrop_intake.sv:195``
~~~~~~~~~~~~~~~~~~~~~~

The line is the second load of the I1 slot register::

    end else if ((state == S_EXPAND) && expand_done) begin
      i1_slot <= service_slot;

The mutant loads ``i1_slot`` on every ``expand_done`` that meets no pop, so it
can differ from the design only in a cycle with ``expand_done`` high outside
``S_EXPAND``. There is no such cycle. The decompressor is started only by
``expand_start``, which the intake raises in ``S_LOOKUP`` with the answer,
and the intake then stays in ``S_FILL`` or ``S_EXPAND`` until
``expand_done`` (``zrop_intake.sv``, ``S_LOOKUP`` to ``S_EXPAND``). The
decompressor raises ``done`` once per start, on the edge that ends its
sixteenth row, and returns to idle on that same edge (``zrop_tile_decomp.sv`` line 56
and its state machine). Both share the slice's reset.

The proof wires the intake and the decompressor as in the slice, with every
other input free, and asserts that ``expand_done`` implies ``S_EXPAND``. The
decompressor's clock gate and its ``fill_mode`` register are cut, so the proof
holds however long the fill rows take. Its invariants are that the
decompressor is busy exactly while the intake is in ``S_FILL`` or
``S_EXPAND`` and ``done`` has not come, and that ``done`` finds the
decompressor idle. The self-test lets the intake leave ``S_EXPAND`` without
waiting for ``expand_done``.

``zrop_intake.sv:264``
~~~~~~~~~~~~~~~~~~~~~~

The line starts a flush from ``S_RUN``::

    end else if (flush_request && !i1_valid && (skid_count == 2'd0) && !pipe_busy) begin
      state        <= S_VICTIM;
      sweeping     <= 1'b1;
      service_slot <= 4'd0;

The mutant inverts the condition for ``service_slot`` alone. In ``S_RUN``
without a miss it clears ``service_slot`` whenever no flush starts, and keeps
it when one does. Two facts hide the change.

First, the mutant's ``service_slot`` is already 0 when a flush starts. A flush
needs I1 to be empty. ``S_RUN`` is entered from the reset, with the slot at 0,
from ``S_FLUSHED``, where the slot is 0 because the sweep leaves it by
incrementing 15 (lines 288 to 290 and 308 to 309), or from ``S_EXPAND``, with
the missed quad-pair still in I1, because only an issue clears ``i1_valid``
and an issue needs ``S_RUN`` (lines 125 and 163 to 167). In that last case
the flush cannot start in the first cycle, and every cycle in ``S_RUN`` with
neither a miss nor a flush start clears the mutant's slot.

Second, the two slots differ only in ``S_RUN`` and ``S_DRAIN``, where nothing
reads them but the ``victim_address`` register (line 215), and ``S_DRAIN``
loads the victim into both (line 274). ``victim_address`` then differs until
the cycle after ``S_DRAIN``, but it is read only while the intake waits in
``S_COMPRESS``: in ``request_word`` with ``OP_WRITE`` (line 228), which
``zrop_slice_if.sv`` registers only with ``request_send`` (lines 85 and 86),
and by the compressor for its entry and header beat, between
``compress_start`` and ``compress_done``. The compressor and the
decompressor take ``service_slot`` only on their start
(``zrop_tile_comp.sv`` line 137, ``zrop_tile_decomp.sv`` lines 119 and 120,
whose clock runs in idle only on the start edge).

The proof compares every output of the intake in every cycle, except these
three, which it compares when the slice reads them: ``request_word`` with
``request_send``, ``victim_address`` while ``request_word`` carries
``OP_WRITE``, and ``service_slot`` with ``compress_start`` or
``expand_start``. That the slice reads them only then is the RTL structure
quoted above, not part of the proof. The invariants are that every other
register is equal in both, that the mutant's slot is 0 in ``S_RUN`` with I1
empty and both are 0 in ``S_FLUSHED``, that the slots are equal outside
``S_RUN`` and ``S_DRAIN``, that I1 is full while a miss is served and that
``sweeping`` is set only in a flush. The self-test drops the clear from the
flush start, so that a sweep can start at the slot of the last miss.

``zrop_tile_comp.sv:245``
~~~~~~~~~~~~~~~~~~~~~~~~~

The line loads three registers of the compressor's datapath at
``take_diagonal``::

    if (take_diagonal) begin
      offset         <= base_difference[13:0];
      offset_fits    <= fits(base_difference, 14);
      same_gradients <= (gx[1] == gx[0]) && (gy[1] == gy[0]);

The mutant loads ``same_gradients`` on every edge of the datapath clock
except the ``take_diagonal`` one. The register is read only by
``use_offset`` (line 253), which only feeds ``entry_next``, and that is
registered only at ``decide`` (lines 280 and 281). The gradients change only at
``take_candidates``, in step 2 of the analysis. The design takes the compare
at step 3 and the mutant again from step 4 on, both from the same gradients,
and ``decide`` comes at step 22. The datapath clock runs through the analysis,
because its gate is enabled by ``busy`` (line 165), and a new analysis always
starts at step 0 (line 100), also after a reset in mid-analysis.

The proof compares every output of the compressor in every cycle. The clock
gate is simulated with its latch, so the proof runs with ``multiclock on``.
The invariants are that every other register is equal in both, that
``take_candidates``, ``take_diagonal`` and ``decide`` come exactly at steps
2, 3 and 22 of the analysis and the step never passes 22, and that
``same_gradients`` equals the compare of the current gradients from step 4
in the design and from step 5 in the mutant. The self-test never loads
``same_gradients``, so an offset-form entry comes out as two planes.

``zrop_depth_test.sv:161``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The line is the pipeline's load of the stored row, behind the compressor's
capture::

    if (capture) begin
      stored_row <= read_data;
    end else if (advance && p2_valid) begin
      stored_row <= forward_row;

The mutant also loads the row on every advance with P2 empty, which at eight
lanes is every cycle without a capture. No output can see that row. The
depth lanes read the stored row only through ``write_data`` and ``w_pass``,
which load only while T is valid, and through ``forward_row``. T is valid
only after an advance with P2 valid, and that advance loads the same row into
both, or the capture loads ``read_data`` into both. At four lanes ``advance``
is the phase, and no advance falls between T's two cycles. ``forward_row``
takes the stored row only with ``match_leaving``, and a valid P2 had a valid
P1 at the advance before, which loaded ``match_leaving`` together with T's
valid bit. So a row that the mutant loads from an empty P2 is replaced before
a T stage or another load can use it.

The compressor reads the stored row only in its analysis, at step 2 for the
candidates and at steps 5 to 20 for the row checks. The slice drives the
capture from the compressor's ``busy`` (``zrop_slice.sv`` line 296), so from
the first edge of an analysis on both registers take ``read_data``. Only the
start edge, while ``busy`` is still low, lets the mutant load a pipeline row,
and steps 0 and 1 overwrite it. While ``evict_ready`` holds a write-back,
the compressor stays busy and sends ``read_data`` itself, not the stored row.

The proof sets a depth test and a compressor of the design against those of
the mutant, each compressor reading its own stored row and driving its own
capture, as in the slice. The valid bits of P1, P2 and T and the pipeline
step are made from a free issue as ``zrop_slice.sv`` makes them, and every
other input is free. It compares every output of both depth tests and both
compressors in every cycle, at eight lanes and at four. The clock gate is
simulated with its latch, so the proof runs with ``multiclock on``. The
invariants are that every other register is equal in both, that the stored
rows are equal while T is valid and while the compressor is busy after step 0
of an analysis, that a valid P2 with ``match_leaving`` set has T valid, and
the compressor's step invariants of the proof of 245. The self-test puts the
pipeline's load ahead of the capture, so at eight lanes the capture never
takes ``read_data``.

``zrop_reset_sync.sv:12``
~~~~~~~~~~~~~~~~~~~~~~~~~

The line is the synchronizer's asynchronous clear::

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;

In ``u_por_sync``, the instance that synchronizes ``por_n``, the mutant leaves
``stage1`` out of the clear, so ``stage1`` reads 1 from the first edge of
``core_clk`` on. The synchronizer's output then rises one edge after
``por_n`` does instead of two, and ``power_on_reset`` falls one cycle before
the design's. It rises with the design's, since ``stage2`` is still cleared.
``power_on_reset`` only clears the L2 arbiter's count of due read beats
(``due`` in ``zrop_l2_arb.sv``), so the mutant can differ only if, in that
one cycle, the count is not 0 or a read request or beat is taken.

Neither can happen with the inputs the Interface allows. The chip asserts
``por_n`` only at power-on, with ``core_rst_n`` and ``apb_presetn`` low for
the whole time (section "Clocks and resets"), and ``test_mode`` is 0 in
functional use (section "Scan and test"). The core reset goes through a
synchronizer of the same length and then the distribution flop
``center_rst_n``, so the arbiter leaves reset no earlier than the design's
``power_on_reset`` falls. In the cycle in question ``l2_rd_req_valid`` and
``l2_rd_rsp_ready`` are still low from the reset, and the count was cleared
on the edge before, in both.

The proof runs on the top with the mutant's synchronizer and a copy of the
``power_on_reset`` flop beside it. The slices, the metadata cache, the
crossbar, the APB registers, the fill engine, the evict packers and the clock
gates are cut, so their outputs are free, and the top's lookup latency check
is left out. It starts from any state, the same in both synchronizers and both
``power_on_reset`` flops. It assumes the Interface's rules as SVA assumptions:
``por_n`` low in the first cycle and high for good once it rises,
``core_rst_n`` and ``apb_presetn`` low whenever ``por_n`` is, and
``test_mode`` and ``scan_en`` at 0. It asserts that while the two
``power_on_reset`` flops differ, the count is 0 and no read request or beat
is taken. The invariants are that each stage of the core reset's synchronizer
is set only if the same stage of the power-on reset's is, that
``center_rst_n`` is set only with the second stage of the power-on
synchronizer, that ``power_on_reset`` is set while that stage is clear, that
the mutant's stages are set wherever the design's are, and that the mutant's
``power_on_reset`` is set only with the design's. The self-test never sets
``stage1``, so the power-on reset never ends and holds the count at 0 while
the arbiter takes reads.

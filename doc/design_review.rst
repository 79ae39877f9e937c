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
     - The due beats are counted by a counter that only a cold reset clears,
       and they are dropped after the reset.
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
     - ``signoff`` IR-drop check at both levels (not yet run)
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
     - flat timing script over all slice hops and the top hop at SS and FF
       (not yet run)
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
       (T6); the top's figure waits for its routed database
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
     - ``signoff`` timing in ``shift`` at both levels and flat shift timing
       (not yet run), scan shift simulation (passes on the slice after its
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
     - Open. The Integration notes require that L2's read channel owes
       nothing at a cold reset. A proper fix needs a power-on reset that also
       resets L2's read channel, which is a new port.
     - none while open; ``test=reset_sweep`` applies a cold reset only with
       nothing owed (passes at fd0a567)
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

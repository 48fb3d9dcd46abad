Katoomba-WRE design review
==========================

The plan of Katoomba-WRE was reviewed against the specification by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Rows R1 to R16 are the faults found in that review. Rows C1 to C6 were found by a second reading
of the fixed plan. Row A1 is a later change of the architecture, which gets the same review. Every fix is now part of the Katoomba-WRE design specification or the Katoomba-WRE interface.

Severity is blocking (the design cannot meet the specification), serious (a target or a function fails in a case
that operation will reach) or minor (a hazard that a rule or the layout contains). The last column says whether the
covering test or run is in the repository yet.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - A fetch took a lane slot. Every tile fetches at least once, so its 512 gates of the 4,096-gate set took at
       least 129 cycles, and 136 with 64 input vectors, against 128.
     - blocking
     - A word's one fetch rides in bits 24:16 of slots 0 to 2, so every word issues four EVALs.
     - test=workload, ``level_set_cycles`` = 128 at four lanes with fetches in flight
     - passes on the RTL (runs, R3)
   * - R2
     - Words were packed by ``LANES``. At two lanes a bank held 512 instructions, and a tile's share of the
       4,096-gate set with its fetch and END words did not fit.
     - serious
     - Every word holds four instructions at any ``LANES``, handed out over ceil(4 / ``LANES``) cycles.
     - test=fill, a program that fills a bank at the chosen ``LANES``
     - passes on the RTL (runs, R3)
   * - R3
     - The tile's root gate was closed during reset and while the pipeline drained. The tile's synchronous resets
       never acted (``res_we`` and ``err`` unknown after reset), results in R, E and W were lost at END, and a
       barrier waiting for them never opened.
     - blocking
     - The gate opens on ``clk_en`` or the tile's reset. ``clk_en`` stays high until evaluation ends, and the job
       ends only after every write has retired.
     - four-state reset simulation, with no control output unknown; test=random, with END and a barrier right after
       a tile's last word
     - passes on the RTL and, for reset, on the final netlists of both levels (runs, R10)
   * - R4
     - The address order {bank, word, half} made a readback beat four reads of one bank, a quarter of the stream
       rate, and differed from a load beat.
     - serious
     - The order is {tile, word, home bank, half}. A load beat and a readback beat are one word of a tile's four home
       banks.
     - test=workload, readback at one beat a cycle, with the load and readback orders compared
     - passes on the RTL (runs, R3)
   * - R5
     - A single level-start bit could not tell levels apart on a tile with an empty level. A tile then fetched another
       tile's result one level early and read a stale vector.
     - serious
     - Every tile program has one level-start word for each level (all NOP where the tile has no gate), the release
       is global, and ``ERR_LEVELS`` is set when tiles reach END at different level counts.
     - test=random, with empty levels on some tiles; test=errors, with unequal level counts
     - passes on the RTL (runs, R3)
   * - R6
     - A reset of one domain during a crossing handshake started a job the host never asked for, or hung a toggle
       handshake. AHB answered OKAY to core writes during a core reset, also with ``rst_n`` alone in the ``hclk``
       cycles before the core's reset state reached ``hclk``, and ``ahb_hreadyout`` would have been low during
       ``hresetn``.
     - serious
     - Each reset is synchronized into the other domain and clears both halves of every handshake. ``rst_n`` also
       reaches ``hclk`` through two flip-flops of its own, so core writes get ERROR from the third or fourth ``hclk``
       edge after ``rst_n`` falls, while ``CORE_RESET`` reads 1, and while a request is pending; the core enters
       reset only after the last write accepted after the fall has ended. Every core write gets OKAY and is done, or
       ERROR and changes nothing. While ``rst_n`` is low, a core reset once set holds, so two overlapping resets act
       as one and ``CORE_RESET`` reads 1 through both. ``ahb_hreadyout`` is high in reset.
     - test=reset_cross, each reset alone and both together at the minimum length, in every cycle of a crossing,
       from a random start state; test=reset_core, also with START and the other core writes swept around a fall of
       ``rst_n`` alone; test=reset_ahb; test=reset_overlap, the two resets overlapping in every order, with
       ``rst_n`` falling 0 to 10 ``clk`` periods before ``hresetn`` rises; the metastability run, in which every
       flip-flop that takes a reset's fall as data takes the value from before or after it at random, around core
       writes (test=reset_meta), in the overlapping resets and in the reset runs, with the trace of each reset into
       each clock domain
     - passes on the RTL (runs, R3, R46, R49, R50 and R53)
   * - R7
     - After a core reset in mid-burst, the load unit took a data beat as a header and never found the framing
       again. A cut waveform packet had no end.
     - serious
     - ``ld_last`` marks a packet's last beat, and after a reset the load unit drops beats through the next
       ``ld_last``. The interface states what the host sees of a cut waveform packet.
     - test=reset_core, a reset in mid-burst on each stream followed by a clean packet
     - passes on the RTL (runs, R3)
   * - R8
     - The top's clock gates had no test enable, so about 1,500 gated flip-flops shifted only when their functional
       enables happened to be on.
     - serious
     - Every clock gate at both levels takes ``scan_en`` on its test enable.
     - chain flush on the final netlists; test=shift; netlist check of every clock gate's test pin
     - passes: chain flush of all 36 chains and clock-gate check on the final netlists (runs, R10)
   * - R9
     - A stream port accepted a beat on the first edge of a reset, because its ready came from a register with a
       synchronous reset. A load beat taken at the edge before the load logic's reset acted was cleared from the port
       register before its write, although the controller saw it taken.
     - serious
     - Reset assertion is synchronized, and ``ld_ready`` is low at the edge at which the core enters reset, one edge
       before the load logic's reset acts, so every beat taken before that edge is written (see C3). With the two
       resets overlapping it stays low until one cycle after the later leave edge.
     - test=reset_core, a reset asserted with a beat valid on each stream, and no beat taken; test=reset_core and
       test=reset_ahb, a load beat handshaken at the last edge before the core enters reset, for each reset and with
       the core clock gate closed; test=reset_overlap, a NULL and a packet waiting through two overlapping resets,
       and the packet written
     - passes on the RTL (runs, R3, R46, R49 and R53)
   * - R10
     - The band stack was 383 um tall against about 80,300 um2 of content, which gave 55% utilization instead of 60%.
     - serious
     - The tile rows are as tall as the tile, with no separate pin band, so the stack is 363 um. The outline is
       derived from the content and set at RTL freeze.
     - utilization script on the placed top
     - run: the routed top is at 59.5% against 60%, with the outline sized from the measured content (runs, R13g)
   * - R11
     - With the SRAM clocks balanced to their drivers, each of the 6,736 SRAM inputs needed one or two hold buffers
       at FF (50 ps hold against about 40 ps of clock-to-output), 9% to 17% of the top's cell area against 7%.
     - serious
     - Planned: the SRAM clock pins hang on the register tree about 30 ps early. Hung on the nearest trunk buffer
       after the tree, they spread the top's registers from 137 to 957 ps (runs, R8), so they stay on the tree as
       sinks of their own, balanced with the registers.
     - hold-buffer area of the routed top (runs, R8); flat timing of the hierarchy
     - run: hold buffers 6.55% of the top's cell area, with delay cells for hold (runs, R13c and R13g); a 25 ps lead of
       the write clocks built by the tree builder cost more than it saved (R13d); SRAM clocks 4.5 ps from the
       registers' mean in flat timing at SS (R16). With the root gate (row A1) hold buffers rose to 8.35% (R19b);
       with a buffer ahead of each tile's clock pin, the routing stage's clock estimate scaled to extraction and hold
       repair without padding, they are 1.80%, of which SRAM inputs take 42% (runs, R21)
   * - R12
     - At 4 mW for each SRAM alone, the top's drop came to about 1.8% on the 50 um bump array, over its 1.6% share,
       while the tile's 0.8% was four times a block's usual own drop.
     - serious
     - The split is 0.6% for the tile and 1.8% for the top (2.4% = 3% / 1.25). M8 and M9 straps are sized by an
       early IR run.
     - early IR run on the placed top with bump sources, before the outline is frozen
     - run: 1.50% on the routed top at the sustained workload, fed at the bumps (runs, R9)
   * - R13
     - Sign-off adds the 4 mW of each SRAM to its view's placeholder power (1.345 pJ a clock edge, two clocks on a
       vector bank), which counts about 437 mW of SRAM instead of 160 mW.
     - serious
     - Power and IR runs use run-time copies of the SRAM views without the placeholder power.
     - power run of the top, whose report lists each SRAM at 4 mW
     - run: the top's power run counts 167.1 mW in its macros, 4 mW for each of the 40 SRAMs and each tile's own run (runs, R9)
   * - R14
     - A fetch delayed by bank arbitration could overwrite a window slot that a later word expected to read at its
       old value.
     - minor
     - A slot's old value is read only by words issued before the word that overwrites it, and a tile that loses
       arbitration holds its whole stream.
     - test=random (two seeds), with forced bank conflicts
     - passes on the RTL (runs, R3)
   * - R15
     - A flat 32-to-1 crossbar put about 2,600 wires across the spine's cut, which has about 1,600 usable tracks.
     - minor
     - The crossbar is built as a west and an east half, and only partial results cross the cut.
     - congestion map of the placed top
     - run: the top routes with no router violation (runs, R8)
   * - R16
     - A vector fetched by all eight tiles takes eight cycles of fetches, although one read could be broadcast.
     - minor
     - None. It costs cycles, never a result, and the interface allows but does not require broadcast.
     - none
     -
   * - C1
     - After any reset between packets, the load unit dropped a whole good packet while it looked for the end of a
       packet that had already ended.
     - serious
     - The controller sends one NULL packet after every reset. The drop state ends on its ``ld_last``.
     - test=reset_core
     - passes on the RTL (runs, R3)
   * - C2
     - ``hresetn`` alone left an old job running, while the AHB side believed the core idle.
     - serious
     - ``hresetn``, synchronized into ``clk``, resets every core unit as ``rst_n`` does. Core writes get ERROR until
       that reset ends.
     - test=reset_ahb
     - passes on the RTL (runs, R3)
   * - C3
     - ``ld_ready`` fell asynchronously into a controller that is not being reset.
     - serious
     - Reset assertion is synchronized as well. ``ld_ready`` falls from a register and is low at the edge at which
       the core enters reset and after it, also through two overlapping resets, and ``wf_valid`` is cleared at that
       edge.
     - test=reset_core; test=reset_ahb; test=reset_overlap; the sign-off crossing check; the metastability run
     - passes on the RTL (runs, R3, R46, R49, R50 and R53)
   * - C4
     - Reusing a home-bank vector within a level made the results depend on bank arbitration.
     - serious
     - Program rule: a vector fetched in a level is not written in that level. The reference model rejects programs
       that break it.
     - test=random, with forced bank conflicts
     - passes on the RTL (runs, R3)
   * - C5
     - A level-count mismatch of two or more hung the job without setting the error flag.
     - serious
     - When every tile waits at the barrier with some at END and some at a level start, ``ERR_LEVELS`` is set and
       the job ends after the words in flight drain.
     - test=errors
     - passes on the RTL (runs, R3)
   * - C6
     - With ``LANES`` = 3 the engine ran at the two-lane rate with the area of three lanes.
     - minor
     - ``LANES`` = 3 is not supported, and ``LANES`` is chosen from 4 and 2.
     - the first synthesis record in the runs
     - done: runs, R1
   * - A1
     - With no job the top's core clock tree still drove 44 clock gates, 1,068 ungated flip-flops and the 40 SRAM
       clock pins. Idle standard-cell power came to 27.7% of full load against 15%, 76% of the top's share in that
       tree and 22% in the ungated flip-flops.
     - serious
     - One root clock gate after the core clock mux, enabled from a register on the free clock by the core's reset,
       ``ld_valid``, a synchronized START or BIST_START, one busy term a unit and an 8-cycle hold-off. Only the
       reset and request synchronizers, the status mirror's core half, ``ld_ready`` and the gate's own control stay
       on the free clock. ``ld_ready`` is low while the gate is closed, and a beat waits one cycle for it to open.
     - test=gating (wake on ``ld_valid`` at the gate's last and first closed cycle, exact hold-off, START, BIST,
       readback stalled across the hold-off, status reads and a core reset on a closed gate); test=idle with
       ``ld_ready`` low for the whole window; the idle and full-load power runs
     - done: an independent reading of the RTL, the specification and the tests accepted it with five minor
       findings, below; runs, R19

The independent reading of A1 found the enable complete (readback stalls keep ``job_active`` high, tile clock enables
clear before readback, every handshake tail ends within two edges of the hold-off's nine), no beat lost or taken twice,
no path from a gated register to the gate's enable pin except through the enable register, and the specification,
tests and RTL in agreement on the wake-up latencies. Its findings and their state:

- F1: on a closed gate the core's logic enters reset one edge later than the reset section of the Katoomba-WRE
  interface said. The interface now states the extra edge; no port shows it.
- F2: the top's capture check in the netlist chain simulation counted changed responses overall, so it did not prove
  that registers behind the root gate capture, which they do only when the enable register shifts in a 1. The chain
  simulation now traces in the final netlist which flip-flops are clocked through the root gate and where its enable
  register sits in the chains, shifts a 1 into that register for the capture, and compares each gated flip-flop's
  response with the bit it held before the capture. On each of the top's four chains at least one gated flip-flop must
  change. A netlist whose root gate has its enable tied low fails the check (``make test-netlist-sims``). A second
  capture with a 0 in the enable register, in which no gated flip-flop may change, passed once on the released
  netlists and failed on a netlist with the enable tied high; it is left out of the regular run, whose top chain
  simulation it would take from about 800 to 1,200 s. Netlist simulation of the released layouts (runs, R22):

  .. list-table::
     :header-rows: 1

     * - Chain
       - Flip-flops behind the gate
       - Changed with the enable at 1
       - Changed with the enable at 0 (second capture, run once)
     * - 32
       - 1,845 of 1,849
       - 289 of 1,834 known
       - 0 of 1,845
     * - 33
       - 1,847 of 1,849
       - 299 of 1,806 known
       - 0 of 1,847
     * - 34
       - 1,849 of 1,849
       - 330 of 1,745 known
       - 0 of 1,849
     * - 35
       - 1,531 of 1,847
       - 135 of 1,366 known
       - 0 of 1,531

  Gated flip-flops with an unknown response (11 to 165 a chain after the capture) are left out of the known counts;
  why they are unknown is not yet looked into.
- F3: the root gate's enable comes from a register clocked at the registers' latency while the gate sees the root's
  clock. Its slack is recorded in runs, R19.
- F4: the root gate is an ICGx1 and could repeat the tile's root slew miss of R16. The clock reports of R19 read every
  pin of the gated tree under 60 ps.
- F5: a comment on the wrong line of the gate's RTL, moved.

The review also checked these and found them sound: the field widths of the formats, the 13-bit vector address
against 32 x 128 x 2 vectors, the tile's 501 pins on one 75 um edge, the same-tile result distance of 3 cycles
against the limit of 4, the scan flip-flop shares (a tile pair about 20%, the top about 18%), the port budgets of 45%
and 40%, and the cell counts against the sign-off command's capacity.

Power recovery
--------------

The plan of the first power-recovery attempt (Katoomba-WRE power recovery, changes P1 to P4) had an independent
reading against the specification before its RTL was written, on the same terms as A1: enable timing behind the root
gates, the scan and test enables of the new gates, the idle wake-up and the skew across the hierarchy. Its rows:

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - P-R1
     - P2's BIST gate enabled by ``bist_active`` or the core's reset misses the start: ``bist_start`` is high for one
       cycle while ``bist_active`` is still 0, so BIST never starts and ``ld_ready`` stays low. With a start, the
       cycle after the done strobe is gated too, so ``bist_done`` stays high and the crossing toggles on every
       cycle of the root gate.
     - blocking
     - The enable is ``bist_start``, ``bist_active``, ``bist_done`` or the core's reset. Between runs every BIST
       register then holds its value, since the error inputs are 0 without a check strobe. The tile stages of the BIST
       path stay ungated.
     - locked bench test=bist and test=gating; netlist BIST simulation
     - in the attempt's RTL; the bench passes on it (runs, R29)
   * - P-R2
     - The tile's tree hooks assume one clock gate: the hook before the tree moves the driver of every gate's clock
       beside the gate, which would pull the root gate to a slot, and the hook after it puts a BUFx16f behind every
       gate.
     - serious
     - Only a driver that is not itself a gate is moved, and only the root gate (``TILE_ROOT_GATE``) gets the large
       buffer.
     - the tile's tree log; clock reports of the tile
     - in the attempt's flow (runs, R29)
   * - P-R3
     - A slot gate adds a stage behind the tile's root gate. If the tree grows by the gate's delay, the root gate's
       enable, which comes from a port with +39.6 ps, loses that margin; a slot's 32 flip-flops span all bit slices.
     - serious
     - Every gate of the tile becomes the super-low-threshold ICGx1 after the tree, with 24 ps less enable setup, and
       the tree builder buffers each slot's branch. The root gate's enable slack and the two worst path groups are
       recorded.
     - tile flow report (the root gate's enable, window paths, hold); tile sign-off slack; flat timing
     - measured in the attempt (runs, R29)
   * - P-R4
     - The plan's low estimates add up to 3.70 mW, 90.5% of the figure, and P1's high estimate leaves out the slot
       gates' own nets and the trunk to them, which toggle on every clocked cycle. P2's 0.6 mW counts the BIST path's
       tile stages, which are not in the BIST unit (about 0.35 mW in the unit).
     - serious
     - Measure each attempt at sign-off; commit a reserve only on that measurement.
     - ``scripts/measure_power.py`` on the sustained workload before and after
     - taken: every step of the fourth attempt was measured after routing (runs R33 to R37)
   * - P-R5
     - P4 judged at the tree stage: the routing stage's estimate overstates clock delays by 6 to 8%, and small
       padding cells track the registers' buffers less well between SS and FF (12 to 20 ps on 300 ps of padding),
       against +3.8 ps of hold at FF and 58.7 ps of clock slew.
     - serious
     - Judge P4 after routing, in flat timing at SS and FF, hold first, and resize padding in a hook after the tree
       rather than change the tree's buffer list.
     - flat timing; clock reports; top sign-off hold; hold-buffer report
     - taken as P7 of the fourth attempt: flat hold +6.1 ps at FF, skew 82.5 ps at SS, hold buffers 1.29% (R36)
   * - P-R6
     - P2 does not name its registers: 120 of the 247 BIST registers are tile stages at eight places on the die, which
       one gate cannot serve.
     - minor
     - The gate serves the BIST unit's own registers alone.
     - power breakdown of the attempt
     - in the attempt's RTL (runs, R29)
   * - P-R7
     - A mutant that holds a new enable high changes no output, and the control mutants leave room for two or three
       more survivors at each level.
     - minor
     - The window's next state drops its hold term, which the slot gate now carries, so a slot enable held high
       clears the slot and the bench sees it. The other enables are small local terms. Mutants run at both levels
       with three seeds before release.
     - sign-off mutants at both levels
     - P1 is in no release; on the fourth attempt's RTL the top's mutants pass with release 1.2's four survivors
       (R35), with one seed, not three
   * - P-R8
     - Nothing in the plan shows that each change keeps every register's value at every cycle: the reference model is
       port-level, and equivalence after layout compares the netlist with the new RTL.
     - minor
     - Prove each changed module sequentially equivalent to its release-1.2 RTL, clock gates read as enables.
     - a proof run recorded in the runs
     - closed by ``make prove-release`` (run R45): the scheduler, the crossbar and the load unit alone, and the top with its
       store, BIST unit and stages, SRAM wrappers and isolation cells, are proved equal to release 1.2's RTL in every
       output and every register at every cycle from the reset, each clock gate read as an enable (4 of 4 units,
       257 s). The proof fails on a load unit gate without ``job_start``
   * - P-R9
     - At placement there is no clock tree, so the tree's share of each change does not show there.
     - minor
     - Judge the clock changes after the tree or after routing; placement serves only for the registers' clock pins.
     - power after routing
     - taken: the attempt is judged after routing (runs, R29)
   * - P-R10
     - The design specification and the interface say that the tile has one clock gate ahead of every register.
     - minor
     - Update them with P1, with the capture rule for the slot gates.
     - the documents
     - open until a release takes P1

   * - P-R11
     - In the first build of the fourth attempt (run R34) the tree builder put the core clock mux's first buffer
       58 um from the mux, and the mux's output read 64.6 ps of slew at SS against the 60 ps limit.
     - serious
     - After the tree, the first buffer behind each clock mux goes beside the mux (``top_cts_root.tcl``), and a
       hook takes any tree buffer whose net reads over 50 ps at the estimate a size up (``top_cts_slew.tcl``).
     - clock reports of the top at SS, TT and FF in both modes
     - fixed in the attempt's flow (run R35)
   * - P-R12
     - The padding hook named one replacement cell, BUFx2 in the super-low threshold, whatever the tree's threshold.
       It also swaps padding on the shift and AHB clocks' trees, which moves shift hold at group boundaries.
     - minor
     - The replacement keeps each cell's own threshold. The shift trees stay in the hook's scope, and flat timing
       in shift mode at FF judges them.
     - the tree log; ``make measure-top`` (SLVT share); flat timing in shift mode at FF
     - fixed in the attempt's flow (run R35)
   * - P-R13
     - The gate checker's reference copy holds the same isolation cells, so a wrong ``write_select`` would not show
       there; and the checker starts after the first reset with registers at 0, so a missing reset term shows only
       in the reset tests.
     - minor
     - A wrong select writes zeros into a bank, which the locked bench's results show where the workload reads the
       word back. The bench is locked, so no assertion or directed test is added to it.
     - locked bench (test=workload, random, fill, bist); the reset tests
     - closed by ``make prove-load-select`` (run R45): on the top's RTL from any power-up state, every bank write of the load
       unit has exactly the header's tile in ``load_select`` and the beat's 256 bits on that branch and its banks'
       write ports, the other branches stay at 0, and no bank is written after a reset before the next packet. The
       proof fails on a select from the previous packet's tile and on a write strobe without reset. The select
       register has no reset, so it is one-hot only from the first load write after power-up
   * - P-R14
     - The netlist capture check is met by flip-flops behind the root gate alone, so it no longer shows that
       flip-flops behind the eight unit gates capture, whose enables in capture come from shifted state.
     - minor
     - None in this attempt: the unit gates' test enable is ``scan_en``, as every other gate's, and their
       registers shift in every chain flush.
     - ``make sim-netlists`` (chain flush at both levels)
     - closed (run R44): ``make sim-chains-top`` also runs the unit gate capture, which opens each of the top's 51 gates
       behind the root gate from shifted state and sees a flip-flop behind it capture. It passes on the release 1.3
       netlists and on the layouts with spare cells. For 17 of the gates, whose flip-flops take SRAM data, no
       shifted state gives a known change, and any change counts.
   * - P-R15
     - The plan's clock section still says that ``core_clock_gated`` clocks every core register and quotes 45 gate
       enables; the isolation cells and their fences are in no floorplan text; P-R6 said that one gate cannot serve
       the BIST stages, which the attempt's stage gate now does (its worst enable slack is +60.4 ps).
     - minor
     - The plan's clock and floorplan sections and the integration notes describe the unit gates, the nested
       gates and the isolation strips.
     - the documents
     - fixed: the plan's clock and floorplan sections and the integration notes
   * - P-R16
     - P5's upper estimate is 93% of the whole write-data network's power, although the trunk from the load unit to
       the eight strips still switches on every beat.
     - minor
     - Judge P5 by measurement.
     - ``scripts/power_breakdown.py`` before and after
     - measured: the top's logic and repair buffers fell by 2.25 mW with P5 (runs R33 and R33c)

The reading found the slot enables complete and exact (all six write enables of a slot low give the entry its own
value), sourced from registers only (the lanes' ``window_enable`` and the fetch unit's delayed registers, with about
+300 ps at the slot gates), free of any path from a gated entry back to an enable, and unchanged in scan capture and
wake-up. It found P3 exact, and skew, idle power, IR, SLVT share, hold-buffer area and scan shares not at risk from
P1 to P3.

The fourth attempt's plan (changes P5 to P8) had a reading of its own, on the same terms, with the RTL and the
flow hooks beside it. It found no functional fault: every enable covers every change of the registers behind its gate
and comes from registers, nested enables lie inside their outer ones, every new gate takes ``scan_en``, every gate is
open in reset, and the isolation's select is exact in the cycle of each bank write. Its rows are P-R11 to P-R16 above.

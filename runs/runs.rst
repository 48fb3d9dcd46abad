Katoomba-WRE runs
=================

Each row is a run that decided something. Slack is at the SS corner with 5% OCV and the specification's uncertainty,
hold at FF, both in the functional mode, unless the row says otherwise. Overflow is the global router's total, DRC the
router's violation count, area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - tile
     - synthesis, LANES 4 and 2
     - estimate only
     -
     -
     -
     -
     - 2,952 (LANES 4)
   * - R2a
     - tile
     - placement, first RTL with opd_valid gating the window
     - -41.7
     - -24,700
     - +15.8
     - 20 to 38% of the die over capacity
     -
     - 3,414
   * - R2b
     - tile
     - placement, wire-priced synthesis
     - +24.5
     - 0
     - +16
     - 0.3% of the die over capacity
     -
     - 3,414
   * - R3
     - top
     - testbench on the RTL, eleven runs
     -
     -
     -
     -
     -
     -
   * - R4
     - top
     - coverage and mutants
     -
     -
     -
     -
     -
     -
   * - R5
     - tile
     - routed, GDS and views
     - +27.1
     - 0
     - +5.9
     - 0
     - 0
     - 3,510
   * - R6
     - top
     - placement with the routed tile's views (ideal clocks)
     - -366.5
     - -90,202
     - +6.0
     - 6,659 (trial route)
     -
     - 83,925 with macros
   * - R6b
     - top
     - placement after the scheduler and BIST changes
     - -320.3
     - -12,300
     - met
     -
     -
     -
   * - R7
     - top
     - early IR on the placed top, stand-in tile
     -
     -
     -
     -
     -
     -
   * - R8a
     - top
     - placement with repair after detailed placement
     - -2.0
     - -6
     - met
     -
     -
     -
   * - R8b
     - top
     - detailed route, four vector banks side by side
     -
     -
     -
     -
     - 2,794
     -
   * - R8c
     - top
     - detailed route, vector banks in stacks of two
     -
     -
     -
     - 956 (adjusted capacity)
     - 620 (455 after finishing)
     -
   * - R8d
     - top
     - routed and finished: strips kept free, density 0.45, fanout bound 16
     - -114.8
     - -52,148
     - +6.3
     - 1,605 (adjusted capacity)
     - 0
     - 92,664 with macros
   * - R9
     - top
     - whole sign-off of the routed top
     - -98.3
     - -37,130
     - +6.2
     -
     - 0
     - 92,664 with macros
   * - R5b
     - tile
     - routed at 62% (core grown for layout), routed repair stage, whole sign-off
     - +24.6
     - 0
     - +7.3
     - 0
     - 0
     - 3,529
   * - R13a
     - top
     - noise cures off, outline from R8's content, global route
     - +6.2
     - 0
     -
     - 1,550 (adjusted capacity)
     - 3,527
     - 8,362
   * - R13b
     - top
     - outline from R13a's content, columns at R8's phase, routed
     - +1.4
     - 0
     - +9.2
     -
     - 0
     - 7,908
   * - R13c
     - top
     - delay cells for hold repair, routed
     - +0.6
     - 0
     - +8.0
     -
     - 0
     - 7,782
   * - R13d
     - top
     - vector banks' write clocks 25 ps ahead, routed
     - +10.3
     - 0
     - +6.9
     -
     - 0
     - 7,808
   * - R13e
     - top
     - tile views derated, hold margin 3 ps, routed; sign-off slack check
     - -10.0
     -
     - +8.3
     -
     - 0
     - 7,424
   * - R13f
     - top
     - small root on every clock, AHB flip-flops last in each chain, routed
     - +0.6
     - 0
     - +8.4
     -
     - 0
     - 7,508
   * - R13g
     - top
     - small roots behind clk and scan_clk_g4, routed repair aims 15 ps
     - +15.8
     - 0
     - +9.0
     -
     - 0
     - 7,270
   * - R16
     - top
     - whole sign-off of the routed top R13g
     - +18.0
     - 0
     - +2.5 (shift)
     -
     - 0
     - 7,270

R1 Tile size and LANES
----------------------

The first synthesis at the slow corner gave 19,800 cells (2,833 flip-flops) at ``LANES`` = 4 and 11,613 at 2.
``LANES`` = 3 is excluded by the specification. Four lanes come nearest the estimate of 30,000 cells, which is about a
third high: the window's sixteen read ports are AND-OR trees over one-hot selects, far smaller than the estimate
assumed. The planned size is corrected, not padded.

R2 Tile placement: the fetch write and congestion
--------------------------------------------------

The first placement failed at -41.7 ps on 1,025 endpoints, every window entry and ``err``. The cause was ``opd_valid``
from the port running through the window's write enables, a thousand loads after a 50% input budget. The tile now
writes the fetched word from its own delayed fetch field and checks ``opd_valid`` a cycle later (interface, tile
"Pipeline"). The same placements put 20 to 38% of the die over routing capacity; synthesis that prices wire (half the
default weight) cut wire length by a quarter and brought it to 0.3%. Placed slack became +24.5 ps.

Scan share and the issue timing
-------------------------------

The first top RTL held 10,385 flip-flops, which would have put 30% of all scan flip-flops on the top's shift edge
against a quarter. The scheduler kept both a word register and an issue register of 256 bits for each tile, and the
vector store registered every lane write again. The tile now decodes the next word a cycle ahead of ``ins_valid`` and
lane writes go straight to their banks, with the result and fetch distances unchanged. The top came to 7,036
flip-flops, 23.7% of 29,716.

R3 and R4 Function
------------------

``signoff run signoff/wre_top.toml --only lock,design,bench``: all eleven runs pass, 10.2 s of simulation, and the
workload prints ``level_set_cycles`` 128. Coverage: 99.5% of lines and 99.1% of branches. Mutants: 90% of 30 and 85%
of 20 in control logic at first. Better tests then caught the bank conflict in tile 5 and the inverted tile clock,
and the last run reads 96.7% and 80% (the draw moved with the RTL). Four survivors remain, each documented in the test
plan as unobservable at the ports: BIST_FAIL (no port makes an SRAM fail), the end-of-job flush counter, the readback
buffer's empty flag (it changes wf_data only while wf_valid is low) and an instruction bank's enable.

R5 Tile routed
--------------

``make tile`` took the tile from synthesis to GDS in about three minutes at 8 threads. The root clock gate is moved to
the registers' centre before the tree, which took its enable path from -49 ps to +32 ps. Clock insertion is 191 ps at
SS with 7 ps of skew and 35 ps clock slew at TT; 478 hold buffers are 1.25% of cell area; SLVT is 0.4% of cells.
``signoff run signoff/wre_tile.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
placement,grid,routing,antenna``: every group passed (antenna N/A, ASAP7 has no antenna rules).

::

    setup_slack_func_SS_ns 0.027069    hold_slack_func_FF_ns 0.00588
    setup_slack_shift_SS_ns 4.05308    hold_slack_shift_FF_ns 0.007141
    clock_latency_ns 0.1908            clock_skew_ns 0.0072    clock_slew_ps 35.1
    router_violations 0                utilisation_pct 69.18

The routed tile is at 69.2% utilization against 62%, since its core is sized from the synthesized area. Not run:
gate-level simulation, equivalence in sign-off, structure, crossings, power, IR, DRC and LVS.

R6 Top placement
----------------

With the routed tile's views, the top placed at 62.7% utilization in a 368 um square, 48 macros in their planned
orientations. Setup at SS is -366.5 ps (TNS -90.2 ns) with ideal clocks, before any clock tree; hold is met. The worst
paths:

::

    u_sched.g_tile[7].u_tile.word[61] -> u_sched.g_tile[7].u_tile.ready     -366.5 ps, 1,025 ps arrival
    u_mbist.bist_expect -> u_vstore.u_bank28.bist_error                     -355.4 ps
    u_mbist.bist_active -> u_imem7.u_macro                                  -334.9 ps

The barrier and arbitration logic combines every tile's word register, and placement pulls each word register next
to its tile because it drives 256 wires into it, so the path crosses the die twice. BIST drives one register into all
40 SRAMs. Both need RTL changes. The trial global route reports 6,659 overflows, mostly on M4 and M6 at the spine's
north edge.

R6b Top placement after the path fixes
--------------------------------------

The scheduler now reads a spine-side copy of each tile's next-word decision fields (136 flip-flops), BIST reaches
each tile's five SRAMs through one register stage, compares data halves before merging them and returns its errors
through a register near the controller, and the readback select uses a one-hot pointer. Setup at SS went to
-320.3 ps and TNS to -12.3 ns; the fast corner meets. Of the 100 worst endpoints, 90 are SRAM write data and
address pins fed by the load unit's single beat register at the west end of the spine::

    u_load.load_imem_write[3] -> u_imem3 addr_in     -320.3 ps
    u_load.write_data -> vector bank wdata_in        -284.5 ps

Shift mode went from -180 to -373 ps on scan_en to the tiles' scan_en pins, a port path through the scan-enable
buffer tree. The top now holds about 7,400 flip-flops, 24.6% of all scan flip-flops.

R7 Early IR
-----------

On the placed top with a stand-in tile, at 4 mW per SRAM, 20 mW per tile and 0.2 toggles a cycle for the top's
cells (362.9 mW in all), fed from 16 um pads of a 50 um bump array of alternating VDD and VSS: 1.26% drop on VDD and
1.33% on VSS at 0.7 V, against the top's 1.8% share. The vector banks were the bottleneck; denser M5 straps over the
SRAMs halved the drop below M7. The M8 and M9 straps are 2 um and 4 um pairs every 10 um.

R5b Tile sized for layout, and signed off
-----------------------------------------

The tile's core is now sized for 12% more cell area than the scan netlist holds, the growth that R5 measured, and
the routed tile reads 62.3%. Its shift-mode budget for ``scan_en`` follows from the top: a tile of group g+1 sees
``scan_en`` change 550 ps before its own edge, which shortened the ``scan_en`` setup arc of its timing view from
704 ps to 225 ps. The routed repair stage then ran on it with no change of slack that matters. The whole sign-off,
``signoff run signoff/wre_tile.toml --record``, ends in SIGNOFF PASS (26 checks passed, the rest not applicable)::

    setup_slack_func_SS_ns 0.0246     hold_slack_func_FF_ns 0.0073
    setup_slack_shift_SS_ns 0.0834    hold_slack_shift_FF_ns 0.0077
    clock_latency_ns 0.196            clock_skew_ns 0.0063   clock_slew_ps 35.9
    utilisation_pct 62.29             power_mw 0.866         ir_drop_pct 0.043

The first whole run failed ``structure`` on 27 instruction bits that only the scheduler reads; they are now listed
under ``[[allow]]`` with that reason. The figures are in ``runs/signoff.csv``.

R8 Top from placement to GDS
----------------------------

Placement. The stock placement stage repairs only slew and capacitance, so the placed setup of R6b (-320.3 ps)
was a placement before any timing repair. A setup repair after detailed placement (``place_repair.tcl``) brought it
to -2.0 ps with no RTL change, and +15.3 ps in the final floorplan. The scan ports are now held false in functional
mode, since ``scan_en`` is 0 there and no flip-flop takes a scan input; before that, the 300 um from the north edge
to the south tiles cost -228 ps at 1.4 GHz.

Clock tree. Hanging the 72 SRAM clock pins on the nearest buffer of the built tree, as the review had planned, spread
the top's registers from 137 to 957 ps: the pins' 25 fF and long stubs loaded trunk nets. Left on the tree as sinks,
the SRAMs come within 33 ps of each other and 2 ps of the registers' mean (flat timing, R10), and the tree stage
met setup (+1.3 ps) and hold (+6.4 ps at FF).

Routing. With four vector banks side by side, the 1.5 um gaps between them left 2,794 router markers at the banks'
pins. Stacked two by two, with a 27 um gap, 620 markers remained where more nets than tracks met at the tiles' pin
edges; cells crowded the two-row strips between tiles and memories. Hard keep-outs over those strips and a placement
density of 0.45 in the spine routed with no marker.

Result. After routing the top misses setup at SS by 114.8 ps (TNS -52.1 ns), holds at +6.3 ps at FF, and meets
shift mode (+86.0 ps SS). The routed repair stage kept one round that cut the pins over their limits from 184 to 121
at the cost of 26 ps. The worst paths start at an SRAM or a tile output:

::

    u_vstore.rb_read_data      27 endpoints   SRAM read data to the readback register
    u_xbar.u_west stage_word   19 endpoints   SRAM read data to crossbar stage 1
    vector bank wmask_in       28 endpoints   tile result half-select through a chain of 12 buffers along the pins
    u_imem3 addr_in             6 endpoints   scheduler decision to the instruction bank's address

Utilization came to 64.6% against 60%: the top's cells grew from about 2,400 um2 at synthesis to 9,200 um2 routed,
mostly buffers along the spine and 12,005 hold buffers, while the outline allowed for 10%. Timing repair left 33.7%
of the top's cells on SLVT. These misses stand in ``signoff/pending``. The next layout sizes the outline for the
measured growth, bars SLVT from setup repair outside the clock tree, and rebuilds the write-mask buffer chains as
trees.

R9 Whole sign-off
-----------------

``signoff run signoff/wre_tile.toml --record`` passes (R5b). ``signoff run signoff/wre_top.toml --record`` on the
routed top of R8 ran every check (excerpt in ``runs/signoff_top.txt``, figures in ``runs/signoff.csv``) and ends in
SIGNOFF FAIL, with 25 checks passed and four failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at SS in functional mode -98.3 ps, 1,633 of 23,932 endpoints (37.1 ns in all); hold +6.2 ps at FF;
       shift mode +115.2 ps at SS
   * - structure
     - 25 AHB-Lite inputs that the slave ignores were not yet listed under ``[[allow]]``
   * - crossings
     - the clock-domain handshakes, the core reset into ``hclk`` and the scan inputs were not yet listed; in shift
       mode the five staggered scan clocks were taken as unrelated
   * - sdc
     - in shift mode the check measures ``scan_en`` and the scan ports of groups 0 to 3 against a mean clock arrival
       518.8 ps later than its own ``at_mean_arrival`` helper gave the SDC; these clocks reach only the hardened
       tiles. This stands as a ``tool:`` row, and flat timing (R10) stands in for it.

Passed: bench, gate-level simulation of both netlists, coverage, mutants, equivalence, rtl, size, placement, grid,
macros, LVS, DRC, routing, electrical, clocks (skew 66 ps, slew 50 ps), corners, parasitics, exceptions,
constrained, power (199.3 mW, of which 167.1 mW in the SRAMs and tiles), IR (1.50% against the top's 1.8%), levels
(the tile's run passes on the same GDS) and goals (``level_set_cycles`` 128).

The lists for ``structure`` and ``crossings`` were written after the run into ``signoff/wre_top.toml``.
``signoff run signoff/wre_top.toml --only structure,crossings --out build/signoff/wre_top-lists`` checks them: every
item of both passes (25 unread inputs listed, every crossing under its scheme, the scan clocks related), and each
check failed only on its own pending row, which is now removed (``runs/signoff_top_lists.txt``).

The tile's variants (``runs/signoff_tile_variants.txt``): in shift, 3.30 mW and 0.065% drop; idle standard-cell power
is 0.0126 mW against 0.866 mW at full load, 1.5% against the 15% target. The top's variants
(``runs/signoff_top_variants.txt``): in shift, 180.2 mW and 0.88% drop against the top's 1.8%; idle, 8.96 mW of
standard-cell power against 32.19 mW. Note that the top counts each tile at its own sustained-workload power
(0.87 mW) in the shift run too, not at its shift power (3.30 mW), which leaves out about 19 mW of 180.

Idle standard-cell power of the whole engine, the top's runs with each tile's eight times
(``scripts/measure_power.py``): 9.06 mW against 39.12 mW, 23.2% against the 15% target. The top's clock tree and
registers draw 8.2 mW of it while idle, because only the top's wide register groups are gated.

R10 Own checks on the final netlists
------------------------------------

Flat timing of the top with its eight tiles as netlists and their SPEF (``make flat-timing``): core clock skew across
the hierarchy is 56.1 ps at SS and 46.2 ps at FF against 120 ps; hold is met in both modes (+6.3 ps FF); setup
misses by 112.8 ps in functional mode (as R8) and by 311.3 ps in shift mode, on ``scan_en`` into the tiles of
group 1, which the top-level timing with the tile's view does not show (+86.0 ps there).

Netlist simulations (``make sim-netlists``) on the final netlists all pass: the chain flush returns each pattern
through all 36 chains with the staggered clocks (709 and 708 flip-flops a tile chain, 1,848 and 1,845 at the top),
memory BIST passes on all 40 SRAMs, and no control output is unknown after reset at either level.

``make measure-tile`` passes (SLVT 0.3%, hold buffers 1.27%, utilization 62.3%, every scan flip-flop on a chain, every
clock gate's test enable on ``scan_en``). At the top, ``measure_scan`` passes: every group holds 18.9% of the 30,069
scan flip-flops and the top's own group 24.6%, against a quarter. ``measure_cells`` fails on SLVT (33.7%) and hold
buffers (7.73% of 12,651 um2 of cell area).

R11 RTL freeze
--------------

The RTL is frozen at commit ``eb8c9e4``, whose only change since the top's path fixes joined the tiles' scan chains
to the top's ports. The reports of R8 to R10 call for no RTL change: the remaining misses are layout's (outline,
threshold voltage, buffer chains). Coverage in the whole runs of R9 is 99.5% of lines and 99.1% of branches, with
no exclusion, against 90%. From here an RTL change needs a reason from a report, a review finding or a failing
test, and CI runs coverage and mutants at both levels.

R12 Where the top's cells come from
-----------------------------------

The routed top of R8 held 12,992 um2 of standard cells and taps against 5,725 um2 of synthesized logic. Each cell
was sorted by the name that its step gives it, on the final DEF and netlist:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
   * - Synthesized logic (resized in place)
     - 35,216
     - 5,724.7
   * - Setup repair (``rebuffer``)
     - 36,670
     - 3,072.7
   * - Slew, load and length repair (``load_slew``, ``max_length``, ``wire``)
     - 28,103
     - 2,598.5
   * - Hold buffers
     - 12,005
     - 978.3
   * - Taps
     - 11,700
     - 341.2
   * - Clock tree
     - 1,173
     - 238.7
   * - Port buffers
     - 571
     - 38.2

Most of the repair buffers came from one step. The repair after global routing inserted 27,131 buffers on 18,653
nets, and its log names the reason: 14,367 nets that run into or over the hardened blocks. These are
the router's own cures of nets that switching neighbours may throw. No limit of the specification or of sign-off asks
for them. Placement's repair had inserted 756. Setup slack at global route fell from about 0 to -511.7 ps before
repair and ended at -93.1 ps, which routing carried into R8's -114.8 ps.

Traced back through buffers to their first driver, the repair buffers hang on SRAM read data (about 21,700), the
load beat's write data to the 40 SRAMs (``u_load.write_data``, 11,034), the instruction words to the tiles
(``u_sched`` ``word``, 7,072), the crossbar stages (4,139), ``scan_en`` (1,250) and the BIST enables (537).

R13 Top layouts of the closure work
-----------------------------------

Each run below is a whole layout from synthesis, with the changes of the row before it. R13a turned the router's
noise cures off at the floorplan (a setting that the database keeps) and sized the outline from R8's measured
content instead of a growth factor.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - SLVT
     - Utilization
   * - R8
     - (before)
     - -114.8
     - +6.3
     - 7.73%
     - 33.7%
     - 64.6%
   * - R13a
     - noise cures off, outline from 12,992 um2 of routed cells (die 395.3 um)
     - +6.2 at global route
     -
     -
     - 14%
     - 57.0% at global route
   * - R13b
     - outline from R13a's 8,362 um2 (die 385.3 um), columns at R8's pin phase
     - +1.4
     - +9.2
     - 12.25%
     - 16.2%
     - 59.9%
   * - R13c
     - hold repair may use the delay cells HB1xp67 to HB4xp67
     - +0.6
     - +8.0
     - 8.87%
     - 16.8%
     - 59.8%
   * - R13d
     - vector banks' write clocks 25 ps ahead of the tree
     - +10.3
     - +6.9
     - 8.93%
     - 24.8%
     - 59.8%
   * - R13e
     - R13c with the tile's views derated, hold margin 3 ps, ``scan_en`` by the test protocol
     - -2.1 (sign-off -10.0)
     - +8.5 (sign-off +8.3)
     - 7.06%
     - 17.8%
     - 59.6%
   * - R13f
     - R13e with a BUFx4 root on every clock, AHB-clock flip-flops last in each chain
     - +0.6
     - +8.4
     - 9.28%
     - 15.5%
     - 59.6%
   * - R13g
     - R13e with BUFx4 roots behind ``clk`` and ``scan_clk_g4`` only, the chain order of R13f, routed repair aiming
       15 ps past zero
     - +15.8
     - +9.0
     - 6.55%
     - 16.6%
     - 59.5%

Figures are the flow's own final timing and ``measure_cells`` on each final DEF.

R13a. The repair after global routing inserted 112 buffers on 87 nets instead of 27,131, and setup at global route
was +6.2 ps. The standard cells came to 8,362 um2. Detailed routing then left 3,527 spacing markers on M4 at the pins
of the vector banks in columns 0 and 1, and none in columns 2 and 3. The outline had moved every column by 7.2 um
against the 5.4 um straps and the tracks, and the pin edges of those two columns now fell near a strap pair. The die,
395.3 um a side, was also 46 um2 over the 156,200 um2 goal after rounding to the row grid.

R13b. The outline now comes from R13a's content (8,362 um2 of cells and taps, 79,672 um2 of macros, at 60%), and the
macro placement keeps the columns at R8's phase within 10.8 um, the common period of sites, tracks and straps. The
top routed with no marker. Utilization and SLVT met their targets. Hold buffers did not: 11,725 of them took 969 um2
of 7,908 um2.

The hold buffers of R13b by the pin that each chain ends on: about 4,400 cells before the AO21 muxes that select
the vector banks' write data, 1,034 at SRAM inputs directly, 2,206 on scan links (``SI``) and 1,462 at flip-flop data
pins. By first driver, the tiles' result outputs drive 3,494, logic gates 2,994 and the input ports 1,032. Of the
scan links, 226 buffers sit on links from an ``hclk`` flip-flop to a ``clk`` one, whose trees differ by about 280 ps
in shift mode.

R13c. The platform bars every fractional-drive cell, the delay cells HB1xp67 to HB4xp67 among them. Layout now has a
list of its own that frees those four, and hold repair chose them for all but 215 of its cells. HB4xp67 gives about
twice the delay of BUFx2 for its area. Hold buffer area fell from 969 to 690.5 um2, still 8.87% against 7%.

R13d. The review's plan of clocking the SRAMs slightly ahead of their drivers was built by the tree builder's own
means: a latency of -25 ps on the vector banks' write clock pins, which the builder turns into skew. Hold repair at
the tree and at global route inserted 5,256 buffers instead of 8,567. After detailed routing, though, extraction found
1,439 hold misses (-38.8 ps), and the routed repair inserted 5,415 more. Setup repair paid for the lead with SLVT
cells. The change was taken out.

R13e. The tile's views now carry the derates on their checks (R14), the hold margin is 3 ps, since the flow and
sign-off had read R8's hold 0.1 ps apart, and the flow constraints time ``scan_en`` by the test protocol (R15). A run
of sign-off's ``slack`` check on this layout read setup at -10.0 ps at SS, 13.2 ps worse than the routed repair's own
extraction (+3.2 ps). The paths run from ``ld_data`` into ``u_load.beat_data``, whose clock gate's branch clocks them
78 ps before the mean arrival that the port budget counts from. One clock pin of each mode was over the 60 ps slew
limit at SS: the input of the root buffer behind ``clk`` (66.5 ps) and behind ``scan_clk_g4`` (67.5 ps). The
ports' wires run about 80 um down the channel between two north tiles, which has no rows, and a BUFx24 root loads
their end. With BUFx4 there the slew reads 57.4 ps.

R13f. A BUFx4 root on every clock (``-root_buf``) also rebuilt the roots of the tiles' shift clocks, and hold misses
at global route rose from 276 to 688 endpoints, most on the tiles' scan inputs. The scan order of this run takes each
chain's AHB-clock flip-flops to its end, so that no link runs from the early AHB tree into a core flip-flop.

R13g. Only the roots behind ``clk`` and ``scan_clk_g4`` are resized, after the tree is built, and the routed repair
aims 15 ps past zero to cover the difference to sign-off seen in R13e. Every target of ``measure_cells`` passes. One
clock-network pin is still over the slew limit at SS, by 0.3 ps: the AHB clock mux's input at the end of the
``hclk`` port's wire (60.3 ps), which has no buffer to resize. This layout is the one signed off in R16.

R14 The tile's views against flat timing
----------------------------------------

R10 had found the top's timing on the tile's views and flat timing apart: -53.9 ps flat against -34.6 ps on the
views into the tiles at SS, and +86.0 ps against -311.3 ps on ``scan_en`` in shift mode. Path by path, the cause was
the views' checks. The top's ``set_timing_derate`` scales a model's delay arcs, its clock-to-output, but not its setup
and hold checks. A setup arc of the model stands for the tile's internal data delay and setup less its internal clock
latency, which flat timing derates by 1.05 and 0.95, so the views were about 5% of the two optimistic. The views'
constraints now carry the same derates, and the model writer applies them to the checks alone: all 606 setup and 606
hold groups of the slow model changed, and none of its 676 clock-to-output groups.

.. list-table::
   :header-rows: 1

   * - Worst path of the class
     - Flat
     - Views before
     - Views after
   * - out of the tiles, setup at SS (``u_tile2/res_data[69]``)
     - -112.8
     - -114.8
     - -114.8
   * - into the tiles, setup at SS (``u_tile1/opd_word[27]``)
     - -53.9
     - -34.6
     - -55.3
   * - into the tiles, hold at FF (``u_tile0/ins_word[196]``)
     - +14.6
     - +22.1
     - +14.1
   * - out of the tiles, hold at FF (``u_tile4/res_data[24]``)
     - +35.5
     - +34.0
     - +34.0

Figures in ps on R8's routed top. Over the 50 worst pins of each class the views now read within -11.4 to +2.0 ps of
flat timing in OpenROAD's sta. The -7 ps or so left on setup into the tiles is the two timers' reading of one cell,
not the model: the flow's own flat timing agrees with the new views to 1.4 ps.

The rest of the ``scan_en`` gap is no fault of the views. In shift mode the scan ports of groups 0 to 3 are budgeted
from ``at_mean_arrival`` of clocks that reach only the tiles. On the views the helper finds no register and counts
from the port's edge, while flat timing counts from a register inside a tile, 373 ps later at SS. The same offset
makes the tiles' scan inputs read about 280 ps tighter on hold through the views than flat, and hold repair pads
them. That is the subject of the ``sdc`` tool row.

R15 Scan enable by a test protocol
----------------------------------

``scan_en`` reaches about 30,000 pins, and with the groups' edges 2 ns apart it had less than 2 ns to reach group 1
(-311.3 ps in flat timing, R10). It now changes only in a quiet tester period, in which no shift clock pulses, within
1 ns of the time of group 0's edge. Groups 1 to 4 sample it in the next period, which the shift-mode constraints
time as a two-period path from the port with its hold one period back; group 0's default check already falls in the
next period. The tile's budget for ``scan_en`` went from 550 ps to half the period, like its other inputs. The
netlist simulation runs the tester's shift, quiet and capture periods and asserts that ``scan_en`` changes only in a
quiet period; with the quiet periods taken out of the tester, it fails with 10 violations at the top.

.. list-table::
   :header-rows: 1

   * - Flat timing, shift mode, SS
     - Before
     - After
   * - ``scan_en`` to group 1
     - -311.3
     - +9,688.7
   * - worst setup of the mode
     - -311.3
     - +142.0
   * - worst hold of the mode
     - +14.8
     - +14.8

Figures in ps on R8's routed top. The chain flush with a capture on the final netlists passed through all 36
chains, and the capture changed about half of each chain's known bits. Sign-off's ``sdc`` check still fails in shift
mode on ``scan_en`` and the scan ports of group 0 (chains 0 to 7): it counts them from an arrival 518.8 ps after
group 0's edge, where its own ``at_mean_arrival`` helper gave the constraints 0 ps. Groups 1 to 3 pass, and group 4's
mean arrival is 517.0 ps. The ``wre_top:sdc`` row keeps these values.

R16 Sign-off of the released layouts
------------------------------------

``signoff run signoff/wre_top.toml --record`` ran on the routed top of R13g at commit ``acd0970`` (excerpt in
``runs/signoff_top.txt``, figures in ``runs/signoff.csv``). It ends in SIGNOFF FAIL with 26 checks passed. It fails on ``ir`` and ``levels``, and ``sdc`` is open on its tool row:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - passes: setup +18.0 ps at SS in functional mode and +521.9 ps in shift mode, hold +8.9 ps at FF in functional
       mode and +2.5 ps in shift mode (R9: -98.3 ps setup)
   * - ir
     - fails: 1.877% on VDD against the top's 1.8% share, 13.1 mV at (86.4, 131.5) um, VSS 1.79%, at 184 mW of
       the sustained workload; listed as ``wre_top:ir``
   * - levels
     - fails: no run of the tile's own had judged the tile's GDS, which the tile's flow had written again with the same
       layout and a new time stamp; the tile's whole run below judges it, and a run of ``levels`` alone after it
       passes (``--only levels``, after it)
   * - sdc
     - open on the tool row ``wre_top:sdc``: in shift mode the check counts ``scan_en`` and group 0's scan ports from
       an arrival 440.3 ps after group 0's edge, where its ``at_mean_arrival`` helper gave the constraints 0 ps

Passed as well: lock, size, design, structure, rtl, equiv, bench, coverage, mutants, gatesim, placement, grid,
macros, crossings, electrical, parasitics, corners, power, LVS, DRC (on 305 of the die's 1,521 windows, which the command samples), routing, clocks, constrained and exceptions.
The mutant run names one survivor: ``u_ahb.status_word[12]``, the BIST failure flag of ``STATUS``, held at 0. The
testbench runs BIST only on fault-free SRAMs, so no RTL run sets the flag; the netlist BIST simulation's bad input
does (``STATUS`` 0x1000).

``signoff run signoff/wre_tile.toml --record`` on the tile, whose layout the flow rebuilt byte for byte from R5b, with
the shift-mode ``scan_en`` budget of R15, ends in SIGNOFF PASS: 27 checks pass, setup +24.6 ps at SS and hold +7.3 ps
at FF, IR drop 0.04% at 0.87 mW (``runs/signoff_tile.txt``). A run of the top's ``levels`` check alone then passes.

The top's shift variant (``--only power,ir``) reads 169.3 mW and a drop of 0.84% on VDD and 0.78% on VSS. It counts
each tile at its functional power, as R9 noted. The idle variants of both levels give the engine's idle
standard-cell power as 8.447 mW against 30.46 mW at full load, 27.7% against 15% (``scripts/measure_power.py``); the
top's runs draw 8.35 mW of it.

The project's own checks on the same layouts:

- Flat timing (``make flat-timing``): PASS, 48 checks. Setup +17.4 ps at SS in functional mode and +516.9 ps in shift
  mode, hold +9.0 ps at FF in functional mode and +4.1 ps in shift mode. Core clock skew across the hierarchy is
  33.0 ps at SS and 26.6 ps at FF; the SRAMs' mean arrival is 4.5 ps after the registers' at SS.
- ``measure_cells``: the top's SLVT share is 16.6%, hold buffers 6.55% of 7,270 um2 of cell area, utilization 59.5%;
  the tile's 0.3%, 1.27% and 62.3%.
- ``measure_scan``: every chain traced; the tile groups hold 18.9% of the 30,069 scan flip-flops each, the top's group
  24.6%.
- Netlist simulations (``make sim-netlists``): the chain flush with a capture passes through all 36 chains under the
  scan-enable protocol, BIST passes on all 40 SRAMs, and no control output is unknown after reset at either level.
  Each simulation fails on its bad input (``make test-netlist-sims``).
- Equivalence (``make equiv``): both levels' final netlists are equivalent to their RTL.
- Clock reports: one pin of the top is over 60 ps at SS (60.3 ps, the AHB clock mux's input at the end of the
  ``hclk`` port's wire) and five of the tile (63.6 ps at SS, typical 49.7 ps). Until this run the check read the
  typical corner only; the tile's tree was built to 60 ps at R5b.

CI on a fresh clone of ``10a7618`` with an empty ``HOME`` passed: 14 steps pass and 2 fail on the listed clock-slew
misses (``check-tile``, ``check-top``), in 107 minutes while the top's whole sign-off ran beside it. It built the same
layouts: the DEFs of both levels are byte for byte those above.

R17 The tile's root clock buffer
--------------------------------

R16's clock reports put five pins of the tile over 60 ps at SS. The report now names each pin over the limit with its
net and driver: all were the inputs of the eight branch buffers, on the one net that the tree builder drives from a
BUFx10 behind the root gate. A tree aimed at 45 ps instead of 60 ps (``-max_slew 45``, run R17 first pass) left that
net as it was, 63.7 ps at seven pins, since the builder's target does not reach its root. Trying each size on the
routed tile in timing at SS gave, at the branch inputs: BUFx10 63.7 ps, BUFx12f 56.9 ps, BUFx16f 50.5 ps, BUFx24
46.9 ps, with 42 ps at the gate's output for the three larger ones. The tile's hook after the tree
(``flow/scripts/tile_cts_repair.tcl``) now makes the buffers behind each clock gate a BUFx16f (``TILE_ROOT_BUFFER``)
before the repair, and the tree's target is back at 60 ps.

.. list-table::
   :header-rows: 1

   * - Tile
     - R5b (R16)
     - R17
   * - worst clock-network slew, SS
     - 63.6 ps, 5 pins over 60 ps
     - 53.4 ps (scan clock mux input, shift), none over
   * - setup at SS / hold at FF, flow's final report
     - +24.6 ps / +7.3 ps (sign-off)
     - +25.7 ps / +7.0 ps
   * - hold buffers
     - 1.27%
     - 1.19%

R17a Where the top's drop comes from
------------------------------------

The worst point of R16's drop, 13.1 mV at (86.4, 131.5) um, sits on two BUFx10 clock leaves at the east end of a row
that ends at the halo of vector bank 18. Along that row the voltage falls from 0.6960 V at x = 75.9 um to 0.6937 V at
the M5 strap at x = 82.6 um, and to 0.6869 V at the row's end at 87.3 um: the next VDD strap, at 88.0 um, lies beyond
the row's end, so the rails carry the row's last 4.7 um alone. The M1 and M2 rails, 18 nm wide, have about 28 ohms
a micron together. The layout has many such row ends beside the 40 macros, since the M5 pitch of 5.4 um follows the
tile's grid while the macros stand at their own positions.

The drop of R16's routed database was computed again with the grid rebuilt on it and sign-off's instance powers and
feed points, in the router's own analysis: 1.94% with the grid as built (sign-off read 1.877%), and 1.19% with M5
straps at 2.7 um, which keeps every strap of the tile's pattern and adds a pair between each two. The M2-to-M5 via
stacks double with it, so the routing was judged at global route in R18.

R18 Top with denser M5 straps and the clock port nets
-----------------------------------------------------

The top was built again on the tile of R17 with M5 straps at 2.7 um, and with a routing rule on the seven clock port
nets, whose first cell lies about 80 um from the port across the north tile row's channel.

R18 gave those nets the second width of each layer's width table (0.12 um on M4 and M5, 0.16 um on M6 and M7).
Their capacitance doubled (``clk`` 10.7 to 20.0 fF) and the port's driver saw the slew rise to 86.4 ps at the root
buffer behind ``clk`` at SS. R18b keeps the minimum width at three times the spacing, which cuts the coupling.

.. list-table::
   :header-rows: 1

   * - Top
     - R13g (R16)
     - R18b
   * - worst clock-network slew, SS
     - 60.3 ps (``hclk`` into the AHB clock mux)
     - 54.4 ps (the root buffer behind ``scan_clk_g4``), none over 60 ps
   * - global route
     - 473 tracks over on 472 edges
     - 1,378 tracks over on 1,360 edges, 5.1% of the die above 100%; 0 markers after detailed routing
   * - setup at SS / hold at FF, flow's final report
     - +17.4 ps / +8.9 ps
     - +21.7 ps / +6.7 ps (shift)
   * - static drop, own analysis of the routed top at sign-off's instance powers
     - 1.94%
     - 1.07%
   * - SLVT share / hold buffers / utilization
     - 16.6% / 6.55% / 59.5%
     - 17.8% / 6.79% / 59.7%
   * - flat timing (``make flat-timing``)
     - setup +17.4 ps, hold +9.0 ps, skew 33.0 ps at SS
     - PASS: setup +19.2 ps, hold +7.4 ps (func FF), skew 34.4 ps at SS (36.4 ps with the SRAMs)

The ``sdc`` check was run again alone on R13g with sign-off 1.6d (``--only sdc``): it still measures group 0's scan
ports from a mean arrival 440.3 ps after the group's edge, where the constraints have 0 ps from its own helper, so
the ``wre_top:sdc`` tool row stands.

R19 Top with the root clock gate
--------------------------------

The RTL now gates the top's core clock at its root (review row A1). Built on the tile of R17 with R18b's grid and
routing rule:

- R19: setup at SS missed by 11.3 ps at one endpoint, the enable of the load unit's beat gate from ``ld_valid``. Behind
  the root gate the clock gates sit 215 ps ahead of the registers' mean arrival, which the port budgets follow, and
  the regular-threshold gate has 67 ps of setup. The AHB clock mux stood 11 um aside from the end of the clock ports'
  channel, and its input read 63.9 ps of slew at SS.
- R19b: before the tree, the cells that a clock port drives go to the row place nearest their port
  (``flow/scripts/top_cts_root.tcl``), and after it every clock gate becomes the super-low-threshold ICGx1, whose
  enable setup is 24 ps shorter. Setup +18.5 ps at SS, hold +7.2 ps at FF, the clock gate enables' worst slack
  +18.7 ps and the root gate's own enable +92.8 ps at SS without derates; the worst clock-network slew is 58.0 ps
  (the root buffer behind ``scan_clk_g4``, SS) and 53.0 ps at the AHB clock mux. Flat timing passes: setup +21.1 ps,
  hold +20.2 ps at SS, skew 51.8 ps at SS with the SRAMs. SLVT 19.1%, utilization 59.6%.
- Hold buffers rose to 8.35% of cell area (8,666 cells; R19 8.04%, R18b 6.79%). In flat timing the top's registers
  now reach their clock 14 ps after the tiles' at FF (R18b: 4 ps) and the SRAMs 9 ps after the top's registers,
  since the tree builder balances the gated branch against the tiles' clock pins only coarsely. A tree built with
  ``-balance_levels`` (R19c) came out the same at the tree stage and was stopped. Balancing the tiles' clock pins
  against the gated branch, for example by a delay cell ahead of each (a BUFx2 in the super-low threshold adds 30 ps at
  SS and 16 ps at FF on the routed top), is not done; the share stands in ``signoff/pending`` as ``measure-top``.

R20 Release run
---------------

``make signoff`` ran once from a clean clone of the release commit ``b6f815f`` with an empty build folder
(``runs/release_run.txt``). It synthesized and laid out both levels, which came out byte for byte those of R17 and
R19b, and ran the clock, floorplan and cell checks, flat timing, the netlist simulations, equivalence, the tile's
whole sign-off and the tile's shift and idle variants, in 84 minutes. The script was then stopped before the top's
whole sign-off, which would have run its two variants only after it and left the session too short; the top's whole
sign-off (with ``--record``), its shift and idle variants and the idle-power step ran by hand on the same build with
the same commands, the variants beside the whole run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - layout of both levels, ``check-tile``, ``check-top``
     - pass; clock slew at every pin under 60 ps at every corner and mode (tile 53.4 ps, top 58.0 ps at SS)
   * - ``measure-tile``
     - PASS: SLVT 0.3%, hold buffers 1.19%, utilization 62.5%, scan chains
   * - ``measure-top``
     - FAIL on hold buffers, 8.35% (listed as ``measure-top``); SLVT 19.1%, utilization 59.6%. The step stopped at
       that failure before the scan measurement, which passed when run by hand after it (top 24.6%, tile groups
       18.9% each of 30,074); ``make measure-top`` now runs both
   * - flat timing
     - PASS, 48 checks: setup +21.1 ps at SS in functional mode and +552.9 ps in shift mode, hold +7.2 ps at FF in
       both, skew 51.8 ps at SS and 40.2 ps at FF
   * - netlist simulations, equivalence
     - PASS: chain flush with a capture through all 36 chains, BIST of 40 SRAMs, four-state reset at both levels;
       both levels equivalent
   * - tile, whole sign-off
     - SIGNOFF FAIL, 27 passed, failed on ``record`` alone: the recorded figures came from the old power window
       (``bench_steady_start_ns`` 47 against 1,012, ``power_mw`` 0.87 against 2.14 mW); setup +34.0 ps, hold +6.7 ps,
       drop 0.07% at 2.14 mW (``runs/signoff_tile.txt``)
   * - tile, shift and idle variants
     - shift 3.30 mW, drop 0.06% on VDD; idle 0.0125 mW
   * - top, whole sign-off with ``--record``
     - SIGNOFF FAIL, 26 passed: setup +18.3 ps, hold +7.1 ps, drop 1.08% on VDD and 1.12% on VSS at 200.7 mW,
       mutants with four control survivors as in R16, DRC, LVS, gate simulation. It failed on ``crossings``, whose
       entry for the static path from the chains' last AHB-clock flip-flop to ``scan_out`` named the flip-flop of the
       old netlist (``u_ahb.error_second``; now ``u_cdc.job_done_seen``), and on ``levels``, since the tile's run had
       failed; ``sdc`` stands open on its tool row at 524.6 ps (``runs/signoff_top.txt``)
   * - top, shift variant
     - 186.2 mW, drop 0.86% on VDD and 0.78% on VSS
   * - idle power (``scripts/measure_power.py``)
     - PASS: 2.375 mW idle against 39.33 mW at full load, 6.0%; the top draws 2.28 mW of it idle, against 8.35 mW
       before the root gate (R16)

Static drop at 1.25 times the heavier workload (the sustained one, 200.7 mW at the top): the top's 1.12% and the
tile's 0.07%, added and scaled, give 1.49% against the specification's 3%. Drop maps of the top from sign-off's
voltage files, drawn by ``scripts/drop_map.py``: ``runs/wre_top_drop_func.png`` and ``runs/wre_top_drop_shift.png``
(blue none, red the map's worst; macros grey).

After the release run, on the same build (R20b): the top's ``crossings`` check alone (``--only crossings``) passes,
11 of 11 items, with the static entry naming ``u_cdc.job_done_seen``. The tile's whole sign-off ran again with
``--record``, after ``runs/signoff.csv`` had taken the tile's new bench and power figures from a run of
``--only bench,power --record`` on the identical layout: SIGNOFF PASS, 27 checks
passed, ``record`` writing the figures (``runs/signoff_tile.txt``). The top's ``levels`` check alone then passes. The top
would so fail no check on these layouts; it is not signed off while ``sdc`` stands open on its ``tool:`` row, and
the release bars (``--release``) allow nothing open, so they were not run.

R21 Hold buffers of the top
---------------------------

R19b's 8,666 hold buffers (8.35% of cell area), itemized by ``make report-hold-buffers``
(``flow/scripts/report_hold_buffers.tcl``; each chain of hold buffers followed back through combinational cells to
its starts and forward to its endpoints), end on SRAM inputs for 70% of their area and start at a tile for 59%:

.. list-table::
   :header-rows: 1

   * - Start -> endpoints
     - R19b cells
     - R19b um2
     - R21c cells
     - R21c um2
   * - tile -> SRAM
     - 2,137
     - 177.3
     - 179
     - 15.5
   * - register and tile -> SRAM
     - 1,559
     - 113.8
     - 208
     - 16.6
   * - register -> scan input
     - 1,217
     - 74.5
     - 231
     - 17.4
   * - register, tile and deeper cones -> SRAM
     - 995
     - 69.7
     - 37
     - 3.0
   * - register -> SRAM
     - 948
     - 63.4
     - 66
     - 5.2
   * - port -> register data input
     - 504
     - 36.3
     - 326
     - 25.7
   * - all
     - 8,666
     - 622.2
     - 1,242
     - 100.4

Counted by stage, the tree stage left 2,171 hold buffers in R19b and global routing brought them to 7,891. Three
causes were found and each was taken out in a run of its own, judged at the tree and global-routing stages:

- R21a: the tiles take the core clock ahead of the root gate, and the tree left their registers 18.3 ps ahead of the
  top's at SS and 14.1 ps at FF. ``flow/scripts/top_tile_clock.tcl`` measures, after the tree is built, each tile's
  register arrival (pin arrival plus the clock tree path of its view) against the mean of the top's registers at both
  corners, tries each cell of ``TOP_TILE_CLOCK_DELAY_CELLS`` ahead of the tile's clock pin and keeps the one with the
  least residual: BUFx3 in the super-low threshold on five tiles and BUFx6f on three, residuals within 5.3 ps at SS
  and 2.8 ps at FF. Hold buffers 7.61% (8,044 cells), setup +18.6 ps, SLVT 16.5%.
- R21b: the global-route estimate put the clock nets' capacitance about a sixth above extraction of the routed top,
  whose clock nets are routed at a wider spacing (fitted from the routed top: 0.14 to 0.16 fF/um on M4 to M7 for
  clock nets, 0.16 to 0.21 for signal nets). Its clock arrivals were 7.4% (SS) and 8.2% (FF) late at the top's
  registers and 5.3% and 6.2% at the tiles' pins, so that the stage saw the tiles' outputs about 15 ps earlier
  against the top's registers at FF than extraction does. The stage's repair now scales clock-path derates by 0.937
  (``flow/scripts/top_grt_clock.tcl``); its hold misses before repair fell from -2,691.5 to -494.6 ps in total, but
  the count came to 7.52% (8,131 cells).
- R21c: that stage had found 86 ends missing the hold margin and inserted 5,728 hold buffers. The router's hold
  repair pads, besides the ends that miss the margin, every end that meets it narrowly. With padding off
  (``HOLD_PADDING = none``, ``tools/hold_padding.tcl``) the tree stage inserted 764, global routing 428 for 361 ends,
  and the routed repair 48: 1,242 cells, 1.45% of cell area. Setup +10.5 ps, hold +2.7 ps at FF in the flow's
  final report; flat timing passes (setup +5.6 ps at SS, hold +2.7 ps at FF, skew 41.2 ps at SS and 36.1 ps at FF).

Sign-off's ``slack`` and ``electrical`` checks alone on R21c then failed on two items: hold at FF by -0.3 ps at one
SRAM input (``u_tile7/res_data[63]`` to ``u_vstore.u_bank29.u_macro/wdata_in[63]``), which the routed repair had kept
at +1.8 ps rather than spend setup slack under its 15 ps setup margin, and the port-buffer rule at ``ahb_hsize[0]``
and ``ahb_hsize[2]``, whose inverters the tree stage's setup repair had merged into an OR3. R21d holds the ports'
buffers and inverters through the repairs of the tree and global-routing stages (``flow/scripts/top_port_cells.tcl``),
takes the hold margin from 3 to 6 ps, as the tile's, and the routed repair's setup margin from 15 to 10 ps, since the
flow and sign-off read setup 0.5 ps apart on R21c.

- R21d: hold 6 ps, routed setup margin 10 ps, port cells held. Sign-off's ``slack`` and ``electrical`` would pass on
  hold, but the clock report put the root buffer behind ``scan_clk_g4`` at 60.7 ps of input slew at SS in shift
  mode: the port's net read 11.7 fF against 9.5 fF on ``clk``'s, which runs down the same channel, with a jog of 7 um
  on M6 to a root buffer that the tree builder had placed aside from the channel's end.
- R21e: after the tree the cells that the clock ports drive, now the tree's root buffers, go again to the row place
  nearest their port (``flow/scripts/top_cts_root.tcl``, sourced by ``top_cts_repair.tcl``); the roots of
  ``scan_clk_g0`` to ``scan_clk_g3`` move from 48 um below their ports to 2.6 um. Worst clock-network slew 58.7 ps
  at SS (the AHB clock's root, functional mode) and 58.0 ps in shift mode, every pin under 60 ps at every corner
  and mode. The flow's final report: setup +11.8 ps at SS, hold +6.2 ps at FF. Sign-off's ``slack`` and
  ``electrical`` checks alone pass: setup +17.6 ps, hold +3.8 ps. Flat timing passes: setup +14.1 ps at SS, hold
  +6.2 ps at FF, core clock skew 37.4 ps at SS and 33.1 ps at FF with the SRAMs 10.0 ps after the registers' mean at
  SS. Hold buffers 1,546 cells, 124.0 of 6,871.8 um2 (1.80%); SLVT 15.6%; utilization 59.2%.

.. list-table:: The top before and after (flow figures; R19b from its release-run sign-off and flat timing)
   :header-rows: 1

   * - Figure
     - R19b
     - R21e
   * - hold buffers
     - 8,666 cells, 8.35%
     - 1,546 cells, 1.80%
   * - cell area
     - 7,455.4 um2
     - 6,871.8 um2
   * - SLVT
     - 19.1%
     - 15.6%
   * - setup, hold (sign-off)
     - +18.3 ps, +7.1 ps
     - +17.6 ps, +3.8 ps (``slack`` alone)
   * - flat setup at SS, hold at FF
     - +21.1 ps, +7.2 ps
     - +14.1 ps, +6.2 ps
   * - core clock skew, SS and FF
     - 51.8 ps, 40.2 ps
     - 37.4 ps, 33.1 ps
   * - tiles' registers before the top's at FF
     - 13.8 ps
     - within 2.8 ps (tree stage)

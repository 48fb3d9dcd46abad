Katoomba-WRE design specification
=================================

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes the combinational nets from them on readback. Each net value is a 32-bit
vector that covers 32 consecutive emulated cycles. The compiled netlist is a program of 4-input gates in levels. Eight
tiles evaluate the gates bit-parallel, and the top stores the program and the vectors, schedules the levels and
moves vectors between the banks and the tiles. The block is built in ASAP7 for 1.4 GHz (0.714 ns) at the SS corner
(0.63 V, 100 C).

This document and the Katoomba-WRE interface together are the specification of the block. The interface gives what
is seen at the ports and registers: formats, framing, register map, program rules, timing at the ports and resets.
This document gives the structure behind it, the floorplan, the clocking and the budgets. Where the two differ, the
interface holds.

Data flow
---------

A job has three steps, always in this order.

Load
   The trace-memory controller sends packets on the 256-bit load stream at the west edge. A header beat names the
   store (program or vectors), the tile, the first word and the beat count. A program beat is one instruction word
   for the tile's instruction bank. A vector beat is one word of each of the tile's four home banks, so it writes
   eight vectors in one cycle. Loading a tile's whole program takes 257 beats and its whole vector store 129, so
   filling all eight tiles takes 3,088 beats (2.2 us).

Evaluation
   After START, the scheduler runs every tile's program from word 0. It hands each tile one instruction word a cycle
   at four lanes. A word carries up to four EVALs and at most one fetch, which brings a bank word into the tile's
   window. Each lane reads four operands from the window, evaluates the truth table on all 32 bits and writes the
   result to the window and, when asked, to one of the tile's four home banks. Levels are separated by a global
   barrier.

Readback
   The readback unit reads the words named by up to four descriptors and sends them as one packet on the 256-bit
   waveform stream at the east edge, one beat a cycle while the host is ready. Then the job ends and the AHB unit
   raises ``JOB_DONE``.

The host configures and starts jobs over the 32-bit AHB-Lite port on ``hclk``. The interface describes the job
phases in its section "Jobs".

Units of the top
----------------

The top's units sit in the spine between the two memory rows. Every signal between them is on ``clk``, except where
the AHB side is named.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Unit
     - Function
     - Connects to
   * - ``wre_ahb``
     - AHB-Lite slave on ``hclk`` with the register map
     - ``wre_cdc`` (register values, status copies)
   * - ``wre_cdc``
     - Crossing between ``hclk`` and ``clk``. It turns an accepted START or BIST_START into a one-cycle pulse on
       ``clk`` and holds the job configuration and descriptors stable until the job ends. It mirrors the core's
       status into ``hclk`` as one word that carries the done events as toggles, so that a status read after
       ``JOB_DONE`` always sees the end-of-job values.
     - ``wre_sched``, ``wre_load``, ``wre_readback``, ``wre_mbist``
   * - ``wre_load``
     - Frames the load stream and writes instruction words (one data bus to all eight instruction banks, with a
       write strobe for each) or vector words (all 64 bits of one word in the tile's four home banks). Its
       ``ld_ready`` register can be high only while no job or BIST runs and the core is out of reset.
     - instruction banks, ``wre_vstore``
   * - ``wre_sched``
     - One program counter a tile. It reads each tile's instruction bank one cycle ahead of issue, drives the tile's
       instruction word and ``clk_en`` from registers, arbitrates fetches, keeps the level barrier, collects the
       tiles' ``err`` outputs and sequences the job (evaluation, then readback).
     - tiles, instruction banks, ``wre_vstore``, ``wre_xbar``, ``wre_readback``, ``wre_cdc``
   * - ``wre_xbar``
     - 32-to-8 operand crossbar in two register stages, a west half (banks of tiles 0, 1, 4 and 5) and an east half
       (banks of tiles 2, 3, 6 and 7)
     - ``wre_vstore`` (bank outputs), tiles (``opd_word``)
   * - ``wre_vstore``
     - The 32 vector banks with their write steering (tile result ports or load) and read steering (fetch or
       readback). Readback data returns exactly three cycles after the request.
     - tiles, ``wre_load``, ``wre_xbar``, ``wre_readback``
   * - ``wre_readback``
     - Reads the descriptors' words, one word of a tile's four home banks a beat. It issues a read only when its
       output buffer has room for every beat in flight, so it runs at one beat a cycle while ``wf_ready`` is high.
     - ``wre_vstore``, ``wre_sched``
   * - ``wre_mbist``
     - March test of all 40 SRAMs through the bank wrappers' test ports, in four groups of one tile pair each
     - instruction banks, ``wre_vstore``, ``wre_cdc``
   * - ``wre_top``
     - The reset pipeline, the two test clock muxes, and one reset register for each tile, placed next to it
     - every unit

An instruction bank serves BIST first, then a load write, then a read. These never meet in a legal sequence, because
``ld_ready`` is low while a job or BIST runs and the scheduler reads only during evaluation.

Every instance name is fixed: ``u_tile0`` to ``u_tile7``, ``u_imem0`` to ``u_imem7``, and ``u_reset``, ``u_ahb``,
``u_cdc``, ``u_load``, ``u_sched``, ``u_xbar``, ``u_vstore``, ``u_readback`` and ``u_mbist``. Scripts find objects
by these names.

The tile
--------

``LANES`` sets the lanes of every tile, and the same tile is hardened once and placed eight times. A tile contains:

- the window, 32 entries of 32 bits in flip-flops, with 4 x ``LANES`` read ports and ``LANES`` + 2 write ports (the
  lanes and the two halves of a fetched word)
- ``LANES`` lanes, each of which decodes its slot, reads four operands, evaluates the truth table and writes the
  result
- the home-bank write ports, which steer lane results to the four home banks
- the root clock structure: a test clock mux followed by one clock gate and its root buffer, ahead of every register
  of the tile

The tile registers every input in its first stage and drives every output from a register.

The lane pipeline has four stages. Cycle ``c`` is the cycle in which the word is at the tile's port.

=====  =====  ===============================================================================
Stage  Cycle  Work
=====  =====  ===============================================================================
D      c      decode the slots and register one-hot read selects, truth tables and controls
R      c+1    read four operands a lane from the window into operand registers
E      c+2    evaluate the truth table on all 32 bits into the result register
W      c+3    write the window and load the home-bank port registers
=====  =====  ===============================================================================

A result written in W at the end of ``c+3`` is in the window from ``c+4``, where the R stage of a word issued in
``c+3`` reads it. The same-tile result distance is therefore 3 cycles, one less than the specification's limit of 4.
R, E and W form the loop of window read, evaluation and write-back that the compiler's schedule fixes. Each is one
cycle and none can be split, so the window's read crossbar stays in R, and the spare cycle is held in reserve.

Fetch path
----------

A fetch goes from a bank to a tile through the crossbar's two stages. The steps are:

=====  ==========================================================================================
Cycle  Step
=====  ==========================================================================================
c-1    the scheduler arbitrates the banks and registers each bank's read controls and each tile's
       crossbar select
c      the word is at the tile's port (D), and the bank samples its read address at the end of the cycle
c+1    the bank's output settles, and stage 1 selects one of 16 banks within each half and registers it
c+2    stage 2 selects the half and registers the word in the spine below the tile
c+3    ``opd_word`` crosses the memory row into the tile, which writes the fetched halves into the window
       at the end of the cycle
c+4    a word issued in ``c+4`` reads them in its R stage
=====  ==========================================================================================

The fetch-to-use distance is therefore 4 cycles. Each of the three register stages before the tile has a reason:

- In ``c+1`` the SRAM alone takes 218 ps, 240 ps with the 10% derate of its typical-only view. With 21 ps of
  uncertainty, about 450 ps remain for a 16-to-1 select across half the die.
- A flat 32-to-1 select would bring every bank's word to both sides of the die's middle. That is 2,048 bank bits
  across the spine's cut, about 2,600 wires with the load and readback buses, against about 2,100 horizontal tracks
  on M4 and M6 in the 58 um spine. The two halves send only partial results across, 4 x 64 bits each way, so
  with the load and readback buses the cut carries about 1,100 wires.
- The tile boundary has its own budget of half a period on each side (see "Timing across the tile boundary"), so the
  word starts from a register in the spine below its tile.

A program must leave this distance between a word that fetches and the first word that reads the fetched value. The
interface gives the rule in its sections "Fetch timing" and "Program rules".

Level barrier and job sequencing
--------------------------------

A level-start word waits until every tile has reached its next level-start word or its END word, and until every word
issued before has retired. The distance follows from the bank write path of the level's last word, which is at the
tile's port in cycle ``c``:

=====  ====================================================================================
Cycle  Step
=====  ====================================================================================
c+3    W stage loads the tile's home-bank port registers
c+4    ``res_*`` are at the tile's port, and ``wre_vstore`` registers them at the end of the cycle
c+5    the bank writes at the end of the cycle
c+6    a fetch whose word is at the port in this cycle samples its address after the write
=====  ====================================================================================

The next level-start word therefore reaches the tiles at least 6 cycles after the last word of the previous level.
The fetched halves of that last word are in the window by ``c+5``, which the same distance covers. At
``LANES`` = 2 the last word's slots 2 and 3 issue one cycle after the word, so their writes retire one cycle later
and the barrier opens after 7 cycles. The scheduler counts retirement for each issued slot, not for each word.

Each level boundary costs 5 cycles over an unbroken stream. A set of G gates in L levels, spread evenly over the
tiles and with no fetches meeting on a bank, takes about G / (8 x ``LANES``) + 5 (L - 1) cycles. At four lanes, 4,096
gates in eight levels take about 163 cycles.

A job runs as follows:

1. An accepted START reaches ``wre_sched`` as a one-cycle pulse, and the job flags are cleared.
2. With ``EVAL_ENABLE`` set, the scheduler raises every tile's ``clk_en`` and opens the first level at once.
3. Evaluation ends when every tile is at END, the pipelines have drained and every bank write has retired.
4. The scheduler starts the readback unit and waits for its last beat to be taken.
5. The scheduler signals the end of the job, and the status mirror carries it to ``hclk`` with the job's figures.

When every tile waits at the barrier and some are at END while others are at a level-start word, the scheduler sets
``ERR_LEVELS``, issues nothing more, lets the words in flight retire and goes on to readback. A level-count mismatch
of any size is caught this way.

Throughput
----------

The engine issues 8 x ``LANES`` gates a cycle when the operands are in the windows, because the fetch rides in bits
24:16 of slots 0 to 2 and never takes a lane slot. A word always holds four instructions, and the scheduler hands a
tile one word every ceil(4 / ``LANES``) cycles.

=========  ===============  ================  =====================  =========================
``LANES``  Cycles per word  Gates per cycle   4,096-gate level set   Supported
=========  ===============  ================  =====================  =========================
4          1                32                128 cycles             yes
3          2                16                256 cycles             no
2          2                16                256 cycles             yes
=========  ===============  ================  =====================  =========================

``LANES`` = 3 is excluded. Three lanes issue three slots of a word and then one, so they run at the two-lane rate with
the area of three lanes. ``LANES`` is chosen from 4 and 2.

The testbench measures the figure as ``level_set_cycles`` in the sustained workload, from the set's first EVAL issue
to its last, both included. ``EVAL_CYCLES`` in the register map is the same figure for each job.

Clocks and modes
----------------

===================================  ==========  ==============================  ===============
Clock                                Period      Rising edges                    Mode and level
===================================  ==========  ==============================  ===============
``clk``                              0.714 ns    0                               ``func``, both
``hclk``                             2 ns        asynchronous to ``clk``         ``func``, top
``scan_clk_g0`` to ``scan_clk_g4``   10 ns       0, 2, 4, 6 and 8 ns             ``shift``, top
``scan_clk``                         10 ns       0                               ``shift``, tile
===================================  ==========  ==============================  ===============

=========  ===============================================================================================
Mode       Case analysis
=========  ===============================================================================================
``func``   ``test_mode`` = 0 and ``scan_en`` = 0
``shift``  ``test_mode`` = 1, and ``scan_en`` left free so that shift and capture paths are both timed
=========  ===============================================================================================

Shift group ``g`` (0 to 3) holds tiles ``2g`` and ``2g+1``, and group 4 is the top's own logic. Each tile's
``scan_clk`` is its group's clock. The 2 ns stagger spreads the shift current over five edges, and the paths between
groups are timed with those offsets.

Every clock has 21 ps of setup uncertainty and 8 ps of hold uncertainty. On-chip variation is a 5% derate on cell and
net delays, early and late, at both levels. The SRAMs have only a typical Liberty view, so their arcs carry a 10%
derate and their timing figures are estimates. Both modes are closed for setup and hold at SS and FF.

Clock structure
~~~~~~~~~~~~~~~

In each tile, a test clock mux selects ``scan_clk`` when ``test_mode`` is high, and one clock gate follows it. The
gate is enabled by ``clk_en`` or by the tile's reset, and its test enable is ``scan_en``. Every register of the tile
is behind that gate, and the gate is open during reset so that the tile's synchronous resets take effect.

The gate drives a super-low-threshold BUFx16f, which feeds the eight branch buffers of the tile's tree. The tree
builder puts a BUFx10 there, and its slew target does not reach that net. The BUFx10 left 63.7 ps of slew at the
branch inputs at SS, over the 60 ps limit, and the BUFx16f gives 50.5 ps (run R17). The tile's worst clock-network
slew at SS is 53.4 ps, at the scan clock input of its test clock mux (run R17).

In the top, one test clock mux selects ``scan_clk_g4`` or ``clk`` for the top's core registers, and a second selects
``scan_clk_g4`` or ``hclk`` for the AHB side. The core clock (``core_clock``) then drives one root clock gate
(``u_core_gate``), and its output ``core_clock_gated`` clocks every SRAM clock pin, the core registers of the top
that load on most cycles, and the clock gates of the rest. Gates on the wide register groups serve the scheduler's
word registers for each tile, the crossbar stages, the load and readback data registers and the job descriptor
registers. Unit gates serve the quiet control registers: the BIST unit, the BIST stages of the tiles with the compare
flags of the SRAM wrappers, the scheduler's job state, its evaluation registers with the program counters and the
arbiter, the crossbar's select pipeline, the store's readback request stage and the load unit's framing and write
strobes. Each unit gate is open in reset and while its unit has work in hand (see the integration notes for the
terms). The scheduler's word and arbiter gates and the crossbar's stage gates sit below the evaluation and select
gates, two deep under the root gate. The tiles take ``clk`` directly and keep their own root gates. Every clock gate
at both levels takes ``scan_en`` on its test enable, so every chain shifts.

A small set of registers stays on ``core_clock``, because it must run while the core sleeps:

=================================================  ==========================================================
Registers on the free core clock                   Reason
=================================================  ==========================================================
reset synchronizers into ``clk``, reset registers  they bring the core into and out of reset and open the gate
                                                   for it
request synchronizers of START and BIST_START      a request from ``hclk`` must be seen to wake the core
status handshake (core half) and status snapshot   status reads are served without waking the core; the
                                                   snapshot has its own gate and loads once a handshake
``ld_ready`` register                              it must fall before the gate closes and rise as it opens
hold-off counter and enable register               the gate's own control
=================================================  ==========================================================

The enable register is set in a cycle with activity and for 8 cycles after it. Activity is any of these:

===========================================  ===================================================================
Term                                         What it covers
===========================================  ===================================================================
``core_rst``                                 the core's reset, so that every synchronous reset acts
``ld_valid``                                 a beat offered, or waiting while a job or BIST holds ``ld_ready`` low
START or BIST_START request, synchronized    a request from ``hclk``, until its handshake has closed
scheduler's ``job_active``                   a job from its start pulse through ``job_done``: evaluation, tile
                                             clock enables, crossbar, bank writes and readback
BIST unit's ``bist_active``                  BIST from its start through the drain of its compare pipeline
===========================================  ===================================================================

The load unit, the readback and the crossings get no busy term of their own. Each of their pipelines starts from one
of these terms and ends within two edges after the term falls. The longest tails are the load's, from the last beat
taken to its bank write and ``LOAD_COUNT`` (and to ``LOAD_ERROR`` after a bad header), the done toggles of the
crossing after ``job_done`` and ``bist_done``, and the acknowledge register, which clears one edge after its
synchronized request falls. The 8-cycle hold-off covers these with a margin. A busy term of their own would be
implied by the terms above and could never be seen at the ports. The gate passes 9 edges after the last cycle with
activity and then stays closed, and the core holds still. The status snapshot reads only registers of the gated
domain, so a snapshot taken while the gate is closed is exact.

The enable comes straight from a register on the free clock, because the root gate sees the earliest clock of the
tree and leaves the enable path little time. ``ld_valid`` reaches that register through one OR gate, so a beat on a
closed gate waits one cycle: ``ld_ready`` is the same register condition ANDed with the next value of the enable, on
the free clock, and is high only in cycles whose closing edge passes the gate. A START or BIST_START waits one cycle
more in the synchronizer for the same reason. The gate opens on the first edge after ``core_rst`` rises and stays open
through the reset and the hold-off after it, so every synchronous reset of the core acts, on a closed gate one edge
later than ``core_rst`` itself. ``scan_en`` holds the gate open in shift. No path needs a timing exception.

Behind the root gate the other clock gates of the top are clocked about 215 ps ahead of the registers' mean arrival,
from which the port budgets count. With the regular-threshold gate and its 67 ps of enable setup, the path from
``ld_valid`` into the load unit's beat gate missed setup at SS by 11.3 ps (run R19). Every clock gate of the top is
therefore the super-low-threshold ICGx1, whose enable setup is 24 ps shorter. Release 1.2's 45 clock gate enables
had a worst setup slack of +20.9 ps at SS in the flow's final report (run R25). Release 1.3 has 52 gates, and
sign-off's gating checks pass with its setup checks.

The top's clock tree balances the tiles' clock pins, which carry each tile's own insertion delay, against the top's
registers, because core clock skew must stay within 120 ps across the hierarchy, between any two registers of the
engine. The SRAM clock pins are sinks of the same tree and are balanced with the registers. Hung on the nearest
buffers of a built tree instead, their 25 fF pins and long stubs slowed the trunk and spread the top's registers over
800 ps (run R8). A lead of 25 ps on the vector banks' write clocks, built by the tree builder, was tried in run R13d
and taken out again. Routing exposed 1,439 hold misses with it, and the setup repair that it called for raised SLVT
to 24.8% of the cells. Hold repair uses the delay cells HB1xp67 to HB4xp67 instead, which buy about twice the delay
for the area that BUFx2 buys (run R13c). With them, hold buffers came to 6.55% of the top's standard-cell area before
the root gate was built (run R13g).

The root gate left the branch behind it, which holds the top's registers and the SRAMs, later than the tiles' clock
pins, which take the clock ahead of it: the tiles' registers were clocked 18.3 ps before the top's at SS and 14.1 ps
at FF, and hold buffers rose to 8.35% of the top's cell area (run R19b). After the tree is built,
``flow/scripts/top_tile_clock.tcl`` measures each tile's register arrival (its clock pin plus the clock tree path of
its view) against the mean of the top's registers at SS and FF and puts the buffer from a short list that leaves the
least residual ahead of the tile's clock pin: BUFx3 or BUFx6f in the super-low threshold, about 22 ps at SS and 12 ps
at FF, with residuals within 5.3 ps at SS and 2.8 ps at FF (run R21a). Two causes in the flow were found with it. The
global-route estimate prices the tree's nets, which are routed at a wider spacing, about a sixth above extraction, so
the routing stage's repair scales clock delays by 0.937 (run R21b). And the router's hold repair pads, besides the
ends that miss the margin, every end that meets it narrowly: it had inserted 5,728 buffers for 86 ends. Without that
padding, with a hold margin of 6 ps, hold buffers are 1,546 cells and 124.0 um2, 1.80% of the top's 6,871.8 um2 of
standard cells, against the 7% target (run R21e). With the shift budgets counted from the registers that each scan
port reaches, the 110 behind the scan inputs fell to 5, and the released top has 1,279 cells, 1.44% (run R25).
``make report-hold-buffers`` itemizes them by start and endpoint and by the port buses behind them.

The top's flow and its sign-off count each port budget from the mean clock arrival at the top's own registers; flat
timing counts it from the mean over every register of the engine, tiles included, which comes about 24 ps later at
SS (run R54). The load port's paths into the load unit's beat registers lose that much in flat timing, and each
passes two or three hold cells that the tree and global-routing stages put in on estimated wires, with 30 ps or more
of hold in hand once the top is routed. A port trim stage after the routed repair therefore times the repaired top
flat with its tiles and takes one size off the largest hold cell of each path from the core clock's input ports that
is under 15 ps there, where every mode and corner keeps that end's hold at the 6 ps margin: 196 cells in run R54,
which took flat timing's setup at SS from -0.7 to +17.5 ps.

=======================================  ==================  ==================================================
Clock path at SS                         Insertion (ps)      Source
=======================================  ==================  ==================================================
tile, ``clk`` pin to its registers       169.7 to 210.1      the routed tile's clock report, with the derates,
                                                             mean 189.8 ps (run R17)
top, ``clk`` port to the sinks, routed   405.0 to 660.4      the routed top's clock report, with the derates,
                                                             mean 600.0 ps at the registers (run R21e)
engine, ``clk`` port to every register   584.8 to 622.2      flat timing of the top with its eight tiles,
                                                             mean 603.6 ps (run R21e)
=======================================  ==================  ==================================================

The early end of the top's range is a tile's clock pin, that of tile 3, which the tree reaches early by the tile's own
insertion. The late end is a vector bank's read clock. In flat timing at SS the tiles' registers are clocked 598.2 to
610.6 ps after the port, their means 601.1 to 607.9 ps, and the top's registers 584.8 to 622.2 ps, with a mean of
600.2 ps (run R21e).

Flat timing of the top with its eight tiles measures the skew across the hierarchy against the 120 ps. Over all
29,988 register and SRAM clock pins it reads 37.4 ps at SS and 33.1 ps at FF, and each tile's own skew is 5.7 ps at
SS (run R21e). The SRAMs' mean clock arrival is 10.0 ps after the registers' mean at SS and 8.8 ps at FF (run R21e).
Flat timing closes with a worst setup slack of +14.1 ps at SS and a worst hold slack of +16.4 ps at SS and +6.2 ps
at FF (run R21e).

The ``clk`` and ``scan_clk_g4`` ports each drive a small root buffer (BUFx4) ahead of their trees. Both pins sit
above the channel between tiles 1 and 2, and each port's wire runs about 80 um past the north tile row, down a
channel that holds no rows, before it reaches a buffer. A large root buffer there left the port's driver 66.5 ps of
slew at SS against the 60 ps limit (run R13e). A small root on every clock also moved the tiles' shift clocks and
doubled the hold misses at global route (run R13f), so only these two ports have one.

The seven clock port nets are routed at the minimum width with three times the minimum spacing on M4 and M5 and five
times on M6 and M7, which cuts their coupling: at three times on M7, ``hresetn``'s wire beside ``clk``'s coupled 2.8 of
its 11.9 fF and took the slew at the root buffer's input to 61.1 ps at SS (run R51a). Wider wires, the second width of each layer, had doubled the capacitance of the ``clk`` net and raised
the slew at its root buffer to 86.4 ps at SS (run R18). Before the tree is built, every cell that a clock port drives is
placed at the row place nearest its port, and after it so is the tree's root buffer. Placed by wire length alone, the
AHB clock mux stood 11 um aside from the end of the ports' channel and read 63.9 ps at its input (run R19), and the root
buffer behind ``scan_clk_g4``, 7 um aside, read 60.7 ps (run R21d). Those cells stand at the end of the row under the
channel's west side, so the ``clk``, ``hclk`` and ``scan_clk_g4`` pins are held to the first 2 um of the channel. With
``clk`` 8 um further east, the jog at the foot of its wire took its root buffer's input to 60.0 ps at SS (run R47a).
In the released top the worst clock-network slew at SS is 56.2 ps, at that input, and 51.3 ps in shift mode, with no
pin over 60 ps (release run R51).

Resets
~~~~~~

The interface specifies the resets in its section "Resets", with their minimum length of 24 ns. In outline:

- ``rst_n`` is synchronized into ``clk`` by eleven flip-flops, two that synchronize and nine that hold the core's
  reset back until core writes are refused in ``hclk``; ``hresetn`` by two. Their combination (``core_rst_pre``) is
  registered as ``core_rst_early`` and again as ``core_rst``, which every core unit uses as its synchronous reset.
- ``rst_n`` also reaches ``clk`` through two flip-flops alone, whose output holds the core's reset, once set, while
  ``rst_n`` is low: ``core_rst_early`` through ``core_rst_pre``, and ``core_rst`` by itself, because that copy of
  ``rst_n`` may fall one edge after ``hresetn``'s copy rises, when the first two have already dropped. So the release
  of ``hresetn`` cannot end a reset before the fall of ``rst_n`` has passed the eleven stages, and two overlapping
  resets act as one. The hold ends at the second or third edge after ``rst_n`` rises, before the eleven stages release
  the core, so it moves no entry or leave edge.
- Reset assertion is synchronized as well. ``ld_ready``'s register falls on ``core_rst_pre``, so ``ld_ready`` is low
  at the edge at which ``core_rst`` rises, and a beat taken at the edge before reaches its bank at the edge at which
  ``core_rst`` clears the load logic. The readback clears ``wf_valid`` on ``core_rst_early``, at that same edge, which
  the interface calls the core's entry into reset.
- Each tile's ``rst_n`` comes from its own register, placed next to the tile.
- In ``hclk``, ``hresetn`` resets the AHB unit through a two-stage reset synchronizer, and the core's own reset,
  synchronized into ``hclk`` by three flip-flops, clears the ``hclk`` halves of every handshake with the core. A reset
  through either input therefore shows in ``CORE_RESET``.
- ``rst_n`` also reaches ``hclk`` through two flip-flops of its own, because the core's reset state arrives there
  only after the core is in reset. Core writes get ERROR from the third or fourth ``hclk`` edge after ``rst_n`` falls,
  so the last one accepted ends by 8.08 ns after the fall (500 MHz - 1%), and the core enters reset at the 13th or
  14th ``clk`` edge, 8.48 ns after the fall at the earliest (1.4 GHz + 1%).
- A reset's fall reaches the registers of a running clock domain only through a synchronizer's first stage, with one
  exception: ``hresetn``'s reset synchronizer in ``hclk`` asserts at once, because the AHB unit must answer with
  ``ahb_hreadyout`` high and ``ahb_hresp`` low from the fall on. The AHB unit and the ``hclk`` halves of the crossing
  take its output as their synchronous reset, and the crossing's status copy behind the clock gate that it opens, so
  those registers may settle late at the first ``hclk`` edge after the fall, and are reset at the next. The bus
  outputs are held by the synchronizer's output itself; ``ahb_irq`` comes from a register of the unit.

Every register uses a synchronous reset or none, except the reset synchronizers, because the scan flip-flops of ASAP7
have no asynchronous reset.

Floorplan
---------

Data flows west to east along a horizontal spine through the middle of the die, from the load port on the west edge to
the waveform port on the east edge. The tiles sit in two rows with their ports facing the spine, and each tile's banks
sit between the tile and the spine, in a column as wide as the tile. The floorplan is that of run R13g, and the released
top (run R21e) uses it unchanged. Positions are measured from the core's south-west corner, and the die adds a margin of
1.08 um (four rows) on each side.

Outline
~~~~~~~

The core is square and holds the macros and the top's standard cells at 60% utilization. The cell area is the one that
the layout ends with, not the synthesized one. Placement, repair and the clock tree grew the top's 5,798 um2 of
synthesized cells (flip-flops counted at the size of their scan twins) 1.4 times by global route once the layout's
buffering against crosstalk noise was turned off (run R13a), and 2.2 times with it on (run R12). An outline sized
from the synthesized area missed its utilization (64.6% against 60% in run R8), so the core is now sized from the
area measured at global route.

=====================  ==============================  ==========
Content                Size                            Area (um2)
=====================  ==============================  ==========
tiles                  8 x 77.706 x 77.760 um          48,339
instruction banks      8 x 33.25 x 84.0 um             22,344
vector banks           32 x 8.36 x 33.6 um             8,989
top cells and taps     measured at global route, R13a  8,362
total                                                  88,034
core at 60%                                            146,723
=====================  ==============================  ==========

The square root of 146,723 um2 is 383.04 um. Rounded up to the row grid of 0.27 um, which the 0.054 um sites also
divide, the core is 383.13 um a side. With the margins the die is 385.29 um a side, 148,448 um2, within the outline
goal of 156,200 um2. Routed, the top holds 6,871.8 um2 of standard cells and 346.0 um2 of taps besides the macros,
59.2% of its 146,788.6 um2 core (run R21e).

Bands
~~~~~

====================  ================  ===========  ==================================================================
Band, north to south  Position (um)     Height (um)  Contents
====================  ================  ===========  ==================================================================
north tile row        305.37 to 383.13  77.76        tiles 0 to 3, ports facing south
strip                 304.59 to 305.37  0.78         no cells, beside the tiles' pins
north memory row      220.59 to 304.59  84.00        in each column an instruction bank and two stacks of two vector
                                                     banks
spine                 162.54 to 220.59  58.05        load unit at the west end, scheduler, crossbar, AHB unit and
                                                     crossings, readback unit at the east end
south memory row      78.54 to 162.54   84.00        as the north row, mirrored
strip                 77.76 to 78.54    0.78         as the north strip
south tile row        0 to 77.76        77.76        tiles 4 to 7, mirrored, ports facing north
====================  ================  ===========  ==================================================================

The tile sets the height of a tile row, and the instruction bank that of a memory row. The memory rows stand against
the spine. A strip of at least two rows separates each from its tile row, 0.78 um once the memory row is put on the
row grid, and is kept free of cells. Each tile's 501 pins face that strip, and cells there left the router more wires
than tracks at the tiles' edges (run R8). The spine takes the rest of the core, 383.13 - 2 x (77.76 + 0.78 + 84.00)
= 58.05 um. Its cells are placed at a density of 0.45, because clusters of muxes beside the tiles' and the SRAMs'
pins left the router more wires than tracks at 0.60 (run R8).

Four columns of 77.706 um, one for each tile, stand across the tile and memory rows, with channels of 10 um between
them. A column is as wide as its tile, since its memories with a 10 um gap need only 60.51 um. The channels are kept
free of cells beside the memory and tile rows, for the wires to the instruction banks' pins that face them. A column
holds its tile and, in the memory row:

====================  ==========  =====================================================================
Part, west to east    Width (um)  Placement
====================  ==========  =====================================================================
instruction bank      33.25       pins on its west edge, facing the channel or row end
gap                   0.54        ten sites, so that both neighbours can be moved onto the tracks
first stack           8.36        two vector banks, mirrored, pins facing east into the wide gap
wide gap              27.16       the wires to the first stack's pins
second stack          8.36        as the first, pins facing the next channel or the row end
====================  ==========  =====================================================================

Each stack stands against the spine and grows away from it, its two banks two rows apart, so it takes 67.7 um of the
84 um memory row. Four vector banks side by side left gaps of 1.5 um in which the router could not reach the pins
(2,794 markers, run R8b). In stacks of two, with the strips kept free, the top routes without a marker (run R8d).

Centred, the columns would leave about 21.1 um at each end of the rows. They are shifted instead so that they keep,
modulo 10.8 um, the phase that routed clean in run R8. The 10.8 um is the common period of the sites, the routing
tracks and the 5.4 um straps. At other phases the router left spacing markers on M4 at the vector banks' pins, in the
columns whose pin edges fell near a strap pair (run R13a). The west row end is therefore 18.954 um wide and the east
one 23.352 um, and column ``c`` starts at 18.954 + 87.706 ``c`` um.

The load unit's write data runs along the spine from its west end and branches north and south into each column's
memory row. Each tile's branch passes through 256 AND cells (``g_load_isolate``) that the one-hot write select of the
load unit enables, so that only the branch of the tile being written switches. The floorplan fences each tile's cells
in a strip of four rows of the spine, across its column and just outside the memory row's halo: tiles 0 to 3 at
217.35 to 218.43 um and tiles 4 to 7 at 164.70 to 165.78 um from the core's south edge. Left to the placer, each
cell would move towards the bank pins that it drives, and the bus would switch into all eight memory rows on every
beat.

Pins
~~~~

The SRAM pins lie on M4 along one edge of each macro, the west edge of an instruction bank and the east edge of a
mirrored vector bank, and the macros block M1 to M4. Each tile's 501 port wires cross its memory row vertically on
M5 and M7 above the macros.

==========  ======  ========================================================================
Edge        Pins    Ports
==========  ======  ========================================================================
west        259     load stream (``ld_*``), next to the load unit at the spine's west end
east        259     waveform stream (``wf_*``), next to the readback unit at the spine's east end
north       178     AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan clocks, test controls
                    and scan chains, above the channels between tiles and the row ends
south       0
==========  ======  ========================================================================

The north pins share about 64 um of edge (the three channels and the two row ends, less 1 um beside each tile),
about 0.36 um apart, and reach the spine down the channels.

Signals route on M1 to M7 in the top and M1 to M6 in the tile. M8 and M9 carry only power (see "Power grid and IR
drop").

The load unit's beat gate (``u_load.u_beat_gate``) is fixed 50 um from the core's west edge in the middle of the
spine before the first global placement. Its enable comes from ``ld_valid`` in the cycle that it gates, and the gate
sees the clock about 230 ps before its 257 registers, so the port has about 100 ps to reach the enable at SS. The
registers' centroid lies there, and the fixed gate draws the enable's logic next to the west pins. Placed by wire
length alone, the gate once went 190 um east with the load unit's control and its enable missed by 32 ps (run R42).

Tile floorplan
~~~~~~~~~~~~~~

The tile's core is sized from the cell area of its scan netlist at 62% utilization, with 12% added for the buffers,
resizing and clock tree of the layout (run R5). That gives a core of 75.546 x 75.600 um (5,711 um2) and an outline
of 77.706 x 77.760 um. Routed, the tile holds 3,540.7 um2 of standard cells and 28.7 um2 of taps, 62.5% of the core
(run R17). Every port is on the south edge, which faces the spine in the north row and, mirrored, in the south row.
The 501 pins take the 77.7 um edge at about 0.15 um apart, about every third M5 track.

The window and the lanes are bit-sliced. Bit ``b`` of every entry, every read port and every lane lies in slice
``b``, and the 32 slices run east to west across the tile, each about 2.4 um (eight to nine rows) tall. The lanes'
decode, select and result registers sit along the port edge. Only selects, truth tables, fetched bits and results run
north and south across the slices. At four lanes with one-hot selects that is about 950 signals: 512 read selects,
192 write selects, 64 truth-table bits, 64 fetched bits and 128 result bits. The window's read crossbar is therefore
wire-bound, and the 62% utilization leaves room for it.

Timing across the tile boundary
-------------------------------

Every tile input is registered in the tile's first stage, and every output comes from a register. Each side of the
boundary gets 50% of the period, 357 ps, measured from the mean clock arrival at the registers. The uncertainty and
the register's setup come out of the receiving side.

==================================  ====================================  =====================================
Path                                Top side (357 ps)                     Tile side (357 ps)
==================================  ====================================  =====================================
``ins_*``, ``clk_en``, ``rst_n``    scheduler or reset register in the    up to 75 um to the D stage, with the
                                    spine, across the 84 um memory row    slot decode
``opd_*``                           crossbar stage 2 in the spine,        up to 75 um to the window's write
                                    across the memory row                 enables
``res_*``, ``err``                  across the memory row to the          W-stage port registers, up to 75 um
                                    bank write or error register          to the port
==================================  ====================================  =====================================

The longest wire is therefore about 84 um of memory row plus up to 75 um inside the tile, about 160 um. On M5 the
platform's layer values give 19.3 ohm and 0.172 fF per um, so 84 um is 1.6 kohm and 14 fF with an Elmore delay of
about 12 ps, and 160 um unbuffered is about 42 ps. By the slow corner's Liberty table, the smallest register drives
that load in about 170 ps, about half of the top's 357 ps, and a buffer after it shortens that. The tile's side has
about 300 ps after uncertainty and setup for 75 um of wire and the slot decode.

Port budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =====================  ====================
Ports, inputs and outputs              Outside the block      Inside, less 21 ps
=====================================  =====================  ====================
load stream (``ld_*``), west           45%, 321 ps            372 ps
waveform stream (``wf_*``), east       40%, 286 ps            407 ps
AHB-Lite (``ahb_*``), north            1 ns of 2 ns           979 ps
=====================================  =====================  ====================

The load unit's input registers and ``ld_ready`` register sit at the spine's west end next to the pins, and the
waveform output registers at the east end, so each port path is a few micrometres of wire. The AHB pins are about
160 um from the spine, down a channel past a tile row and a memory row, which the 1 ns budget covers easily.

Power grid and IR drop
----------------------

Static IR drop must stay within 3% per rail at 1.25 times the power of the heavier workload. That is 2.4% at the
workload's own power, and the hierarchy shares it, since the drops of the two levels add.

=====  =========  ==================================================================================
Level  IR share   Path
=====  =========  ==================================================================================
tile   0.6%       from the tile's M6 supply pins to its cells
top    1.8%       from the bumps to the tiles' pins, the top's cells and the SRAMs, carrying every
                  tile's and SRAM's current
sum    2.4%       3% / 1.25
=====  =========  ==================================================================================

At 0.70 V, the supply of the top's drop analysis, the shares are 4.2 mV for the tile and 12.6 mV for the top. The tile's
grid is M1 and M2 rails along the rows with M5 and M6 straps at 5.4 um pitch, and its M6 straps are its supply pins. Its
own sign-off measured 0.043% on the layout of run R5b, well within its share. Run R17 changed only the tile's clock
root, and the released tile has the same grid.

The top repeats the tile's M6 pattern and keeps every M5 strap of it, with one more between each two, so that the tiles'
M6 pins and the top's straps form one grid. It carries the current of every tile and SRAM from the bumps. The early
estimate counts 4 mW for each SRAM, 20 mW for each tile and 0.2 toggles a cycle for the top's cells, 362.9 mW in all
(run R7). At 0.70 V that is about 520 mA, or about 21 mA for each of the 25 VDD bumps of the 7 x 7 array that fits the
385.29 um die at 50 um pitch. The grid widens layer by layer towards the bumps:

======  =========================================  ==============================================================
Layer   Straps                                     Reason
======  =========================================  ==============================================================
M1, M2  rails of 0.018 um along the rows           the cells' own supply, as in the tile
M5      0.12 um at 2.7 um pitch, and at 1.08 um    the rails of a row that ends at a macro's halo reach a strap
        over the SRAMs                             within 2.7 um, and a vector bank draws its 4 mW through an
                                                   outline 8.36 um wide, which the core's pitch crosses only a
                                                   few times
M6      0.288 um at 5.4 um pitch                   the tile's pattern, which holds its supply pins
M7      0.544 um at 5.4 um pitch                   joins the tiles' M6 straps and spreads the current of the wide
                                                   straps above
M8      VDD and VSS pairs of 2.0 um, 1.0 um        the widest strap that the layer allows
        apart, every 10 um, one on each bump row
M9      VDD and VSS pairs of 4.0 um, 1.0 um        with the M8 pairs, each 16 um pad lies over a crossing of its
        apart, every 10 um, one on each bump       own net's straps
        column
======  =========================================  ==============================================================

Since M8 and M9 carry nothing but power, their pairs can take 5 um and 9 um of every 10 um. The widths were set by the
early IR run on the placed top with a stand-in tile, at the estimated power with the bumps as sources. It gave 1.26%
on VDD and 1.33% on VSS against the top's 1.8% (run R7). The vector banks were the bottleneck there, and M5 straps of
their own halved the drop below M7. The whole sign-off of the routed top of run R8 measured 1.50% (run R9).

With M5 at the tile's 5.4 um pitch, the sign-off of the routed top of run R13g measured 1.877% on VDD, over the top's
share (run R16). Its worst point lay at the east end of a row that ends at a vector bank's halo. The next VDD strap
lay beyond the row's end, so the 18 nm rails, about 28 ohms a micron together, carried the row's last 4.7 um alone
(run R17a). The layout has many such row ends beside the 40 macros, because the tile's strap pitch takes no account
of the macros' positions. The M5 straps at 2.7 um brought the drop of that database to 1.19% in the project's own
analysis (run R17a), and the routed top of run R18b, whose grid the released top keeps, reads 1.07% in the same
analysis (run R18). Sign-off reads the released top's drop at 1.07% on VDD and 1.11% on VSS at 200.4 mW, and 0.87%
and 0.79% in shift at 195.3 mW, each tile counted at its shift power (release run R28).

The split is checked separately for the sustained workload (activity from test=workload) and for shift (activity from
the shift simulation). Each SRAM counts 4 mW, 160 mW for the 40 SRAMs. The SRAM views also charge a placeholder
1.345 pJ on each clock edge, which would be added to the 4 mW. Power and IR runs therefore use run-time copies of the
two views with that placeholder removed, with pins and timing unchanged. SRAM power figures are estimates.

Scan
----

Each tile has four chains and the top four, so there are 36. Tile ``t`` drives chains ``4t`` to ``4t+3``, so group
``g`` holds chains ``8g`` to ``8g+7``, and chains 32 to 35 are the top's and form group 4. Group ``g`` shifts on
``scan_clk_g<g>``, whose edge comes ``2g`` ns into the 10 ns tester period, so the five groups shift 2 ns apart. No
chain leaves its shift group, and no chain ends on a synchronizer's first stage. Synchronizer first stages and reset
synchronizers are not scanned, which leaves 13 of the top's registers off the chains.

No shift edge may clock more than a quarter of the scan flip-flops. Each group shifts on its own edge, so a group's
share is its flip-flops over the total. The counts below are the scan flip-flops and chains of the routed tile (run
R17) and top (run R21e; its chains are those of R19b, since scan is stitched at placement, which R21 kept).

====================  ===============  ======================================  =======
Group                 Scan flip-flops  Chain lengths                           Share
====================  ===============  ======================================  =======
0 to 3, a tile pair   2 x 2,835        709, 709, 709 and 708 in each tile      18.9%
                      = 5,670
4, the top            7,394            1,849, 1,849, 1,849 and 1,847           24.6%
total                 30,074
====================  ===============  ======================================  =======

A tile pair can never exceed a quarter, since it holds a quarter of the tiles' flip-flops. Only the top's group is
bounded. With F flip-flops a tile, the top may hold at most 8F / 3, which is 7,560 at 2,835 a tile, 166 more than it
has. One load of the longest chain takes 18.5 us at 100 MHz.

The chains are stitched by location during placement. In each of the top's chains, the flip-flops on the AHB clock
come after those on the core clock (runs R13f and R13g). In shift mode the AHB side's shallow tree clocks its
flip-flops about 280 ps before the core's, so a link from one of them into a core flip-flop needed that much hold
padding (run R13b), while links the other way are safe. In the routed top of run R13g all 203 scan flip-flops on the
AHB clock were the last 203 of chain 33.

``scan_en`` may change only in a quiet tester period, one with no scan clock edge, within 1 ns of its start. It then
has at least 9 ns to reach every scan enable and clock-gate test enable of group 0, and ``2g`` ns more for group
``g``. The shift-mode constraints time it that way, to groups 1 to 4 as a path of two periods. The Katoomba-WRE
interface gives the protocol in its section "Scan test", and the Katoomba-WRE integration notes give the tester's
sequence in their section "Test protocol".

Spare cells
-----------

Both levels carry spare cells for changes in the metal layers alone. They are grouped in clusters of 20 cells, two
rows tall and 5.08 um wide, and every cluster holds the same mix. The mix is what a two-bit register with its write
enable, synchronous clear and read term needs: the flip-flops hold QN only, so inverters restore polarity, NAND and
NOR gates form the enable, clear and select terms, and the AND-OR and OR-AND gates each make a hold-or-load term in
one cell. Two of the four flip-flops are the scan twins that the design's registers use, so that a new register bit
can join a chain by metal; the other two serve bits that stay off the chains, such as a synchronizer stage. Every
spare is a regular-threshold cell, the threshold that both levels use most.

====================  =====  ==========================================================
Cell                  Count  Typical use in a change
====================  =====  ==========================================================
``SDFHx1``            2      register bit that joins a chain
``DFFHQNx1``          2      register bit off the chains
``NAND2x1``           3      write enable, select and mux terms
``NOR2x1``            3      clear terms
``INVx1``             3      polarity, after QN
``AO21x1``            1      load-or-hold term
``OA21x2``            1      clear with priority
``XOR2x1``            1      toggle, parity or compare
``BUFx2``             1      drive of a long net, or hold delay
``TIEHIx1``           1      tie of the inputs that idle high
``TIELOx1``           2      ties of the inputs that idle low
====================  =====  ==========================================================

A cluster takes 2.537 um2. Every input of a spare is tied, and each of the three tie cells drives 12 inputs, under
the top's fanout limit of 16. The flip-flops' data, clock, scan enable and scan input are tied low, so they load no
clock tree and draw only leakage, and their outputs, like every spare output, drive nothing. They are on no chain
until a change uses them.

The flow places the clusters as fixed instances after the power grid and before the first global placement, so the
design places round them. A cluster goes in two adjacent rows clear of taps, macros, their halos, keep-outs and the
isolation fences. The clusters start from a diagonal lattice whose diamonds cover the core at the reach less 2 um.
Each lattice point takes the nearest free spot within half the pitch, every point of the rows still out of reach gets
a cluster of its own, and a cluster that only covers points which another already reaches is dropped. The reach is
measured from every row's cell area, whether or not cells are later placed there. Every spare except the flip-flops
is marked dont-touch, as are the tie nets, so repair, the tree and buffer removal leave them alone. The flip-flops
are kept free of that mark because the tree builder stops on a dont-touch flip-flop. They have no timing path, so
repair does not size them, and being fixed, nothing moves them.

=========================  ===========================  ============================
Item                       Tile                         Top
=========================  ===========================  ============================
reach rule                 20 um                        30 um
lattice pitch              18 um                        28 um
clusters                   16                           79
spare cells                320                          1,580
spare area                 40.6 um2, 1.1% of cells      200.4 um2, 2.6% of cells
=========================  ===========================  ============================

The top's share is above the tile's because its cell rows are split by 40 SRAMs and eight tiles into the spine, the
memory rows' cell areas and the channels between tiles, and every piece needs a cluster within reach, while the top's
cells fill only about a seventh of those rows. The spares add 0.7 points to the tile's utilization and 0.14 points to
the top's. Their leakage is read from the sign-off power run's instance table by ``scripts/power_breakdown.py``, and
the README gives it with the run.

Equivalence leaves the spares out by name. They are added to the netlist by the layout flow, not by the RTL, so the
project's own proof strips every instance and net named ``spare_*`` from its copy of the final netlist, and fails if
a stripped cell drives a net that design logic reads. A spare is therefore never matched to design logic. The
sign-off command's own checks read the final netlist with the spares in it, where they drive nothing.
``make check-spares`` reads each routed level, counts the clusters and cells by kind, confirms that every spare is
fixed, tied and unloaded and unchanged since placement, and measures the worst distance from any standard cell to its
nearest cluster.

Size
----

The table sets the specification's estimates against the measured counts of both levels. Cells are standard cells
without taps, fill and decaps, and registers include the 11 of the top that are not scanned.

=====================  ===========================  ==========================  =====================
Item                   Tile (4 lanes)               Top                         Whole block
=====================  ===========================  ==========================  =====================
estimate               30,000 cells                 34,000 cells                274,000 cells
synthesized            about 19,800 cells (run R1)  37,184 cells, of which 48
                                                    are tiles and SRAMs (run
                                                    R19b)
registers              2,835                        7,405                       30,085
routed cells           23,635 (run R17)             49,558 (run R21e)           238,638
routed cell area       3,540.7 um2                  6,871.8 um2                 35,197 um2
SLVT cells             69, 0.3%                     7,713, 15.6%
hold buffers           460 cells, 42.3 um2, 1.19%   1,546 cells, 124.0 um2,
                                                    1.80% (run R21e)
taps                   983                          11,864
core                   75.546 x 75.600 um           383.13 x 383.13 um
utilization            62.5%                        59.2%
=====================  ===========================  ==========================  =====================

``LANES`` was set from 4 and 2 to come nearest 30,000 cells a tile, and 4 is nearest. The tile came out about a
third under the estimate, because the window's sixteen read ports are AND-OR trees over one-hot selects (run R1), and
the planned size is corrected, never padded. Each level fits the sign-off command's capacity of about 110,000
synthesized cells, and the specification's cell ceilings are twice each estimate.

Power intent
------------

The block has one supply, VDD and VSS, and no power switching. Idle standard-cell power, with the core clock running
and no job, must be within 15% of full-load power. Each tile's root clock gate is closed while the tile is idle: its
``clk_en`` is high only from the job's start until the end of evaluation, and the gate also opens during reset. The
top's root gate closes 9 cycles after the core's last activity and stops the top's core tree, its registers and the
SRAM clock pins (see "Clock structure"). What remains clocked while idle is the free part of the core tree up to the
root gate and the tiles' root gates, the few registers listed there, and the AHB side. The figure is measured by
two power runs, with activity from test=idle and from test=workload. The SRAMs' 4 mW each is outside this target.
In the release run of release 1.3 (R40) the engine's standard cells draw 33.43 mW at full load and 1.722 mW idle
(5.2%), the top's cells 16.35 and 1.62 mW of that; the top's macros, its 40 SRAMs and eight tiles, add 178.6 mW at full
load. Release 1.2 drew 38.93 mW (R28).

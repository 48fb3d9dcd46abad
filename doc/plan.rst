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
- the root clock structure: a test clock mux followed by one clock gate, ahead of every register of the tile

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
  across the spine's cut, about 2,600 wires with the load and readback buses, against about 1,640 horizontal tracks
  on M4 and M6 in the 45 um spine. The two halves send only partial results across, 4 x 64 bits each way, so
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

In the top, one test clock mux selects ``scan_clk_g4`` or ``clk`` for the top's core registers, and a second selects
``scan_clk_g4`` or ``hclk`` for the AHB side. The top has no other clock logic except clock gates on its wide register
groups with a common enable: the scheduler's word registers for each tile, the crossbar stages, the readback buffer
and the descriptor registers. Every clock gate at both levels takes ``scan_en`` on its test enable, so every chain
shifts.

The top's clock tree balances the tiles' clock pins, which carry each tile's own insertion delay, against the top's
registers, because core clock skew must stay within 120 ps across the hierarchy. The SRAM clock pins are sinks of the
same tree, balanced with the registers. The review had planned to hang them about 30 ps early, after the tree was
built, so that the SRAM inputs would need fewer hold buffers (50 ps of hold against about 40 ps of a register's
clock-to-output at FF). Hung on the nearest buffers of a built tree, their 25 fF pins and long stubs slowed the trunk
and spread the top's registers over 800 ps (runs, R8). With the SRAMs balanced, hold repair came to 7.7% of the top's
standard-cell area, over the 7% target, which the next layout has to win back.

Resets
~~~~~~

The interface specifies the resets in its section "Resets", with their minimum length of 24 ns. In outline:

- ``rst_n`` and ``hresetn`` are each synchronized into ``clk`` by three flip-flops. Either one puts the core in reset,
  through one more register that every core unit uses as its synchronous reset.
- Reset assertion is synchronized as well. ``ld_ready`` falls from its register one cycle before the load logic enters
  reset, so no beat is taken while the logic behind the port is in reset.
- Each tile's ``rst_n`` comes from its own register, placed next to the tile.
- In ``hclk``, ``hresetn`` resets the AHB unit through a two-stage reset synchronizer, and the core's own reset,
  synchronized into ``hclk``, clears the ``hclk`` halves of every handshake with the core. A reset through either
  input therefore shows in ``CORE_RESET``.

Every register uses a synchronous reset or none, except the reset synchronizers, because the scan flip-flops of ASAP7
have no asynchronous reset.

Floorplan
---------

Data flows west to east along a horizontal spine through the middle of the die, from the load port on the west edge
to the waveform port on the east edge. The tiles sit in two rows with their ports facing the spine, and each tile's
banks sit between the tile and the spine.

====================  ===========  =========================================================================
Band, north to south  Height (um)  Contents
====================  ===========  =========================================================================
north tile row        75           tiles 0 to 3, ports facing south, 10 um channels between them
north memory row      84           below each tile, its instruction bank and four vector banks side by side
spine                 45           load unit at the west end, scheduler, crossbar, AHB unit and crossings,
                                   readback unit at the east end
south memory row      84           as the north row, mirrored
south tile row        75           tiles 4 to 7, mirrored, ports facing north
total                 363
====================  ===========  =========================================================================

The instruction bank (84.0 um) sets the memory row's height, and the tile sets the tile row's height.

The outline is derived from the content at 60% utilization:

=======================  ============================  ==========
Content                  Size                          Area (um2)
=======================  ============================  ==========
tiles                    8 x 75 x 75 um                45,000
instruction banks        8 x 33.25 x 84.0 um           22,344
vector banks             32 x 8.36 x 33.6 um           8,989
top cells                34,000 cells                  about 4,000
total                                                  80,333
outline at 60%                                         133,889
=======================  ============================  ==========

The square outline is therefore about 366 um a side. The stack of 363 um fits with 3 um to spare, which goes to the
spine. The tile row is 4 x 75 um plus three 10 um channels, 330 um, which leaves 18 um at each end. One column of the
memory row holds 33.25 um of instruction bank and 4 x 8.36 um of vector banks, 66.7 um of the tile's 75 um, so 8.3 um
of each column plus the 10 um channel are left for routing past the macros. The outline is set at RTL freeze from the
first placed areas.

The SRAM pins lie on the macros' west edges on M4, and the macros block M1 to M4. Each tile's 501 port wires
cross its memory row vertically on M5 and M7 above the macros.

==========  ======  ========================================================================
Edge        Pins    Ports
==========  ======  ========================================================================
west        259     load stream (``ld_*``), next to the load unit at the spine's west end
east        259     waveform stream (``wf_*``), next to the readback unit at the spine's east end
north       178     AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan clocks, test controls
                    and scan chains, above the channels between tiles and the row ends
south       0
==========  ======  ========================================================================

The north pins share 66 um of edge (three channels and two row ends), about 0.37 um apart, and reach the spine down
the channels.

Signals route on M1 to M7 in the top and M1 to M6 in the tile. M8 and M9 carry only power. They are fed from a bump
array of 50 um pitch over the whole outline with VDD and VSS alternating, which gives about 7 x 7 bumps. The tile's
grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6 straps. The top's grid adds M7, M8 and M9
straps and macro grids over the SRAMs. The width of the M8 and M9 straps comes from an early IR run at the estimated
power with the bumps as sources, before the outline is frozen.

Tile floorplan
~~~~~~~~~~~~~~

The tile is near-square at 62% utilization, about 75 um a side (5,625 um2 of core, 3,490 um2 of cells for 30,000
cells). Every port is on the south edge, which faces the spine in the north row and, mirrored, in the south row. The
501 pins take 75 um at about 0.15 um apart, about every third M5 track.

The window and the lanes are bit-sliced. Bit ``b`` of every entry, every read port and every lane lies in slice
``b``, and the 32 slices run east to west across the tile, each about 2.3 um (eight to nine rows) tall. The lanes'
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

The split is checked separately for the sustained workload (activity from test=workload) and for shift (activity from
the shift simulation). Each SRAM counts 4 mW, 160 mW for the 40 SRAMs. The SRAM views also charge a placeholder
1.345 pJ on each clock edge, which would be added to the 4 mW. Power and IR runs therefore use run-time copies of the
two views with that placeholder removed, with pins and timing unchanged. SRAM power figures are estimates.

Scan
----

Each tile has four chains and the top four, so there are 36. Tile ``t`` drives chains ``4t`` to ``4t+3``, so group
``g`` holds chains ``8g`` to ``8g+7``, and chains 32 to 35 are the top's and form group 4. No chain leaves its shift
group, and no chain ends on a synchronizer's first stage. Synchronizer first stages and reset synchronizers are not
scanned.

No shift edge may clock more than a quarter of the scan flip-flops. Each group shifts on its own edge, so a group's
share is its flip-flops over the total:

=======================  =====================  ==========================  ==========================
Group                    Scan flip-flops        Share, top at 4,500         Share, top at 6,000
=======================  =====================  ==========================  ==========================
0 to 3 (a tile pair)     2 x 2,500 = 5,000      20.4%                       19.2%
4 (top)                  4,500 to 6,000         18.4%                       23.1%
total                    24,500 to 26,000
=======================  =====================  ==========================  ==========================

A tile pair can never exceed a quarter, since it holds a quarter of the tiles' flip-flops. Only the top's group is
bounded: with F flip-flops a tile, the top may hold at most 8F / 3, which is 6,667 at 2,500 a tile. The tile chains
are about 625 flip-flops long and the top's 1,125 to 1,500, so one load of the longest chain takes 15 us at 100 MHz.

Size estimates
--------------

======================  =================  ========================  ==========================  =================
Item                    Tile (4 lanes)     Top                       Whole block                 Source
======================  =================  ========================  ==========================  =================
cells                   30,000             34,000                    274,000                     specification
scan flip-flops         about 2,500        about 4,500 to 6,000      about 24,500 to 26,000      derived above
area                    5,625 um2 core     about 134,000 um2 core                                derived above
first synthesis         19,800 cells,      35,276 cells,             193,676 cells,              runs R1, R6
                        2,835 flip-flops   about 7,400 flip-flops    about 30,080 flip-flops
======================  =================  ========================  ==========================  =================

The "first synthesis" row comes from the synthesis records in the runs. ``LANES`` was set from 4 and 2 to come
nearest 30,000 cells a tile, and 4 is nearest. The tile's flip-flops came out above the estimate and the top's
above its range, so the top's share of scan flip-flops, about 24.6%, is close to the quarter that bounds it. If the tile is still off with ``LANES`` set, the planned
size is corrected, never padded. Each level fits the sign-off command's capacity of about 110,000 synthesized cells,
and the specification's cell ceilings are twice each estimate.

Power intent
------------

The block has one supply, VDD and VSS, and no power switching. Idle standard-cell power, with the core clock running
and no job, must be within 15% of full-load power. Each tile's root clock gate is closed while the tile is idle: its
``clk_en`` is high only from the job's start until the end of evaluation, and the gate also opens during reset. The
top's clock gates hold the wide register groups still when their enables are off. What remains clocked while idle is
the top's clock tree, its ungated registers, the tiles' root gates and the SRAM clock pins. The figure is measured by
two power runs, with activity from test=idle and from test=workload. The SRAMs' 4 mW each is outside this target.

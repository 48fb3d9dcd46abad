Katoomba-WRE integration notes
==============================

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. You place it as one hard block,
``wre_top``, for each trace-memory channel. The ASIC carries four of them. An engine contains eight hardened
gate-evaluation tiles (``wre_tile``, instances ``u_tile0`` to ``u_tile7``) and 40 SRAMs. It is built in ASAP7 for
1.4 GHz at the SS corner (0.63 V, 100 C). The engine takes loads from the trace-memory controller on a 256-bit
stream, sends selected nets to the host DMA on a second 256-bit stream, and is configured and started over a 32-bit
AHB-Lite port.

The ports, formats, registers and resets are specified in the Katoomba-WRE interface. The floorplan, clocking and
budgets are derived in the Katoomba-WRE design specification. These notes give what you need to place, connect,
time, power and test the engine.

The engine is not signed off yet. Slack, utilization, clock latency and the other figures measured on the layout
are kept in the run table (Katoomba-WRE runs) and in the table "Targets and results" of the README. Take them from
there for the build that you receive.

Views
-----

The views are built by make from a checkout of the repository. The tile is built first, because the top is
synthesized and laid out with the tile's views.

.. list-table::
   :header-rows: 1
   :widths: 20 32 32 16

   * - View
     - Tile
     - Top
     - Make target
   * - GDS
     - ``build/wre_tile/final/wre_tile.gds``
     - ``build/wre_top/final/wre_top.gds``
     - ``final-tile``, ``final-top``
   * - DEF
     - ``build/wre_tile/final/wre_tile.def``
     - ``build/wre_top/final/wre_top.def``
     - ``final-tile``, ``final-top``
   * - Netlist
     - ``build/wre_tile/final/wre_tile.v``
     - ``build/wre_top/final/wre_top.v``
     - ``final-tile``, ``final-top``
   * - SPEF
     - ``build/wre_tile/final/wre_tile.spef``
     - ``build/wre_top/final/wre_top.spef``
     - ``final-tile``, ``final-top``
   * - SDC of the layout
     - ``build/wre_tile/final/wre_tile.sdc``
     - ``build/wre_top/final/wre_top.sdc``
     - ``final-tile``, ``final-top``
   * - LEF abstract
     - ``build/wre_tile/views/wre_tile.lef``
     - ``build/wre_top/views/wre_top.lef``
     - ``views-tile``, ``views-top``
   * - Liberty, one file a corner
     - ``build/wre_tile/views/wre_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``build/wre_top/views/wre_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views-tile``, ``views-top``
   * - SDC, functional mode
     - ``build/handoff/wre_tile/wre_tile_func.sdc``
     - ``build/handoff/wre_top/wre_top_func.sdc``
     - ``handoff``, from ``constraints/wre_tile_func.sdc`` and ``constraints/wre_top_func.sdc``
   * - SDC, shift mode
     - ``build/handoff/wre_tile/wre_tile_shift.sdc``
     - ``build/handoff/wre_top/wre_top_shift.sdc``
     - ``handoff``, from ``constraints/wre_tile_shift.sdc`` and ``constraints/wre_top_shift.sdc``

Run ``make tile`` to take the tile from synthesis to its views, with its reports and checks. Then run
``make final-top`` and ``make views-top``. The top's views are written by the same step as the tile's, with the same
rules. A stage runs again only when the content of its inputs or its settings change, and ``make help`` lists
the targets. With ``VIEWS_STAGE=place`` or ``VIEWS_STAGE=cts`` the step writes early views from that database,
without GDS, and their timing is an estimate.

The views step writes the abstract and then one Liberty model for each corner (slow, typical and fast), each in a
session of its own with only that corner's libraries loaded. The models are written from the final database and its
SPEF, against constraints that hold the clocks, their groups and the 5% on-chip variation derates. The model writer
applies the derates to the models' setup, hold and pulse-width checks only. Their clock-to-output arcs and insertion
delay stay nominal, so apply your own derates to them as to any cell, together with your drivers, loads and
uncertainty. The models carry no driving cell, which would be counted into every arc. Source latency is set to 0, and
the internal clock latency of the level is in the arcs.

``make handoff`` collects every view of both levels in ``build/handoff/`` with a manifest that gives each file's
level, corner, mode, source commit and SHA-256 checksum. The platform has one set of RC rules, so the one SPEF of each
level serves the slow, typical and fast corners. The mode constraints in the repository count their port budgets
from the layout's clock arrivals, through the sign-off command's SDC helper and, in the top's shift mode,
``constraints/shift_budgets.tcl``. The hand-off carries them written out against each level's final netlist and SPEF,
with the slow and fast corners loaded together as in the layout flow. Every budget is then a plain command with its
reference pin or its value, and nothing is sourced. Where a budget counts from a measured arrival (the top's scan
ports of groups 0 to 3 and ``scan_en``), its minimum delay counts from the fast corner and its maximum delay from the
slow one. ``make handoff`` fails unless each file loads alone at the slow, typical and fast corners, with the
hand-off's netlist, SPEF and tile views and the platform's cell and SRAM libraries, and gives the worst setup and hold
slack at SS and FF that the repository's constraints give.

The tile's models were checked against flat timing of the top with the tile's netlist and SPEF, on the 50 worst pins
of each class (runs, R14). Paths out of the tile read 0.5 to 1.7 ps pessimistic on the models, setup and hold into the
tile within -11.4 to +2.0 ps, of which up to 7 ps is the two timers' reading of one cell. For a clock that reaches
only the tiles, such as the shift clocks of groups 0 to 3, the sign-off helper ``at_mean_arrival`` finds no register
of the top and would count the port budgets from the clock's edge at the port. The shift constraints therefore count
those ports from the tiles' registers: the arrival at the tiles' clock pins plus the internal latency that the views
give, which is what flat timing reads from the tiles' registers (``constraints/shift_budgets.tcl``; runs, R23 to R27).

The SDC in ``final/`` is the constraint set that the layout ended with, which times functional and shift paths
together for repair. Time the engine by mode with the two mode files of the hand-off.

Note these points when you assemble the chip:

- The SRAMs are the ASAP7 platform's memory models, ``fakeram7_256x256`` for the instruction banks and
  ``fakeregfile_128x64`` for the vector banks. They have a typical Liberty view only and no layout. The engine's
  constraints derate their arcs by 10%, and figures that rest on them are estimates. The top's GDS holds their cells
  empty, and the memories' layouts must be merged under those names.
- The top's netlist and SPEF end at the tile boundary. For flat analysis, read the tile's netlist and SPEF for each
  of the eight tile instances. ``make flat-timing`` does this in both modes at the slow and fast corners, each in a
  session of its own, and checks the core clock skew across the hierarchy. With ``FLAT_TOP=place`` it times the
  placed top before routing, and its figures are estimates.

Outline and pins
----------------

The outline is square and sized for 60% utilization. The eight tiles sit in two rows, tiles 0 to 3 in the north row
and 4 to 7 in the south row, with a horizontal spine through the middle of the die. Data flows west to east along the
spine. The abstract gives the outline's size.

Signals route on M1 to M7 inside the engine, and M8 and M9 carry only its power grid. Leave the area over the engine
free of your own routing.

.. list-table::
   :header-rows: 1
   :widths: 26 8 54 12

   * - Edge and place
     - Layer
     - Ports
     - Pins
   * - west, at the spine's end
     - M4
     - ``ld_valid``, ``ld_data``, ``ld_last``, ``ld_ready``
     - 259
   * - east, at the spine's end
     - M4
     - ``wf_valid``, ``wf_data``, ``wf_last``, ``wf_ready``
     - 259
   * - north, over the west row end
     - M5
     - ``scan_clk_g0``, ``scan_clk_g2``, ``scan_in`` and ``scan_out`` of chains 0 to 7 and 16 to 23
     - 34
   * - north, over the channel between tiles 0 and 1
     - M5
     - AHB-Lite inputs except ``ahb_hwdata``
     - 28
   * - north, over the channel between tiles 1 and 2
     - M5
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``, ``scan_clk_g4``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``, ``scan_in`` and ``scan_out`` of chains 32 to 35
     - 50
   * - north, over the channel between tiles 2 and 3
     - M5
     - ``ahb_hwdata``
     - 32
   * - north, over the east row end
     - M5
     - ``scan_clk_g1``, ``scan_clk_g3``, ``scan_in`` and ``scan_out`` of chains 8 to 15 and 24 to 31
     - 34
   * - south
     -
     - none
     - 0

The regions are fixed by the floorplan. The order of the pins within a region is chosen when the pins are placed.
Take the exact positions from the abstract.

Port budgets
~~~~~~~~~~~~

Each budget below is your share of the clock period outside the engine. An input delay is the time from the clock
edge to the data at the pin, and an output delay is the time from the pin to your capturing register, its setup
included. Both are measured from the mean arrival of the port's clock at the engine's registers, which leaves the
engine's clock latency out of your share. The minimum delay is 0 on both sides.

.. list-table::
   :header-rows: 1
   :widths: 36 14 30 20

   * - Ports
     - Clock
     - Outside the engine
     - Mode
   * - ``ld_valid``, ``ld_data``, ``ld_last`` in, ``ld_ready`` out
     - ``clk``
     - 45% of the period, 321.3 ps
     - functional
   * - ``wf_valid``, ``wf_data``, ``wf_last`` out, ``wf_ready`` in
     - ``clk``
     - 40% of the period, 285.6 ps
     - functional
   * - ``ahb_*``, inputs and outputs
     - ``hclk``
     - 1 ns of the 2 ns period
     - functional
   * - ``scan_in[i]``, ``scan_out[i]``
     - chain ``i``'s group clock
     - 50% of the period, 5 ns
     - shift
   * - stream and AHB-Lite ports
     - ``scan_clk_g4``
     - 50% of the period, 5 ns
     - shift
   * - ``scan_en``
     - ``scan_clk_g0``
     - changes 0 to 1 ns into a quiet tester period, see "Test protocol"
     - shift
   * - ``rst_n``, ``hresetn``
     - none
     - asynchronous, see "Resets"
     - both
   * - ``test_mode``
     - none
     - static in each mode
     - both

In functional mode the scan ports carry no data and are not timed. ``scan_en`` is held at 0 there, and it reaches
the scan enables only through buffers.

The budgets assume that each input, clock inputs included, is driven by a ``BUFx4_ASAP7_75t_R`` and that each
output drives 5 fF. If your driver is weaker or your load heavier, time the boundary again with your values on the
engine's Liberty model.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - Clock
     - Frequency
     - Rising edge
     - Clocks
   * - ``clk``
     - 1.4 GHz (714 ps)
     - 0
     - the top's core registers and SRAMs, and the eight tiles
   * - ``hclk``
     - 500 MHz (2 ns)
     - asynchronous to ``clk``
     - the AHB-Lite unit
   * - ``scan_clk_g0``
     - 100 MHz (10 ns)
     - 0 ns
     - tiles 0 and 1 in shift
   * - ``scan_clk_g1``
     - 100 MHz (10 ns)
     - 2 ns
     - tiles 2 and 3 in shift
   * - ``scan_clk_g2``
     - 100 MHz (10 ns)
     - 4 ns
     - tiles 4 and 5 in shift
   * - ``scan_clk_g3``
     - 100 MHz (10 ns)
     - 6 ns
     - tiles 6 and 7 in shift
   * - ``scan_clk_g4``
     - 100 MHz (10 ns)
     - 8 ns
     - the top's own registers, core and AHB-Lite side, in shift

The scan clocks have a 50% duty cycle, and their rising edges are given within group 0's period. Each clock
has 21 ps of setup uncertainty and 8 ps of hold uncertainty, and cell and net delays take a 5% derate, early and
late. Both modes must close for setup and hold at the SS and FF corners. The typical model serves power analysis.

Clock selection and gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` selects the shift clocks. In the top, one test clock mux passes ``scan_clk_g4`` in place of ``clk`` to
the top's core registers, and a second passes ``scan_clk_g4`` in place of ``hclk`` to the AHB-Lite side. Each tile
has its own mux, which passes its group's scan clock (``scan_clk_g0`` for tiles 0 and 1, and so on) in place of
``clk``. The muxes are plain AND-OR cells and are not glitch-free. Change ``test_mode`` only while the clocks on
both inputs of each mux are stopped low. The constraints assume that the scan clocks are held low in functional
mode and ``clk`` is held low in shift mode.

Each tile has one clock gate behind its mux, ahead of all of its registers. The gate opens while the tile's
``clk_en`` is high, which the scheduler drives from the start of a job to the end of its evaluation, and while the
tile is in reset. In the top, one root clock gate behind the core mux stops the top's core registers and its SRAMs
9 cycles after the engine's last activity (reset, ``ld_valid``, a START or BIST_START, a job or BIST). While it is
closed ``ld_ready`` is low. Raise ``ld_valid`` and ``ld_ready`` follows one cycle later, so you need not wait for
``ld_ready`` before you offer a beat. Status reads over AHB-Lite do not open the gate. Behind the root gate the top
also gates its wide register groups that share an enable: the scheduler's word registers for each tile, the crossbar
stages, the readback buffer and the descriptor registers. Each unit's control registers have a gate of their own,
open only while the unit has work in hand and while the core is in reset, as the table below shows. A closed unit
gate only holds values that its registers would have kept, so it changes nothing that the ports show. Every clock
gate takes ``scan_en`` on its test enable, which lets all chains shift. Your clock sees the same load whether the
gates are open or closed.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - ``u_mbist.u_gate``
     - the BIST controller
     - BIST_START, a BIST run and its done cycle
   * - ``u_bist_stage_gate``
     - the BIST stage of each tile, and the compare flags in the SRAM wrappers
     - a BIST run and its done cycle
   * - ``u_sched.u_job_gate``
     - the scheduler's job state, error flags and JOB_COUNT
     - a job, from START through ``job_done``
   * - ``u_sched.u_eval_gate``
     - the program counters, the fetch arbiter, the tile clock enables and EVAL_CYCLES
     - START to the end of the flush, and the cycle after ``rb_start``
   * - ``u_xbar.u_select_gate``
     - the crossbar's select pipeline and the selects of both halves
     - a crossbar select on its way to the tiles
   * - ``u_vstore.u_request_gate``
     - the readback request and select stages
     - a readback read on its way to the data register
   * - ``u_load.u_control_gate``
     - the packet framing, the write strobes and LOAD_COUNT
     - a beat in the port register, a write strobe, a bad header, a job start

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The top's tree starts at the ``clk`` pin. It balances the clock pins of the eight tiles, each counted with the
tile's insertion delay from its views, against the top's registers, and a buffer ahead of each tile's clock pin
(``tile_clock_delay*``) takes up what the tree builder leaves between the tiles and the branch behind the top's root
clock gate. The SRAM clock pins are sinks of the same tree. Core clock skew must stay within 120 ps across the
hierarchy, between any two registers of the engine, in the top or in a tile. Flat timing of the released layout reads
37.4 ps of core clock skew at SS and 33.1 ps at FF across all 29,988 register and SRAM clock pins, with the core clock
reaching them 584.8 to 622.2 ps after the ``clk`` pin at SS and 369.2 to 402.3 ps at FF. Each tile's own skew is
5.7 ps at SS, and the tiles' mean arrivals lie within 1 to 8 ps after the top's registers' mean at SS. The SRAMs'
clock arrives 10.0 ps after the registers' mean at SS and 8.8 ps at FF (runs, R21e).

To balance your tree against the engine's, use the engine's Liberty model, which carries the latency from the
``clk`` pin to the registers in its arcs.

Crossings
~~~~~~~~~

Treat ``clk`` and ``hclk`` as asynchronous. The crossings between them lie inside the engine and go through
synchronizers or handshakes that hold their data stable. The engine's constraints give each crossing path one core
period without clock latency, and no hold check. Keep these exceptions when you merge the engine's constraints into
yours. The functional clocks and the shift clocks are physically exclusive, because they share the muxes.

Resets
------

Both resets are asynchronous, active low, and may be asserted at any time, alone or together. Their behaviour is
specified in the Katoomba-WRE interface, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 11 11 30 30 18

   * - Reset
     - Minimum length
     - Taken in through
     - Clears
     - Keeps
   * - ``rst_n``
     - 24 ns
     - eleven flip-flops into ``clk`` (two that synchronize and nine that hold the core's reset back until core
       writes are refused), then the core's two reset registers and one reset register for each tile; two more
       flip-flops into ``clk`` whose output holds the core's reset, once set, while ``rst_n`` is low. In ``hclk``,
       two flip-flops whose output refuses core writes, and three flip-flops that carry the core's reset state.
     - the scheduler, crossbar, load, readback and BIST units, every tile, the ``hclk`` halves of every handshake
       with the core and the status copies
     - the AHB-Lite registers and the bank contents
   * - ``hresetn``
     - 24 ns
     - a two-stage reset synchronizer in ``hclk``, and two flip-flops into ``clk``
     - the AHB-Lite unit and all its registers, and everything that ``rst_n`` clears
     - the bank contents

The 24 ns cover the longest chain that a reset spans: after a fall of ``rst_n``, ``CORE_RESET`` must reach 1 (about
18.2 ns, through the core's reset and its three-stage synchronizer into ``hclk``) before the refusal taken from
``rst_n`` in ``hclk`` can end. They also cover the reset pipeline to the tiles and the tiles' root clock gates. Keep
``clk`` and ``hclk`` running while a reset is low, because the core enters reset only through its synchronizers. The
core enters reset on the fourth or fifth rising ``clk`` edge after ``hresetn`` falls, or the 13th or 14th after
``rst_n`` falls, whichever comes first; ``wf_valid`` is cleared at that edge. It leaves reset on the fourth or fifth
edge after ``hresetn`` rises, or the 13th or 14th after ``rst_n`` rises, whichever comes later. Two overlapping
resets act as one, because the core's reset holds while ``rst_n`` is low: in any order of their edges the core stays
in reset from the earlier entry to the later leave, and ``ld_ready`` stays low. A fall of ``rst_n`` less than three
``clk`` periods after ``hresetn`` rises may be taken as a reset of its own. The AHB-Lite unit
accepts a transfer from the second rising ``hclk`` edge after ``hresetn`` rises. While it is in reset,
``ahb_hreadyout`` is high and ``ahb_hresp`` is low. Writes that target the core get an ERROR response while
``CORE_RESET`` reads 1. After a fall of ``rst_n`` they get it from the fourth rising ``hclk`` edge, or the third as
the synchronizer resolves the fall; a core write sampled earlier is accepted and done, and has ended before the core
enters reset.

``ld_ready`` is low at the edge at which the core enters reset and after it, and every beat taken before that edge is
written. ``ld_ready`` rises no earlier than one cycle after the core leaves reset. After each reset of the engine, the
trace-memory controller must send one NULL packet before any other packet, because the load unit drops beats up to
the next ``ld_last``. A waveform packet cut by a reset ends without ``wf_last``, and the host DMA must drop it. The
host sees the reset as ``CORE_RESET`` in ``STATUS``. A START accepted just before a reset falls, or in the first
``hclk`` cycles after a fall of ``rst_n``, can be cut by it, and ``JOB_BUSY`` then falls without ``JOB_DONE``.

Power
-----

The engine has one supply, VDD and VSS, and no power switching. It takes its supply only from the bumps over it,
through its M9 straps, and has no supply pins on its edges.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails along the rows
     - rails along the rows
   * - M5, M6
     - straps at 5.4 um pitch, with the M6 straps as the tile's supply pins
     - M6 straps in the tile's pattern, M5 straps at 2.7 um pitch, which keeps the tile's M5 straps and adds one
       between each two, and M5 straps at 1.08 um pitch over the SRAMs, whose pins are on M4
   * - M7
     -
     - straps at 5.4 um pitch, joined to the tiles' M6 straps
   * - M8
     -
     - VDD and VSS pairs of 2 um straps, every 10 um, centred on the bump rows
   * - M9
     -
     - VDD and VSS pairs of 4 um straps, every 10 um, centred on the bump columns

The bumps form a square array of 50 um pitch, centred on the outline, with as many rows and columns as fit. VDD and
VSS alternate along both rows and columns, and the south-west bump is VDD. Each 16 um pad lies over a crossing of its
own net's M8 and M9 straps. Place each engine so that its array falls on the chip's bump grid with these nets, or
the straps will not meet the bumps.

IR drop
~~~~~~~

Static IR drop must stay within 3% per rail at 1.25 times the power of the heavier workload. That is 2.4% at the
workload's own power. The drops of the two levels add, and the 2.4% is shared out between them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Level
     - Share
     - Path
   * - tile
     - 0.6%
     - from the tile's M6 supply pins to its cells
   * - top
     - 1.8%
     - from the bumps to the tiles' supply pins, the top's cells and the SRAMs, carrying the current of all tiles and
       SRAMs
   * - engine
     - 2.4%
     - from the bumps to the cells of both levels

The drop is checked separately for full-rate readback (activity from the sustained workload) and for shift
(activity from the shift simulation). The engine's budget starts at the bumps. The drop in your package, bumps and
redistribution layer is yours to budget.

The top's M5 straps at 2.7 um bring its drop to 1.07% in the project's own analysis of the routed top of run R18b, whose
grid the released layout keeps (runs, R18). Sign-off reads 1.07% on VDD and 1.11% on VSS for the released top at
200.4 mW, 0.87% and 0.79% in shift at 195.3 mW with each tile at its own shift run's power, and 0.07% for the tile
(release run R28). At 1.25 times the sustained workload, the heavier, the two levels' drops add to 1.48% against 3%.

Power analysis
~~~~~~~~~~~~~~

Count 4 mW for each SRAM, 160 mW for the 40 SRAMs of one engine. The platform's SRAM views also charge a placeholder
energy on each clock edge, which would be added to the 4 mW. ``make macro-views`` writes copies of the two views
without it in ``build/macros/``, with pins and timing unchanged. Use those copies. The standard-cell power of the
tile and the top comes from their power runs, with activity from the testbench's sustained workload, idle and shift
runs. Idle standard-cell power, with the core clock running and no job, must stay within 15% of full-load power.
For the released layout the engine's standard cells draw 38.93 mW at full load and 2.352 mW idle, 6.0% (release run
R28); the top's macros, its 40 SRAMs at 4 mW each and its eight tiles, add 178.5 mW at full load. The SRAM figures
rest on the typical-only SRAM views and are estimates.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``hclk``, scan clocks held low
   * - shift
     - 1
     - free
     - the five scan clocks, ``clk`` and ``hclk`` held low

The constraints of the shift mode leave ``scan_en`` free. They time both shift (``scan_en`` high) and capture
(``scan_en`` low) on the scan clocks, and they time ``scan_en`` itself by the test protocol below.

Chains
~~~~~~

The engine has 36 chains. Chains ``4t`` to ``4t+3`` run through tile ``t`` on ``scan_clk_g<t/2>``, and chains 32 to
35 run through the top's own logic on ``scan_clk_g4``. No chain leaves its shift group. Synchronizer first stages
and reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Chains
     - Through
     - Clock
     - Pins, north edge
   * - 0 to 7
     - tiles 0 and 1
     - ``scan_clk_g0``, rising at 0 ns
     - over the west row end
   * - 8 to 15
     - tiles 2 and 3
     - ``scan_clk_g1``, rising at 2 ns
     - over the east row end
   * - 16 to 23
     - tiles 4 and 5
     - ``scan_clk_g2``, rising at 4 ns
     - over the west row end
   * - 24 to 31
     - tiles 6 and 7
     - ``scan_clk_g3``, rising at 6 ns
     - over the east row end
   * - 32 to 35
     - the top
     - ``scan_clk_g4``, rising at 8 ns
     - over the channel between tiles 1 and 2

The chains are stitched by location during placement. Their lengths come from the layout and are given in the run
table. The stagger keeps each shift edge to at most a quarter of the engine's scan flip-flops. If you drive group
``g`` of all four engines from one clock, each edge still clocks the same share of the chip's scan flip-flops.

Test protocol
~~~~~~~~~~~~~

The tester runs at 10 ns a period, and each period starts at the time of group 0's rising edge. In a shift or a
capture period the clock of each group ``g`` rises once, ``2g`` ns after the period's start, and stays high for 5 ns.
A quiet period has no edge. ``scan_en`` is high for a whole shift period, low for a whole capture period, and
changes only in a quiet period, within 1 ns. The shift constraints place that nanosecond after the latest group's
clock reaches its registers, about 0.52 ns after the period's start at SS.

1. Reset the engine in functional mode, with ``clk`` and ``hclk`` running.
2. Stop ``clk`` and ``hclk`` low, with the scan clocks low, and set ``test_mode`` high. It stays high through shift
   and capture.
3. Raise ``scan_en`` in a quiet period.
4. Run shift periods to load the pattern. Change ``scan_in[i]`` after its group's rising edge and settle it within
   5 ns. The testbench changes it at the group's falling edge. ``scan_out[i]`` is valid from 5 ns after its group's
   rising edge until the next one.
5. To capture, run a quiet period in which ``scan_en`` falls, one capture period, and a quiet period in which
   ``scan_en`` rises. The groups capture in order, group 0 first, so group ``g`` takes in the captured values of
   groups 0 to ``g-1``. Your pattern generator must model the five clocks in that order.
6. Run shift periods to unload the response, loading the next pattern at the same time.
7. To return to functional operation, stop the scan clocks low, lower ``scan_en`` and ``test_mode``, start ``clk``
   and ``hclk`` and reset the engine.

``scan_en`` reaches about 30,000 scan enables and clock-gate test enables, through a buffer tree in the top and one
in each tile. The five groups leave no window without an edge longer than 2 ns, so a change in a shift or capture
period would have to reach the tiles of the next group within about 1 ns, which the tree cannot do. In a quiet
period the change has at least 9 ns to group 0 and ``2g`` ns more to group ``g``. The constraints of the shift mode
count ``scan_en``'s 1 ns from the latest arrival of any group's clock at the registers that it reaches (group 4's,
about 0.52 ns after its edge at SS), and time it to group 0's edge of the next period and, as a multicycle path of
two periods, to the edges of groups 1 to 4 in the next period. Hold is checked against the last edge of each group
before the change. Inside the tile, ``scan_en`` has half the period from its pin, like the tile's other inputs.

A tester program that changes ``scan_en`` in a period with edges breaks these constraints. ``make sim-chains-top``
runs this protocol on the netlists with the staggered clocks: it flushes data through all 36 chains, captures once,
and flushes again, and it fails on any change of ``scan_en`` in a period with an edge or later than 1 ns into its
period. ``make sim-chains-tile`` does the same for the tile on its own clock.

Memory BIST
~~~~~~~~~~~

Memory BIST runs a March C- test on all 40 SRAMs, in four groups of one tile pair each, one group after the other.
It runs in functional mode on ``clk`` and is started over AHB-Lite. The register fields are specified in the
Katoomba-WRE interface, sections "Register map" and "Memory BIST".

1. After a reset, wait until ``STATUS`` (0x008) reads ``CORE_RESET`` as 0 and no job runs.
2. Set bit 1 of ``IRQ_ENABLE`` (0x010) if you want ``ahb_irq`` at the end.
3. Write 0x2 (BIST_START) to ``CTRL`` (0x004). The write gets an ERROR response, and has no effect, while the core
   is in reset, while a request to the core is pending, or while a job or BIST runs.
4. Wait for ``BIST_DONE`` (bit 1 of ``IRQ_STATUS``, 0x00C). ``BIST_BUSY`` reads 1 and ``ld_ready`` is low until then,
   and a START gets an ERROR response.
5. Read ``BIST_FAIL`` (bit 12 of ``STATUS``) and the fail bits in ``BIST_FAIL_LOW`` (0x040) and ``BIST_FAIL_HIGH``
   (0x044), which name each failing SRAM. Write 1 to bit 1 of ``IRQ_STATUS`` to clear ``BIST_DONE``.
6. Load the programs and vectors again before the next job, because BIST overwrites all banks.

``make sim-bist-top`` runs BIST on all 40 SRAMs through the AHB-Lite port of the netlists.

Spare cells
-----------

Both levels hold clusters of spare cells for a change in the metal layers alone. Each cluster holds two scan
flip-flops (``SDFHx1``), two plain flip-flops (``DFFHQNx1``), three each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``,
one each of ``AO21x1``, ``OA21x2``, ``XOR2x1`` and ``BUFx2``, and three tie cells, all in the regular threshold. The
tile holds 16 clusters, so that every standard cell of the tile lies within 20 um (Manhattan distance) of one, and the
top holds 79, within 30 um of every standard cell of the top. The design specification, section "Spare cells",
gives the mix and how the clusters are placed.

Spares are named ``spare_c<NNN>_<role>``, with ``NNN`` numbered from the south-west, such as ``spare_c007_sdff0``.
The tie nets are ``spare_c<NNN>_tie_lo0``, ``spare_c<NNN>_tie_lo1`` and ``spare_c<NNN>_tie_hi0``. They are fixed
instances in the DEF, the netlist and the GDS of each level, with every input on a tie net and every output open. The
spare flip-flops' clock pins are tied low, so they are not in any clock tree and are on no chain.
Their positions are those of the fixed components named ``spare_*`` in each level's DEF. ``make check-spares``
gives the count of clusters and cells and the worst reach of the layout that you receive, in
``build/<level>/reports/spares.txt``.

To use a spare in a metal-only change, disconnect the inputs that the change needs from their tie net and connect
them and the output to the design nets, leaving the cell where it is. Route the changed nets incrementally, with
their old wires removed, and keep the base layers. A spare flip-flop takes its clock from a leaf net of the tree near
its cluster, after which the clock skew must be checked again. A scan flip-flop that joins a chain takes ``scan_en`` on
SE and is linked between two neighbours of its chain, SI from the one before and QN to the next; since the chains
carry QN, count the inversion when you update the chain order that the tester uses. An unused input of a used spare
stays on its tie net. After the change, rerun sign-off. ``make check-spares`` judges the base as released, so on a
changed layout it fails on each spare that the change used, which lists what the change took.

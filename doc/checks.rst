Katoomba-WRE target measurements
================================

The sign-off command measures timing, IR drop, power and the layout of each level, but not every target of the
specification. Three scripts in ``scripts/`` measure the rest of the cell, scan and power targets on the built
levels. Each one prints what it reads, one line for each check with its figure, and a last line
``measure_NAME: PASS`` or ``measure_NAME: FAIL``. A script exits with 1 when a figure misses its target, and also when
an input is missing or a line of it cannot be read, so a run that could not measure never passes. The scripts need
only Python 3.11 and read DEF, LEF, Verilog netlists and the timer's power reports as text.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Script
     - Reads
     - Targets
   * - ``measure_cells.py``
     - a DEF, or a Verilog netlist, and the LEF files of its cells and macros
     - SLVT on at most 25% of cells, hold buffers under 7% of cell area, utilization of 62% (tile) or 60% (top)
   * - ``measure_scan.py``
     - the stitched level as DEF or Verilog, and for the top the stitched tile or its chain lengths
     - every chain whole, every scan flip-flop on one chain, every clock gate's test enable on ``scan_en``, no shift
       edge on more than a quarter of the scan flip-flops
   * - ``measure_power.py``
     - power summaries of an idle run and a full-load run
     - idle standard-cell power within 15% of full-load power

Run the scripts from the project's root. Measure the final layout of each level for sign-off. A placed DEF gives
early figures.

Cells
-----

The script counts standard cells by their LEF class. Tap cells (``CORE WELLTAP``) and fill and decap cells
(``CORE SPACER``) are left out of the cell count and the cell area, and the script prints how many it left out.
Macros are the masters of class ``BLOCK``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Figure
     - Measured as
     - Target
   * - SLVT share
     - cells whose master ends in ``_ASAP7_75t_SL``, over all cells
     - at most 25%
   * - hold-buffer area
     - area of the cells whose instance name begins with ``hold`` (the names that hold repair gives the buffers it
       inserts), over the cell area; the count is printed too
     - under 7%
   * - utilization
     - cells, taps and macros over the core, the box around the DEF's rows
     - 62% (tile), 60% (top), within the tolerance that you give

.. code-block:: sh

   lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     $(ls $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)"
   python3 scripts/measure_cells.py --level tile --def build/wre_tile/final/wre_tile.def --lef $lefs --tolerance 1

For the top, add the LEF files of the SRAMs and the tile's abstract (``build/wre_tile/views/wre_tile.lef``). With
``--verilog NETLIST`` in place of ``--def`` the script measures the SLVT share and the hold-buffer area only, since a
netlist has no core, and says so. A master missing from the LEF files fails the run before anything is measured.

Scan
----

The script follows each chain from ``scan_in[i]`` through buffers and inverters to the ``SI`` pin of a scan
flip-flop (``SDFH`` or ``SDFL``), on from its ``QN`` pin (or ``Q``), and so on until ``scan_out[i]``. It prints each
chain's length and whether the chain inverts. A chain fails when it stops, branches, ends on another chain's port or
meets a flip-flop that is already on a chain. It then checks:

- that every scan flip-flop lies on exactly one chain, and in the tile that every register is a scan flip-flop,
- that the ``SE`` pin of every clock gate (``ICG``) and every scan flip-flop is reached from ``scan_en`` through
  buffers, without inversion, and at the top the ``scan_en`` pin of every tile too,
- that every scan flip-flop takes its clock from its own scan clock, traced back through the clock tree, clock gates
  and the test clock mux: ``scan_clk`` in the tile, and in the top ``scan_clk_g4`` for the top's own flip-flops and
  ``scan_clk_gN`` for tiles ``2N`` and ``2N+1``.

At the top, each tile macro stands for its four chains. Tile ``t`` carries chains ``4t`` to ``4t+3``, so chain ``i``
belongs to group ``i / 8`` and chains 32 to 35 to group 4, and a chain that passes through another group fails. The
script adds the scan flip-flops of each group (group ``g`` holds tiles ``2g`` and ``2g+1``, group 4 the top's own
flip-flops) and prints each group's share of all scan flip-flops. A share above a quarter fails.

The spare flip-flops of the spare-cell clusters (see Spare cells below) are on no chain by design. The script counts
them apart and prints them, for the tile as ``spare flip-flops off the chains: 64 (16 clusters), 32 of them scan
flip-flops``. It leaves them out of every check above and of the groups' shares. A flip-flop counts as a spare only
when its name (``spare_cNNN_ROLE``), its master (``SDFHx1_ASAP7_75t_R`` or ``DFFHQNx1_ASAP7_75t_R``) and its
connections agree: every input on a net that a low tie cell of its own cluster drives, and its output read by no pin.
A flip-flop that has a spare's name and fails any of these fails the run with a line that names it, and is then
checked as any other flip-flop, so a register off the chains cannot pass under a spare's name.
``scripts/trace_chains.py``, which traces the chains for the simulations, treats the spares in the same way and fails
on any other scan flip-flop off the chains.

.. code-block:: sh

   python3 scripts/measure_scan.py --level tile build/wre_tile/final/wre_tile.def
   python3 scripts/measure_scan.py --level top build/wre_top/final/wre_top.def \
     --tile-netlist build/wre_tile/final/wre_tile.def

In place of ``--tile-netlist`` you can give the tile's chain lengths as ``--tile-chains 709,709,709,706``. The tile
then counts as exactly the flip-flops on its chains, and the polarity of the top's chains through it is unknown. A
top netlist that holds the tile's module in the same file is flattened, and needs neither option.

Power
-----

The script reads the summary table of the timer's ``report_power`` (text, in W) from each report. Lines outside the
table are ignored, so a whole log can be given if it holds exactly one summary. The standard-cell power is the sum of
the ``Sequential``, ``Combinational`` and ``Clock`` rows. The ``Macro`` row (SRAMs and hardened tiles) and the ``Pad``
row are left out. Every row must add up, and the groups must add up to the ``Total`` row.

Give either one report of a flat power run of the whole block, or the top's report and the report of every tile, in
the same order for both runs, because a tile is a macro in the top's own report. The idle run uses the activity of
test=idle (core clock running, no job) and the full-load run that of test=workload.

The script also reads the power figures of a sign-off report (``report.json``), where the groups are the figures
``sequential_power_mw``, ``combinational_power_mw``, ``clock_power_mw``, ``macro_power_mw`` and ``pad_power_mw``.
The sign-off configurations give the idle run as a variant (see the top of ``signoff/wre_top.toml``), so
``make signoff`` compares the two runs of each level:

.. code-block:: sh

   python3 scripts/measure_power.py --idle build/signoff/wre_top-idle/report.json \
       --full build/signoff/wre_top/report.json

A table of instances (``.tsv``) is refused.

Flat timing and netlist simulations
-----------------------------------

``make flat-timing`` times the top with its eight tiles read as their final netlists, each with its SPEF, in both
modes at SS and FF, one session for each. ``scripts/check_flat_timing.py`` holds setup and hold slack to zero and the
core clock's skew across the hierarchy (the spread of the mean of early and late arrival at every register of the
top and the tiles) to 120 ps, and each shift group to the same. It fails on a missing report or section.

``make sim-netlists`` runs three simulations of the final netlists: a flush of a pseudo-random pattern through every
chain of every shift group with the staggered scan clocks, memory BIST of all 40 SRAMs started over AHB-Lite, and a
four-state run from unknown state in which no control output may stay unknown after reset. In the top's flush the
capture runs with a 1 shifted into the root clock gate's enable register, and on each of the top's own chains at
least one flip-flop clocked through that gate (traced in the netlist) must change in the capture.

``make sim-chains-top`` runs the top's flush and then a second simulation, the unit gate capture, which you can also
run alone as ``make sim-unit-gates-top``. It covers every clock gate of the top but the root gate: 51 in release 1.3,
among them ``u_bist_stage_gate``, ``u_sched.u_job_gate``, ``u_sched.u_eval_gate``, ``u_xbar.u_select_gate``,
``u_vstore.u_request_gate``, ``u_load.u_control_gate`` and ``u_mbist.u_gate``, which must be there. For each gate,
``scripts/trace_chains.py`` finds the flip-flops of the top's own chains that it clocks, and writes from the cells'
Liberty functions the conditions that in the capture its enable and the enables of the gates in front of it (the
root gate's included) are 1, and that one flip-flop behind it takes a value other than the one shifted in. A SAT
solver (z3) answers them. Tiles, SRAMs, registers off the top's chains and the scan inputs count as unknown, so an
answer holds whatever they hold. The solver puts as many gates into one capture as it can, and sets a functional
input only where a gate needs one (the load unit's beat gate needs ``ld_valid``). The other flip-flops of the chains
get random bits, so that the flip-flops behind each gate hold random values before the capture. The testbench
(``tests/netlist/wre_net_unit_gates_top_tb.sv``) shifts each capture's state into chains 32 to 35 on
``scan_clk_g4``, captures with the chosen inputs, and unloads while the next state goes in. A gate passes when its
enable is 1 just before the capture edge and the chosen flip-flop comes out with the value that the solver gave.

Where every flip-flop behind a gate takes data from the SRAMs, no state gives a known change, because the SRAMs hold
unknown words until the shifts happen to write them. Such a gate passes when its enable is 1 and a flip-flop behind it
leaves its shifted value, for the other value or for an unknown one, which it can only do on a clock edge. The tracer
says which gates are judged so. In release 1.3, and in the first layout with spare cells, these are
``u_vstore.u_readback_gate`` and the 16 stage gates of the crossbar's halves, and the other 34 show a known change. The
tracer and the bench print one line for each gate, and the bench ends with its verdict:

.. code-block:: text

   unit gate u_sched.u_job_gate: PASS, enable 1 at capture 1, 4 of 37 flip-flops behind it changed, 8 took unknown data
   unit gate capture wre_top: PASS, 51 of 51 unit gates opened from shifted state in 4 captures, each with a flip-flop behind it captured

The tracer takes about half a minute, and the simulation of the four captures about four minutes.

The spare flip-flops have their clock and data tied low, so they stay unknown in every simulation. The chain tracer
leaves them off the chains as ``measure_scan.py`` does. The four-state reset runs leave them out by name: the
benches judge only the control outputs, and before each run ``scripts/trace_chains.py --spares-only`` checks every
flip-flop with a spare's name as above and prints how many it left out.

Equivalence and spare cells
---------------------------

The spare cells go in after synthesis and have no counterpart in the RTL, so ``make equiv`` leaves them out of the
proof by name. It takes every instance named ``spare_*``, and every ``spare_*`` net that nothing else then uses, out
of its copy of the netlist, and prints how many cells, clusters and nets it took out. Before that, it refuses the
netlist when an output of such an instance is on a net that any other instance, assignment or port reads, so that a
spare can never be paired with design logic. The refusal ends the check before the proof, as a setup failure.

Clock gate hold
---------------

``make sim-gate-hold`` runs every run of the top's testbench on the RTL with a second copy of the top beside it, on
the same inputs, whose unit clock gates are held open from the end of the first reset. After every clock edge it
compares every register behind each unit gate, and every output, between the two copies. A difference at an edge
where the gate was closed means that the gate held a register that would have changed, and the run fails. The
workload runs a second time to print each gate's closed share in its steady window. ``scripts/gate_hold_checks.py``
writes the checker, ``tb/wre_gate_hold_checks.sv``, from the RTL: it follows each gate's output through the modules
and collects the registers clocked by it. ``make check-gate-hold-checks`` fails when the committed checker differs
from the one that the RTL gives. The registers start at 0 in both copies, so a gate that misses a term only at power-up
is found only by the reset tests, and the reference holds the same isolation cells as the design.

Reset metastability
-------------------

Two-state simulation decides every flip-flop that samples a reset's fall the same way, so it cannot show two of them
taking one fall at the same edge differently. ``make sim-metastability`` first traces each reset input,
``rst_n`` and ``hresetn``, through the top's RTL as Yosys reads it flat (``scripts/reset_trace.py``, the tiles and
SRAMs as boxes). From the port it follows every combinational cell forward. A flip-flop whose data input it reaches
takes the fall as data. A flip-flop whose set or reset pin it reaches is set at once, and the trace goes on from its
output, which is then asserted asynchronously. A clock gate's enable counts as sampled at its clock's rising edge,
with the registers behind the gate. The trace fails when it reaches a clock pin, a latch, a box input or a name that
it cannot give in the RTL's hierarchy. It writes ``build/metastability/trace.txt``: for each reset and clock domain,
the registers reached, each as a synchronizer's first stage (its data input is the port) or as taking an
asynchronously asserted signal through logic, and a verdict line.

The script then writes an injector that is bound into the testbench and holds a second copy of the top on the same
inputs. At the first edge of each clock after each fall of a reset, if that edge lies within half a period of the
fall, each flip-flop that the trace lists takes, at random and on its own, its value from before the fall or after
it. A first stage takes the port's old level. A flip-flop behind logic takes the value that the second copy, whose
asynchronously asserted signals are held at their old values until just after the edge, computed there. The second
copy is then made equal to the first again, and every output of the two must agree outside those windows, so that a
register missing from the list shows. The runs are ``+test=reset_meta`` with seeds 1 to 4, ``reset_core``,
``reset_ahb``, ``reset_cross`` and ``reset_overlap`` with seeds 1 and 2. Each must end with the bench's pass line and ``metastability: PASS``, which the
injector prints only when no output diverged and it changed a register at a fall of each reset of the run in each
domain with registers (``reset_core`` injects at ``rst_n`` alone, ``reset_ahb`` at ``hresetn`` alone, the others at
both).

``make test-metastability`` restores release 1.5's reset entry with
``tests/cases/metastability_reset_unsynchronized.sed``: ``rst_n`` sets the ``hclk`` input synchronizer at once, so
that the AHB unit's response and write registers take it through logic. That RTL must pass ``reset_meta`` without the
injector and fail it with the injector, on a core write whose effect contradicts its response.

``make sim-reset-overlap`` runs ``reset_overlap`` in two states at 4 lanes and, with a copy of the package whose
``LANES`` is 2, at 2 lanes. ``make test-reset-overlap`` gives it two bad inputs.
``tests/cases/reset_overlap_no_hold.sed`` restores release 1.6's core reset, with no hold while ``rst_n`` is low; the two-state run must fail with ``ld_ready``
high in reset, ``LOAD_COUNT`` 0 and ``CORE_RESET`` read 0. ``tests/cases/reset_overlap_no_self_hold.sed`` leaves the
hold to ``core_rst_pre`` alone, so ``core_rst`` drops where ``rst_n``'s two-stage copy falls one edge after
``hresetn``'s rises, which two-state simulation never shows; the runs with the injector must fail with ``CORE_RESET``
read 0.

The injection covers falls only, at one edge, with each flip-flop settling to its old or new value within the cycle.
It leaves out the rise of a reset, metastability that lasts into a second stage, and test mode. A fall nearer the
edge before it than the one after it is not injected; the runs place falls on both sides of edges, and a fall just
after an edge gives the same choices at that edge as one just before it.

Formal proofs on the RTL
------------------------

Two proofs cover what the gate hold check cannot. ``make prove-release`` shows that the unit clock gates and the
load data isolation of release 1.3 leave every register as release 1.2 had it, with both releases on the current core
reset entry, and ``make prove-load-select`` shows that the isolation's select and data are right at every bank write.
Both start from any register values (the two releases of the first proof from the same ones) with the core in reset,
so a missing reset term shows. Run them from the project's root. They write to ``build/formal/`` (``FORMAL_DIR``) and
run at most 4 provers at once (``FORMAL_JOBS``).

Yosys reads the RTL (``read_slang``) with a harness from ``tests/formal/``, flattens it and folds the test clock
muxes, whose ``test_mode`` is held at 0. ``scripts/clock_gates_as_enables.py`` then reads every clock gate as an
enable: a flip-flop behind a gate takes its data input at an edge where the enables of its gate and of every gate in
front of it are 1, and holds at any other edge. It fails when a flip-flop then ends on another clock than ``clk``,
or when a gated clock reaches anything but a flip-flop's clock or a compared box pin. SBY proves every assertion of
the harness by induction of depth 2 with Yices. None of the proofs covers a sum wider than 16 bits. A proof that does
not close fails. A search for a failing run of a few cycles from the reset then tells a fault (``differs``, with the
register or property and the cycle) from an induction that needs one more invariant (``undecided``), except at the
top, where such runs are too long to search. Each prover stops after 600 s, and a proof stopped so fails.

Release 1.2 equivalence
~~~~~~~~~~~~~~~~~~~~~~~

``make prove-release`` takes release 1.2's RTL from its commit (``6557a92``, ``RELEASE_1_2``) into the build folder,
applies ``tests/formal/release_reset_entry.diff`` to it, renames its modules with the prefix ``rel_``, and proves four
units against it side by side. The patch gives release 1.2 the core reset entry of the current RTL, so the reference
is release 1.2 with that entry:

- ``rst_n`` synchronized into ``clk`` by eleven flip-flops and ``hresetn`` by two, followed by the ``core_rst_early``
  and ``core_rst`` registers
- ``ld_ready``'s register low from ``core_rst_pre``, one edge ahead of ``core_rst_early``
- ``rst_n`` taken into ``hclk`` by two flip-flops of their own, whose inverted output blocks core writes in the AHB
  unit

The script fails when the patch does not apply in full. In each harness the two releases get the same inputs and start
from one state. Every output, and every register that both releases have, paired by name, must agree at every cycle
after the first. A register that only one release has fails the proof, except the load unit's select register, which the
next proof covers. The harnesses also state the invariants that hold the induction to reachable states (for example, the
scheduler's evaluation registers are idle outside START to FLUSH, and the BIST stages and flags are empty between runs),
which are proved with the rest.

.. list-table::
   :header-rows: 1
   :widths: 10 62 12 16

   * - Unit
     - Harness
     - Registers paired
     - Proof time
   * - ``xbar``
     - the crossbar with both halves, every input free
     - 33
     - 94 s
   * - ``load``
     - the load unit behind the core's root gate, with the core reset registers as in the top
     - 19
     - 2 s
   * - ``sched``
     - the scheduler behind the root gate. Each tile's ``err`` is a register behind the tile's root gate (enabled by
       ``clk_en`` or the tile's reset) that takes any value, and ``tile_rst_n`` is registered as in the top
     - 155
     - 127 s
   * - ``top``
     - ``wre_top`` with the tiles, the SRAMs, the AHB unit, the crossings, the readback unit, the scheduler, the
       crossbar and the AHB unit's reset synchronizer as boxes. The load unit, store, BIST unit and stages, SRAM
       wrappers, isolation cells, reset synchronizers into ``clk``, the synchronizer of ``rst_n`` into ``hclk``, core
       reset registers and root gate are proved
     - 139
     - 257 s

A box of release 1.3 and its release 1.2 partner share their outputs, and their inputs must agree. An SRAM's address,
write enable and data need agree only while the SRAM is enabled, read or written, as the project's SRAM models read
them, and a gated clock pin is compared by its enables. The scheduler and the crossbar are boxes at the top because
their own proofs cover them. A reset lasts at least four cycles in the unit harnesses and eight at the top, against
the specification's 24 ns (33 cycles). The top's harness runs the AHB clock as the core clock.

The script prints, for each unit, the registers paired, the gates read and the verdict with its time, and ends with
``release equivalence: PASS, 4 of 4 units equal to release 1.2 register by register`` or a line that names the
units that failed. A register is counted once whatever its width. All four took 269 s side by side (run R49).

Load data isolation select
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make prove-load-select`` proves the top's RTL with the tiles, the SRAMs, the AHB unit, the crossings, the readback
unit, the scheduler, the crossbar, the BIST unit and the AHB unit's reset synchronizer as boxes whose outputs take
any value. A reference in the harness follows the packets from the port register of the load unit, independently of the
unit's select: after a reset every beat up to ``ld_last`` is dropped, the beat after a last beat is a header, and a
header of program or vector words opens a packet of its tile. Each data beat of an open packet may be written at the
next edge. The properties, named as the script prints them on a failure:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Property
     - Holds at every cycle after the first
   * - ``write_of_a_data_beat``
     - a bank write of the load unit comes from a data beat of an open packet, one edge after the beat reached the
       unit's port register. After a reset, no bank is written before the next packet
   * - ``select_is_written_tile``, ``written_tile_is_packet_tile``
     - at each write, ``load_select`` holds exactly the written tile, and that is the tile of the packet's header
   * - ``load_data_is_beat``, ``written_branch_is_beat``
     - at each write, ``load_data`` and all 256 bits of the written tile's isolated branch equal the beat
   * - ``imemN_port_is_beat``, ``vmemN_port_is_beat``
     - the write data of each written bank wrapper equal the beat, or for vector bank ``4t+k`` its bits ``64k`` to
       ``64k+63``
   * - ``other_branch_still``
     - each branch whose select bit is 0 is all 0
   * - ``select_one_hot``
     - from the first bank write after power-up, ``load_select`` is one-hot
   * - ``program_write_in_program_packet``, ``vector_write_in_vector_packet``, ``one_kind_of_write``
     - instruction banks are written from program packets and vector banks from vector packets, never both at once

The proof took 7 s (12 s in all). Note that the select register has no reset. From power-up until the first load
write it keeps its power-up value, which need not be one-hot or 0, so ``select_one_hot`` starts at that write. No bank
is written in that time, so only the branches' power is at stake.

Spare cells
-----------

Each level carries clusters of spare cells for later metal-only changes. The layout flow inserts them as fixed
instances before global placement, and ``scripts/check_spares.py`` checks them on the routed level against the DEF
written after placement (``placed.def``), which records what was inserted. ``make check-spares-tile`` and
``make check-spares-top`` check one level each, ``make check-spares`` checks both and fails if either fails. Each
writes its figures to ``spares.txt`` in the reports of the level.

A spare is named ``spare_cNNN_ROLE``, and ``spare_cNNN`` names its cluster. Every cluster contains exactly these
cells:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Master
     - Count
     - Roles
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``sdff0``, ``sdff1``
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - ``dff0``, ``dff1``
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - ``nand0`` to ``nand2``
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
     - ``nor0`` to ``nor2``
   * - ``INVx1_ASAP7_75t_R``
     - 3
     - ``inv0`` to ``inv2``
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``, ``XOR2x1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 1 each
     - ``ao0``, ``oa0``, ``xor0``, ``buf0``
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - ``tiehi0``, which drives ``spare_cNNN_tie_hi0`` from pin ``H``
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - ``tielo0`` and ``tielo1``, which drive ``spare_cNNN_tie_lo0`` and ``spare_cNNN_tie_lo1`` from pin ``L``

Every input of the other spares, the clock, scan and data pins of the flip-flops included, must be on one of the
three tie nets of its own cluster, and those nets must load nothing else. The outputs of the other spares must have
no net, or a net with that pin alone. The check prints the number of clusters, the spare cells by master, their area
and their share of the standard-cell area (every cell that is not a macro, fill, decap or tap cell, spares included),
and the reach. The reach is the Manhattan distance from the centre of each other standard cell (design cells,
buffers and clock cells) to the box around the cells of the nearest cluster. The worst one must be at most 20 um in
the tile and 30 um at the top, and the check names the cell that has it.

The last line is ``check-spares LEVEL: PASS``, or the check ends with one line for each failure:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Line
     - Cause
   * - ``FAIL not fixed``
     - a spare is not ``FIXED`` in either DEF
   * - ``FAIL cluster mix``, ``FAIL unknown master``
     - a cluster lacks a role, or a spare has another master than its role or one that no role has
   * - ``FAIL spare removed``, ``resized``, ``moved``, ``added``
     - a spare of the placed DEF is missing from the routed DEF, has another master, location or orientation there,
       or a spare is in the routed DEF only, as repair, the clock tree, hold repair or fill can cause
   * - ``FAIL floating input``
     - a spare input is on no net, or on a net that its own cluster's tie cell does not drive alone
   * - ``FAIL tie net``, ``FAIL loaded output``, ``FAIL design net``
     - a tie net has another driver or a load outside its cluster's spares, a spare output has a load, or a design
       net reaches a spare pin
   * - ``FAIL reach``
     - the worst standard cell is farther than the reach from every cluster
   * - ``FAIL no clusters``, ``FAIL input``, ``FAIL master not in the LEF files``
     - the level has no spare cells, or an input is missing or cannot be read

Run it on a level by hand as follows, with the LEF files of ``measure_cells.py`` (for the top, also those of the
SRAMs and the tile's abstract):

.. code-block:: sh

   python3 scripts/check_spares.py --level tile --routed build/wre_tile/final/wre_tile.def \
     --placed build/wre_tile/placed.def --lef $lefs --record /tmp/spares_tile.txt

Tests
-----

Each script must fail on the bad inputs in ``tests/cases/`` with the line shown.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Input
     - Fault
     - Expected line
   * - ``measure_cells_bad.def`` (``--level tile --tolerance 1``)
     - three of nine cells SLVT, two hold buffers, a core far too large
     - ``FAIL  SLVT cells``, ``FAIL  hold buffers``, ``FAIL  utilization``
   * - ``measure_scan_broken_chain.def`` (``--level tile``)
     - chain 2 open between its two flip-flops
     - ``FAIL  chain 2`` and ``FAIL  every scan flip-flop is on exactly one chain``
   * - ``measure_scan_icg_tied.v`` (``--level tile``)
     - the clock gate's ``SE`` tied low
     - ``FAIL  every clock gate has its SE pin on scan_en``
   * - ``measure_scan_top_heavy.v`` (``--level top --tile-chains 1,1,1,1``)
     - the top's own group holds a third of the scan flip-flops
     - ``FAIL  group 4``
   * - ``measure_power_idle_high.rpt`` against ``measure_power_full.rpt``
     - idle at 98.6% of full load
     - ``FAIL  idle standard-cell power``
   * - ``measure_power_cut.rpt`` against ``measure_power_full.rpt``
     - a row cut short
     - ``FAIL  ... cannot read the power row``
   * - ``flat_timing_skew_150.rpt`` (``make test-flat-timing``)
     - 150 ps of core clock skew
     - ``FAIL`` on the skew alone
   * - ``flat_timing_missing_section.rpt`` (``make test-flat-timing``)
     - a report cut before its SRAM and crossing sections
     - ``FAIL`` on the missing sections
   * - ``netlist_chain_scan_enable_tied.sed``, ``netlist_bist_stuck_bit.sed``, ``netlist_reset_lost.sed``
       (``make test-netlist-sims``)
     - a scan enable tied low, a stuck SRAM bit, a control flip-flop that loses its reset
     - ``1 of 4 chains failed``, ``BIST_FAIL names the vector bank 13``, ``unknown after reset``
   * - ``netlist_scan_enable_with_edges.sed`` (``make test-netlist-sims``)
     - the tester's quiet periods taken out, so that ``scan_en`` changes in a period with shift edges
     - ``scan protocol wre_top: FAIL``
   * - ``netlist_root_gate_closed.sed`` (``make test-netlist-sims``)
     - the top's root clock gate with its enable tied low
     - ``root gate capture wre_top: FAIL, 4 of 4 top chains failed``
   * - ``netlist_unit_gate_closed.sed`` (``make test-netlist-sims``)
     - the scheduler's job gate with its enable tied low
     - ``unit gate capture wre_top: FAIL, 1 of 51 unit gates failed: u_sched.u_job_gate``
   * - ``netlist_spare_renamed.sed`` (``make test-netlist-sims``)
     - the tile's ``err`` register renamed ``spare_c900_sdff0``
     - ``FAIL, spare_c900_sdff0 is named as a spare`` (four-state reset of the tile)
   * - ``measure_scan_spares.v`` (``--level tile``, and the chain tracer, in ``make test-measure``)
     - a register left off the chains under a spare's name, and a spare's name on a ``DFFHQNx2``
     - ``FAIL  spare_c001_sdff2 is named as a spare, but its CLK ...``, ``FAIL  spare_c002_dff0 is named as a spare,
       but its master ...``
   * - ``equiv_spare_drives_logic.sed`` (``make test-equiv-bad``)
     - a design inverter of the synthesized tile renamed ``spare_c900_inv0``
     - ``FAIL, ...: the spare spare_c900_inv0 drives ...``
   * - ``gate_hold_beat_valid_missed.sed`` (``make test-gate-hold``)
     - the load unit's gate enable without ``beat_valid``
     - ``a register behind u_load.u_control_gate differs from the reference (gate closed at the edge)``
   * - ``metastability_reset_unsynchronized.sed`` (``make test-metastability``)
     - release 1.5's ``hclk`` input synchronizer of ``rst_n``, set at once by the fall, and two stages into ``clk``
     - ``ERROR START sampled 0.027 ns after rst_n fell: ERROR, but STATUS 00000009 shows a start`` (one of the
       disagreements; the same RTL passes without the injector)
   * - ``reset_overlap_no_hold.sed`` (``make test-reset-overlap``)
     - release 1.6's core reset, without the hold while ``rst_n`` is low
     - ``ERROR ld_ready high while the core is in reset (rst_n low 5 cycles, hresetn high)``, ``LOAD_COUNT after the
       reset (0x030): expected 00000001, seen 00000000``, ``CORE_RESET read 0 in 2 of 7 reads of STATUS while rst_n
       was low``
   * - ``reset_overlap_no_self_hold.sed`` (``make test-reset-overlap``, with the injector)
     - the hold through ``core_rst_pre`` alone, ``core_rst`` not keeping itself
     - ``ERROR reset_overlap: rst_n falling 0.275 ns before hresetn rises: CORE_RESET read 0 in 2 of 7 reads of
       STATUS while rst_n was low``
   * - ``gate_hold_checks_extra_register.sed`` (``make test-gate-hold-checks``)
     - one more register behind the load unit's gate than the committed checker lists
     - ``FAIL, u_load.write_program is behind u_load.u_control_gate``
   * - ``release_job_start_missed.sed`` (``make test-prove-release``)
     - the load unit's control gate enable without ``job_start``, so LOAD_ERROR is not cleared by a start while the
       gate is closed
     - ``load: FAIL, differs from release 1.2: assert (new_load_error == old_load_error) at step 11``
   * - ``load_select_stale_tile.sed`` (``make test-prove-load-select``)
     - the load unit's select taken from the previous packet's tile
     - ``FAIL  written_tile_is_packet_tile at step 13``
   * - ``load_select_reset_missed.sed`` (``make test-prove-load-select``)
     - the vector write strobe left out of the load unit's reset
     - ``FAIL  write_of_a_data_beat at step 1``
   * - ``check_spares_good.def`` against ``check_spares_placed.def`` (``make test-check-spares``)
     - none: two whole clusters, every design cell within reach
     - ``check-spares tile: PASS``
   * - ``check_spares_removed.def`` against ``check_spares_placed.def``
     - ``spare_c002_nand1`` and its pins gone after placement
     - ``FAIL spare removed: spare_c002_nand1``
   * - ``check_spares_floating.def`` against ``check_spares_placed.def``
     - pin ``B`` of ``spare_c001_nor2`` off its tie net
     - ``FAIL floating input: spare_c001_nor2/B (on no net)``
   * - ``check_spares_far.def`` against ``check_spares_placed.def``
     - a buffer placed 42.4 um from the nearest cluster
     - ``FAIL reach: rebuffer9 ...``

Limits
------

- Hold buffers are found by their names. A buffer that hold repair inserted and a later step renamed is not counted,
  and a cell that another step named ``hold...`` is.
- The SLVT share counts cells, not area, at each level separately. The tiles' cells are not in the top's count.
- The core is the box around the rows. Rows cut around macros do not shrink it.
- The scan script knows cells by their ASAP7 names and output pins by name (``Y``, ``Q``, ``QN``, ``GCLK``, ``CON``,
  ``SN``). It does not simulate: a chain that is connected but fails in shift, for example on hold, passes here and
  is found by the shift simulation.
- Clock tracing stops at registers and macros, so a clock made by a register counts as no scan clock.
- The unit gate capture has no known data from the SRAMs or the tiles, which are not loaded. Gates that only SRAM
  data passes are judged on a change that the tracer cannot predict, so such a gate with only a few flip-flops could
  fail by chance where each of them takes its own shifted value. A gate that could only be opened with a tile's
  output would fail the tracer. The capture is one edge with zero-delay cells, so it shows that each gate passes its edge, not
  the timing of the enable.
- Spare flip-flops are known by name, master and ties only. A spare of another master, or one tied another way,
  fails the scan and simulation checks until the scripts list it.
- The spare check knows spares, tie nets and fill, decap and tap cells by their names only. It reads the
  connections that the routed DEF lists and not the wires, so an open or a short in a tie net's routing is left to
  the router's checks and sign-off. Of the placed DEF it reads only the components.
- The reach is a straight Manhattan distance to the box around a cluster. It does not go round macros, and the box
  is larger than the cells when a cluster is spread out. The top's figure leaves out the cells inside the tiles,
  which the tile's own check covers.
- The power script trusts the activity of the runs that made the reports. Glitches and the SRAMs' power are outside
  the figure.
- The formal proofs read a clock gate as an ideal enable and hold ``scan_en`` and ``test_mode`` at 0. Glitches, the
  gates' enable timing, scan and crossings between the clocks are outside them. The top's harness runs the AHB clock
  as the core clock.
- The release proof rests on its harnesses' environment: resets of four or eight cycles, each tile's ``err`` behind
  the tile's root gate, and SRAMs that ignore address and data while not enabled. The tiles, the readback unit, the
  AHB unit and the crossings are unchanged and are compared at their pins only.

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
   * - ``gate_hold_beat_valid_missed.sed`` (``make test-gate-hold``)
     - the load unit's gate enable without ``beat_valid``
     - ``a register behind u_load.u_control_gate differs from the reference (gate closed at the edge)``
   * - ``gate_hold_checks_extra_register.sed`` (``make test-gate-hold-checks``)
     - one more register behind the load unit's gate than the committed checker lists
     - ``FAIL, u_load.write_program is behind u_load.u_control_gate``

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
- The power script trusts the activity of the runs that made the reports. Glitches and the SRAMs' power are outside
  the figure.

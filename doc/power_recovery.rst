Katoomba-WRE power recovery
===========================

The engine's full-load standard-cell power is the top's cells plus eight tiles on the sustained workload, as
``scripts/measure_power.py`` counts it from the sign-off power runs. Release 1.3 must bring it to at most 90% of
release 1.2's with every target of release 1.2 kept. The SRAMs' 4 mW each is outside the figure. This note gives the
breakdown that the changes start from and the changes of the first attempt, for review before the RTL changes.

Breakdown
---------

The breakdown comes from ``scripts/power_breakdown.py`` on the sign-off power runs of release run R22 (the tile's
layout is unchanged in release 1.2, and the top's differs only in its hold buffers). The script traces the clock
network from the clock ports through buffers, inverters, muxes and clock gates, and fails unless its rows add up to
the run's total.

.. list-table::
   :header-rows: 1

   * - Part
     - Tile (mW)
     - Top (mW)
     - Engine (mW)
   * - Clock tree buffers, muxes and gates
     - 0.264
     - 8.614
     - 10.72
   * - Registers, clock pins included
     - 0.990
     - 4.725
     - 12.64
   * - Logic
     - 0.405
     - 3.854
     - 7.09
   * - Repair buffers (setup, slew, ports, hold)
     - 0.476
     - 4.515
     - 8.32
   * - Total
     - 2.136
     - 21.709
     - 38.80
   * - Of which leakage (RVT, LVT, SLVT shares)
     - 0.0071 (49%, 2%, 49%)
     - 0.1445 (3%, 5%, 92%)
     - 0.201

Leakage is under 1% of either level at the typical corner, so threshold-voltage recovery gains little at full load.
The clock network and the registers' clock pins are most of the rest. In the sustained workload the tiles' root gate
is open in 14.2% of cycles and the top's in 92.3%.

- Tile: the window's 1,024 entries take 0.288 mW, of which 0.240 mW is clock-pin power, while a slot is written in
  16.3% of the cycles in which the tile is clocked (10.1% to 22.4% by slot).
- Top: 5.18 mW of tree lies behind the root gate, and 1.79 mW in the two ungated trees (after the core clock mux, and
  from the clock port to the tiles' clock pins), which are mostly delay padding to match the gated tree's latency.
  803 of the 932 registers on the root gate's branch without a gate of their own change in under 1% of cycles; the
  247 BIST registers never change in the workload (0.69 mW with their leaf buffers).
- Top: the load unit's write data reaches the pins of all 16 banks of a tile group's copy, through 3,082 repair
  buffers (2.37 mW), while a beat writes one group.

Changes of the first attempt
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 45 20 20

   * - ID
     - Level
     - Change
     - Estimate (engine)
     - Risk
   * - P1
     - tile
     - A clock gate for each of the window's 32 slots, behind the tile's root gate. Its enable is the OR of the slot's
       write enables, which come from the lanes' ``window_enable`` registers and from the fetch decode of
       ``u_fetch``'s delayed registers, early in the cycle. The entry's next state is unchanged, so a gated slot
       holds exactly what it held. The gate's test enable is ``scan_en``, as the root gate's.
     - 1.6 to 2.1 mW
     - the enable's setup at a gate that sees the clock earlier than the registers; 32 more gated branches to
       balance in the tile's tree
   * - P2
     - top
     - A clock gate for the BIST unit's registers, enabled by ``bist_active`` or the core's reset, with ``scan_en``
       on its test enable. The registers are written only while BIST runs.
     - 0.6 mW
     - the first cycle of a BIST start must reach the registers: the enable must be high in the cycle that loads
       them
   * - P3
     - top
     - Crossbar half-stage select isolation: the one-hot select of a tile's bank is held at zero when the stage does
       not load, so the select mux stops toggling.
     - 0.2 to 0.35 mW
     - none on timing (the load enable is early)
   * - P4
     - top
     - Tree: the delay padding of the ungated trees and of the gated tree's balancing built from smaller cells
       (the tree builder's list gets the small buffers), judged at the tree stage against the skew limit.
     - 1.3 to 1.7 mW
     - skew across the hierarchy (120 ps) and clock slew (60 ps); hold where the padding cells track the
       registers' buffers less well across corners

Further candidates, held in reserve: gates for the quiet control registers of the scheduler, crossbar, vector store
and load unit (about 0.6 mW), isolation of the load unit's write data by destination group (0.8 to 1.5 mW, with
routing and SRAM setup to check), input isolation of the readback skid buffers (0.15 to 0.2 mW), and a higher
threshold voltage for the top's clock tree (about 1 mW, against 5% derates on a 14 ps setup margin).

Each change is checked before it is judged: the locked testbench at both levels, equivalence of the final netlists
with the new RTL, the chain flush and BIST on the netlists (every new gate on ``scan_en``), the idle ratio, and the
reference model, which sees none of these changes because none alters a register's value at any cycle. Each attempt
is judged first at placement with the flow's power report on the same activity, then routed and signed off, and
recorded in the runs.

Changes of the fourth attempt
-----------------------------

The first three attempts (runs R29 to R31) showed the top's tree and the load unit's write data as the largest shares
that a change could reach without the tile's window, whose slot gates did not pay. The fourth attempt keeps P2 and P3
and adds the changes below. None of them changes a register's value at any cycle, so the reference model and the
ports see nothing of them.

.. list-table::
   :header-rows: 1
   :widths: 5 10 45 20 20

   * - ID
     - Level
     - Change
     - Estimate (engine)
     - Risk
   * - P5
     - top
     - Load data isolation. The load unit registers the one-hot tile of each write (``write_select``, with the write
       address). Each tile's branch of the 256-bit write data passes through 256 AND cells enabled by its bit, so
       only the branch of the tile being written switches. The cells stand in a wrapper (``wre_isolate``), and the
       floorplan fences each tile's 256 cells in a strip of four rows of the spine below its memory column, where
       the branch leaves the trunk.
     - 1.5 to 2.2 mW
     - setup of the write data into the SRAMs (+62 ps at SS in release run R28) and of ``write_select`` through a
       256-load net; routing at the strips' edges
   * - P6
     - top
     - Unit clock gates for quiet control registers that the root gate clocks on every cycle: the BIST stage of
       each tile and the compare flags of the SRAM wrappers, the scheduler's job state and its evaluation registers
       with the program counters and the arbiter, the crossbar's select pipeline, the store's readback request
       stage, the readback unit's walk and pointers, and the load unit's framing and write strobes. Each enable is
       the unit's own condition for a change, from registers, or'd with the core's reset. The scheduler's and the
       crossbar's existing gates then sit below the new ones. The readback buffer's shared data input is ANDed with
       its write condition.
     - 1.0 to 1.7 mW
     - an enable that misses a cycle in which a register changes; enable setup at gates that see the clock early;
       skew from gates nested two deep
   * - P7
     - top
     - Delay padding after the tree: a tree buffer whose one load is another buffer within 15 um becomes a BUFx2 of
       the same threshold (``flow/scripts/top_cts_padding.tcl``).
     - 0.8 to 1.2 mW
     - skew across the hierarchy and hold where the padding tracks the registers' buffers less well between SS
       and FF
   * - P8
     - top
     - The top's tree in the low threshold rather than the super-low one, with a hook after the tree that takes any
       buffer a size up whose net reads over 50 ps of slew at the estimate (``flow/scripts/top_cts_slew.tcl``).
     - 0.8 to 1.0 mW
     - clock slew (60 ps at every corner), latency and setup under 5% derates, and the tiles' balance against the
       top's registers

P5 to P7 go in together. P8 is laid out beside them as a variant, and the release takes it only if it keeps every
target. The gate checker (``make sim-gate-hold``) runs every bench run with a second copy of the top whose new gates
stay open, and compares every register behind each gate at each edge.

Result of the fourth attempt
----------------------------

The attempt was laid out in steps (runs R33 to R37). Two parts of the plan were changed on the way. P7 swaps only a
buffer whose load is another buffer, since a BUFx2 on an SRAM's clock pin broke the slew limit (R33). The readback
unit's gate and the AND on its buffer's input were taken out again (R36): the gate clocked the registers on the
``wf_ready`` path 96 ps ahead of the reference, and flat timing missed setup there by 3.6 ps (R35). P8 saved another
0.41 mW but raised the hold buffers from 1.37% to 3.54% of the top's cell area (R35b), so it is not taken. The flow
also gained two hooks that the new tree needed: the first buffer behind each clock mux stands beside the mux, and a
tree buffer whose net reads over 50 ps at the estimate goes a size up.

The table gives the engine's full-load standard-cell power on the sustained workload, before (release 1.2, release
run R28) and after (release 1.3, the layout of run R39), by part. The tile is unchanged and counts eight times. Leakage is included in each part and
is also given on its own.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Tile
     - Top, release 1.2
     - Top, release 1.3
     - Engine, release 1.2
     - Engine, release 1.3
   * - Clock network: tree buffers, muxes and gates
     - 0.264
     - 8.609
     - 6.198
     - 10.72
     - 8.31
   * - Registers, clock pins included
     - 0.990
     - 4.755
     - 3.661
     - 12.67
     - 11.58
   * - Logic
     - 0.405
     - 3.866
     - 2.592
     - 7.11
     - 5.83
   * - Repair buffers
     - 0.476
     - 4.610
     - 3.899
     - 8.42
     - 7.71
   * - Total
     - 2.136
     - 21.841
     - 16.350
     - 38.93
     - 33.44 (85.9%)
   * - Of which leakage
     - 0.007
     - 0.139
     - 0.204
     - 0.196
     - 0.261

The largest single step is P5 (2.25 mW, R33 against R33c): the trunk of the write data still switches on every beat,
but seven of the eight branches into the memory columns and their SRAM pins stay still. The unit gates of P6 took
about 2.3 mW, half from the registers' clock pins and half from the tree below them (R33c against R36), and P2, P3
and P7 together 1.15 mW (release 1.2 against R33). Leakage rose by
0.065 mW, since timing repair used more super-low-threshold cells on the new paths through the isolation cells; it
stays under 1.3% of the top's power. The release's layout (R39) holds the ports' buffers through the placement repair,
which cost 0.18 mW of hold padding against R36.

# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.2 is commit `6557a92`** (release 1.1 was `5517005`, release 1.0 `b6f815f`). Its release run (R28) ran
`make signoff` on `8cc5d9a` from a clean checkout with an empty build folder and an empty `HOME`: both levels from
synthesis to GDS, byte for byte the layouts of runs R17 (tile) and R25 (top), every project check, and each level's
whole sign-off with its shift and idle variants beside it, in 125 minutes. Every step passed. `6557a92` differs from
`8cc5d9a` in documents, the power-recovery records and one guard of the shift budgets, which makes a clock that
sign-off's early check keeps ideal count from 0. No layout stage or whole sign-off times an ideal clock after the
tree, and the top rebuilt at `6557a92` is byte for byte the DEF of R25 (run R32). The commits after it change
documents and records only.

**The tile is signed off; the top is not.** The tile's whole sign-off ends in SIGNOFF PASS (R28), and its release bars
(`signoff run --release`) are given under "Closed and open". The top's whole sign-off ends in SIGNOFF OPEN: 28 checks
pass, among them setup, hold, IR drop, DRC, LVS, gate simulation and mutants, and its `sdc` check stays open on a
`tool:` row, so the top is not signed off and `signoff run --release` was not run for it. Flat timing of the whole
hierarchy stands in for that row and passes. The design meets every target of the specification.

## Targets and results

Figures come from the release run R28 at `8cc5d9a` (release 1.2 is `6557a92`, see above), on the layouts of runs R17
(tile) and R25 (top); `runs/runs.rst` describes each run. The RTL changed last at `1fd3c36` (the top's root clock gate).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R28) |
| Tile cells at first synthesis | about 30,000 | 19,800 at `LANES` = 4, 11,613 at 2 | synthesis (R1) |
| Top cells at synthesis | about 34,000 | 37,184 (7,405 registers) | synthesis (R28) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +34.0 ps, hold +6.7 ps; every timing check passes | tile sign-off (R28) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +15.7 ps, hold +3.2 ps (worst of both modes and corners); every timing check passes | top sign-off (R28) |
| Flat timing of the engine, both modes | slack not negative | setup +13.0 ps func SS, +561.8 ps shift SS; hold +6.2 ps func and shift FF; every scan port in shift at SS and FF (worst: `scan_in` hold +9.9 ps at FF) | flat timing (R28) |
| Core clock skew across the hierarchy | at most 120 ps | 40.3 ps at SS, 35.1 ps at FF (SRAMs 8.4 ps after the registers' mean at SS) | flat timing (R28) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 58.2 ps (func) and 57.5 ps (shift), tile 53.4 ps, all at SS | clock reports (R28) |
| Tile utilization | 62% within 2 points | 62.5% | measure_cells (R28) |
| Top utilization | 60% within 2 points | 59.3% | measure_cells (R28) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 | sign-off goals (R28) |
| Hold buffers | under 7% of cell area | tile 1.19%, top 1.44% (1,279 cells) | measure_cells (R28) |
| SLVT share | at most 25% of cells | tile 0.3%, top 14.2% | measure_cells (R28) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.9% each, top 24.6% of 30,074 | measure_scan (R28) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists | netlist simulation (R28) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R28) |
| No control output unknown after reset | four-state simulation | passes at both levels | netlist simulation (R28) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent (tile 54 s; top 5 s and 3 s in two linked proofs) | make equiv (R28) |
| Static IR drop, top share, sustained workload | 1.8% | 1.07% (VDD), 1.11% (VSS) at 200.4 mW | top sign-off (R28) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.07% (VDD and VSS) at 2.14 mW | tile sign-off (R28) |
| Static IR drop, shift | within the shares | top 0.87% (VDD), 0.79% (VSS) at 195.3 mW, each tile at its shift run's 3.30 mW; tile 0.07% (VSS) at 3.30 mW | shift variants (R28) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.48%: the top 1.11% and the tile 0.07% at the sustained workload (the heavier), times 1.25; shift gives 1.17% | from the figures above (R28) |
| Idle standard-cell power | within 15% of full load | 6.0% for the engine (2.352 of 38.93 mW; the top 2.25 mW idle) | power variants, measure_power (R28) |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.1% | sign-off coverage (R28) |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%, top 100% and 80% | sign-off mutants (R28) |

## Closed and open

Closed (figures in the table above):
- The shift-mode port budgets now count each scan port from the registers that it reaches, and `scan_en`'s 1 ns from
  the latest group's registers (`constraints/shift_budgets.tcl`; runs R23 to R27). The constraints were rewritten
  rather than the design, which would have needed retiming and scan-enable flip-flops after freeze. Hold buffers
  behind the scan inputs fell from 110 to 5, and the top's from 1.80% to 1.44% of its cell area. In sign-off's `sdc`
  check `scan_en` now passes; the scan ports of the tile groups stay on the `tool:` row below.
- The top's shift variant counts each tile at the power of the tile's own shift run (`scripts/tile_power.py`), and
  the top's shift drop is 0.87% (VDD) and 0.79% (VSS) at 195.3 mW (R28; 0.85% and 0.78% at 185.9 mW with the tiles at
  functional power). The heavier workload stays the sustained one: 1.48% at 1.25 times, against 1.17% for shift.
- The top's hold buffers (R21), static drop, clock slew at every clock-network pin at each corner and mode, idle
  power, setup and hold of both levels at SS and FF in both modes, in sign-off and in flat timing; SLVT share,
  utilization within 2 points, outline goals, skew across the hierarchy, scan shares.
- The tile's views match flat timing within a few picoseconds (R14); `scan_en` by a test protocol (R15); equivalence
  of both levels' final netlists; `make handoff`; the release run of `make signoff` from an empty build folder (R28).
- The tile's release bars: `signoff run signoff/wre_tile.toml --release` on the build of R28 ends in SIGNOFF PASS,
  28 checks passed, in 39 minutes (`runs/signoff_tile_release.txt`).

Open (each stands in `signoff/pending`, or is said here):
- `wre_top:sdc` (a `tool:` row): the check counts a port from its launch clock's mean arrival at registers of the
  top and passes over the tiles' flip-flops. It reads the scan ports of groups 1 to 3 against 0 ps and those of group
  0 against group 4's registers (517.1 ps at SS), which only `scan_en` reaches, where the constraints count them from
  the tiles' registers (288.7 to 393.0 ps). Flat timing stands in and passes for every scan port in shift mode at SS
  and FF (R28). So the top is not signed off, and `signoff run --release` was not run for it.
- Power recovery (release 1.3): the engine's full-load standard-cell power must fall to 90% of release 1.2's, which is
  38.93 mW (the top's cells 21.84 mW and eight tiles of 2.136 mW, R28). `doc/power_recovery.rst` gives the breakdown
  (clock tree 28%, registers 33%, logic 18% and repair buffers 21% of the engine in R22; leakage 0.5%) and the plan,
  whose independent reading added rows P-R1 to P-R10 to the design review. Three attempts, laid out and measured at
  sign-off's power check, missed, and none is in a release:

  | Attempt | Change | Engine | Target kept? |
  |---|---|---|---|
  | R29 | window slot gates, BIST gate, crossbar select held | 37.93 mW, 97.4% | no: tile utilization 64.3% |
  | R30 | R29's top changes, and the top's tree of BUFx4 and larger | 36.89 mW, 94.8% | no: clock slew 68.8 ps |
  | R31 | as R30 with BUFx6f and larger and a 45 ps tree target | 37.71 mW, 96.9% | no: clock slew 74.0 ps |

  The tree is 39% of the top's power, and the 60 ps slew limit at every corner binds the smaller buffers that would
  save it; the window's slot gates cost as much in their own tree as they save. The attempts were not signed off whole
  (no flat timing of R29, no mutants or netlist simulations of any), and review rows P-R4, P-R5, P-R7, P-R8 and P-R10
  stay open. Release 1.3 is not made.
- The top's hold slack in sign-off is +3.2 ps, at SS on a load-stream input register (+3.4 ps at FF); the flow reads
  +6.2 ps at FF.
- Mutant survivors in control logic, within the limit: in the tile three (a lane's `rst_n` in the fetch delay and the
  root gate's enable), in the top four, the same as in R16 (a bit of the scheduler's wait count, a BIST address bit,
  the readback's buffer-empty term and an instruction bank's enable) (R28).
- The chain test's capture with the root gate closed, in which no gated flip-flop may change, works but is left out of
  the regular run, whose top chain simulation it would take from about 800 to 1,200 s.
- CI takes 58 minutes against an aim of 30: `.ci/run` on a fresh clone of `6557a92` with an empty `HOME` passed all
  16 steps. Its longest chain is the layouts of both levels, the top's early sign-off check (8 minutes) and the
  netlist simulations with their bad inputs (34, in sequence); the function checks (25 minutes for the top) and the
  layout sign-off groups (19) run beside it. Running the bad inputs beside the simulations, and the early check beside
  the top's layout, is not done.

## Using the repository

| Command | Does |
|---|---|
| `make help` | lists every target |
| `make tile` | the tile from synthesis to GDS and views, with reports, pictures and checks |
| `make top` | the top from synthesis to GDS and views, with the tile's views |
| `make check-tile`, `make check-top`, `make measure-top` | the routed top against its clock, floorplan, SLVT, hold-buffer and scan targets |
| `make flat-timing` | timing of the top with its eight tiles flat, both modes, SS and FF, and skew across the hierarchy |
| `make sim-netlists` | chain flush, memory BIST and four-state reset on the final netlists |
| `make equiv` | equivalence of each level's last netlist with its RTL |
| `make signoff` | every level from a clean checkout to GDS, sign-off of each level and variant, and the checks above |
| `make handoff` | every view of both levels with a manifest of commit and checksums, in `build/handoff/` |
| `make ci` | the test command: the continuous-integration run (`scripts/ci.sh`) |
| `python3 scripts/power_breakdown.py build/signoff/wre_top` | a level's full-load power by clock tree, registers, unit, repair buffers and threshold voltage, from its sign-off run |

Build output goes to `build/`. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each runs.

The project needs these installed tools: the sign-off command `signoff` (configurations in `signoff/`), the four
tools that `tools/README.rst` names, OpenROAD and OpenROAD-flow-scripts with the asap7 platform, Yosys, Verilator,
KLayout and Python 3.11. Only a `SIGNOFF PASS` of `signoff run` counts as signed off.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `model/`, `tb/` | reference model and top-level testbench |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of each level, with `signoff/pending` |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings by level and the layout hooks |
| `tools/` | tool-specific make includes and scripts |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, review, verification, checks and integration notes |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | inputs that the project's checks must reject |

# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.1 is commit `5517005`** (release 1.0 was `b6f815f`). Its release run (R22) ran `make signoff` from a
clean checkout with an empty build folder: both levels from synthesis to GDS, byte for byte the layouts of runs R17
(tile) and R21e (top), every project check, and each level's whole sign-off with its shift and idle variants beside
it, in 132 minutes. The commits after it change documents, records, a line of the clock report and the top's netlist
chain test only.

**The tile is signed off; the top is not.** The tile's whole sign-off ends in SIGNOFF PASS (R22). The top's ends in
SIGNOFF OPEN: 28 checks pass, among them setup, hold, IR drop, DRC, LVS, gate simulation and mutants, and its `sdc`
check stays open on a `tool:` row, so the top is not signed off. The design meets every target of the specification.

## Targets and results

Figures come from the release run R22 at `5517005`, on the layouts of runs R17 (tile) and R21e (top); `runs/runs.rst`
describes each run. The RTL changed last at `1fd3c36` (the top's root clock gate).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R22) |
| Tile cells at first synthesis | about 30,000 | 19,800 at `LANES` = 4, 11,613 at 2 | synthesis (R1) |
| Top cells at synthesis | about 34,000 | 37,136 (7,405 registers) | synthesis (R22) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +34.0 ps, hold +6.7 ps; every timing check passes | tile sign-off (R22) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +17.6 ps, hold +3.8 ps (worst of both modes and corners); every timing check passes | top sign-off (R22) |
| Flat timing of the engine, both modes | slack not negative | setup +14.1 ps func SS, +572.3 ps shift SS; hold +6.2 ps func and shift FF | flat timing (R22) |
| Core clock skew across the hierarchy | at most 120 ps | 37.4 ps at SS, 33.1 ps at FF (SRAMs 10.0 ps after the registers' mean at SS) | flat timing (R22) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 58.7 ps (func) and 58.0 ps (shift), tile 53.4 ps, all at SS | clock reports (R22) |
| Tile utilization | 62% within 2 points | 62.5% | measure_cells (R22) |
| Top utilization | 60% within 2 points | 59.2% | measure_cells (R22) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 | sign-off goals (R22) |
| Hold buffers | under 7% of cell area | tile 1.19%, top 1.80% | measure_cells (R22) |
| SLVT share | at most 25% of cells | tile 0.3%, top 15.6% | measure_cells (R22) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.9% each, top 24.6% of 30,074 | measure_scan (R22) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists | netlist simulation (R22) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R22) |
| No control output unknown after reset | four-state simulation | passes at both levels | netlist simulation (R22) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent (tile 62 s; top 7 s and 3 s in two linked proofs) | make equiv (R22) |
| Static IR drop, top share, sustained workload | 1.8% | 1.07% (VDD), 1.11% (VSS) at 200.3 mW | top sign-off (R22) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.07% (VDD and VSS) at 2.14 mW | tile sign-off (R22) |
| Static IR drop, shift | within the shares | top 0.85% (VDD), 0.78% (VSS) at 185.9 mW; tile 0.07% (VSS) at 3.30 mW | shift variants (R22) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.48%: the top 1.11% and the tile 0.07% at the sustained workload (the heavier), times 1.25 | from the figures above (R22) |
| Idle standard-cell power | within 15% of full load | 6.1% for the engine (2.357 of 38.79 mW; the top 2.26 mW idle) | power variants, measure_power (R22) |
| RTL coverage | 90% lines and branches | met at both levels | sign-off coverage (R22) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (top 100% and 80%) | sign-off mutants (R22) |

## Closed and open

Closed (figures in the table above):
- The top's hold buffers: 1.80% of its cell area (1,546 cells; 8.35% in release 1.0). Itemized by start and
  endpoint (`make report-hold-buffers`), they came from three causes, each taken out in a run of its own (R21): the
  tiles' registers clocked 18 ps ahead of the top's behind its root gate, now balanced by a buffer ahead of each
  tile's clock pin; the routing stage's clock estimate, a sixth over extraction, now scaled; and the hold repair's
  padding of ends that met the margin, now off at the top.
- The top's static drop, clock slew at every clock-network pin at each corner and mode, idle power, setup and hold of
  both levels at SS and FF in both modes, in sign-off and in flat timing; SLVT share, utilization within 2 points,
  outline goals, skew across the hierarchy, scan shares.
- The tile's views match flat timing within a few picoseconds (R14); `scan_en` by a test protocol (R15); equivalence
  of both levels' final netlists; `make handoff`; the release run of `make signoff` from an empty build folder (R22).
- The top's netlist chain test now shows that the flip-flops behind the root clock gate capture (review A1, finding
  F2), and it fails on a netlist whose gate never opens.

Open (each stands in `signoff/pending`, or is said here):
- `wre_top:sdc` (a `tool:` row): sign-off's `sdc` check counts the shift ports of group 0 from a mean arrival 518.0 ps
  after the group's edge, where its own `at_mean_arrival` helper gives the constraints 0 ps. Run alone again with
  sign-off 1.6d on the layout of R19b (R21), it gave the same. Flat timing stands in and passes in shift mode
  (+572.3 ps at SS, R22). So `signoff run --release` was not run for the top.
- The top's shift-mode power variant counts each tile at its functional power (2.14 mW) rather than its shift power
  (3.30 mW). The sign-off configuration can give a tile a fixed power (`macro_mw`), which the shift variant alone would
  need in an include file of its own; that is not done. The difference, 8 x 1.16 mW against 185.9 mW, would raise the
  shift drop by about a twentieth.
- The top's hold slack in sign-off is +3.8 ps at FF, on an SRAM input; the flow's own figure there is +6.2 ps. Hold
  repair no longer pads ends that meet its margin, so more ends lie near it than in release 1.0 (+7.1 ps).
- Mutant survivors in control logic, within the limit: in the tile three (a lane's `rst_n` in the fetch delay and the
  root gate's enable), in the top four, the same as in R16 (a bit of the scheduler's wait count, a BIST address bit,
  the readback's buffer-empty term and an instruction bank's enable) (R22).
- The chain test's capture with the root gate closed, in which no gated flip-flop may change, works but is left out of
  the regular run, whose top chain simulation it would take from about 800 to 1,200 s.
- CI takes 61 minutes against an aim of 30: `.ci/run` on a fresh clone of `6cc490b` with an empty `HOME` passed all
  16 steps. Its longest chain is the tile's layout (4 minutes), the top's layout (12), the top's early sign-off check
  (9) and the netlist simulations with their bad inputs (36, in sequence, three top chain simulations of 11 to 14
  minutes each among them); the function checks (26 minutes for the top) and the layout sign-off groups (22) run
  beside it. Running the bad inputs beside the simulations, and the early check beside the top's layout, is not done.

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

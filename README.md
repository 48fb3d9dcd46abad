# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

The tile is **signed off**: `signoff run signoff/wre_tile.toml` ends in SIGNOFF PASS. The top is routed to GDS
with no router violation and passes 25 of the sign-off's 29 checks that apply, LVS, DRC, IR and gate-level
simulation among them, but is **not signed off**: it misses setup at SS by 98.3 ps and three of the
specification's targets (utilization, SLVT share, hold-buffer area). See "Closed and open" below.

## Targets and results

Figures come from the layouts that `make tile` and `make top` build at commit `aaf79de` (RTL frozen at `eb8c9e4`).
Each names its run in `runs/runs.rst`: R5b and R9 are the whole sign-off runs, R8 the top's layout, R10 the
project's own checks on the final netlists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R9) |
| Tile cells at first synthesis | about 30,000 | 19,800 at `LANES` = 4, 11,613 at 2 | synthesis (R1) |
| Top cells at synthesis | about 34,000 | 37,103 (34,937 logic cells, 7,400 registers) | top sign-off, size (R9) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +24.6 ps, hold +7.3 ps; sign-off passes | tile sign-off (R5b) |
| Top setup at placement, SS | no worse than -36 ps | +15.3 ps | top placement (R8) |
| Top setup and hold, routed, SS and FF | slack not negative | setup -98.3 ps func (shift +115.2 ps), hold +6.2 ps | top sign-off (R9) |
| Core clock skew across the hierarchy | at most 120 ps | 56.1 ps at SS, 46.2 ps at FF | flat timing (R10) |
| Tile utilization | 62% | 62.3% routed | tile sign-off (R5b) |
| Top utilization | 60% | 64.6% routed | floorplan check (R8) |
| Hold buffers | under 7% of cell area | tile 1.27%, top 7.73% | measure_cells (R10) |
| SLVT share | at most 25% of cells | tile 0.3%, top 33.7% | measure_cells (R10) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.9% each, top 24.6% of 30,069 | measure_scan (R10) |
| Chain flush, all 36 chains, staggered clocks | passes | passes on the final netlists | netlist simulation (R10) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R10) |
| No control output unknown after reset | four-state simulation | passes at both levels | netlist simulation (R10) |
| Static IR drop, tile share | 0.6% | 0.043% (workload) | tile sign-off (R5b) |
| Static IR drop, top share | 1.8% | 1.50% sustained workload, 0.88% shift | top sign-off and shift variant (R9) |
| Static IR drop, tile share, shift | 0.6% | 0.065% | tile shift variant (R9) |
| Idle standard-cell power | within 15% of full load | 23.2% for the engine (top 27.8%, tile 1.5%) | sign-off power variants, measure_power (R9) |
| RTL coverage | 90% lines and branches | met at both levels (tile 100% and 100%) | sign-off coverage (R5b, R9) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | sign-off mutants (R9) |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), test plan
  (`doc/verification.rst`), integration notes (`doc/integration.rst`).
- RTL of both levels at full size, frozen at `eb8c9e4` (R11), with its reference model and self-checking testbench.
- Tile: synthesis to GDS and views, **SIGNOFF PASS** in both modes at SS and FF (R5b), its own checks passing.
- Top: scan chains joined (36 chains in five groups), clock tree, routing with no router violation, GDS, LEF and
  Liberty at three corners; chain flush, BIST and four-state reset pass in netlist simulation; skew across the
  hierarchy is met.

Open (each stands in `signoff/pending` with its figure):
- Top setup at SS: -98.3 ps in functional mode in sign-off (SRAM read paths and the write-mask buffer chains, R8,
  R9); flat timing also shows -311.3 ps in shift mode on `scan_en` into the group-1 tiles (R10), which the top's
  own timing with the tile's view does not.
- Sign-off's `sdc` check on the top's shift-mode port budgets disagrees with its own timing helper by 518.8 ps for
  clocks that reach only the tiles; it stands as a `tool:` row in `signoff/pending`, and flat timing stands in.
- Top utilization 64.6% against 60%, SLVT 33.7% against 25%, hold buffers 7.73% against 7%.
- Idle standard-cell power of the engine is 23.2% of full load against 15%: the top's clock tree and its ungated
  registers keep running while idle. Gating the top's idle units at a root gate is an RTL change that this report
  gives the reason for.
- The top's whole sign-off ran before the lists of unread inputs and clock-domain crossings were written; a run of
  those two checks with the current configuration is recorded in R9.
- Equivalence of the top's routed netlist with the project's own eqcheck run: no answer within its budget (the
  sign-off's own equivalence check passes).

## Using the repository

| Command | Does |
|---|---|
| `make help` | lists every target |
| `make tile` | the tile from synthesis to GDS and views, with reports, pictures and checks |
| `make top` | the top from synthesis to GDS and views, with the tile's views |
| `make check-top`, `make measure-top` | the routed top against its clock, floorplan, SLVT, hold-buffer and scan targets |
| `make flat-timing` | timing of the top with its eight tiles flat, both modes, SS and FF, and skew across the hierarchy |
| `make sim-netlists` | chain flush, memory BIST and four-state reset on the final netlists |
| `make equiv` | equivalence of each level's last netlist with its RTL |
| `make signoff` | every level from a clean checkout to GDS, sign-off of each level and variant, and the checks above |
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

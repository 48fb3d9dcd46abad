# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.3 is commit `f6fce24`** (release 1.2 was `6557a92`, release 1.1 `5517005`, release 1.0 `b6f815f`). It
cuts the engine's full-load standard-cell power from 38.93 to 33.43 mW (85.9% of release 1.2's) with the function
unchanged: the load unit's write data reaches only the tile being written, quiet control registers have clock gates of
their own, and the top's clock tree pads with small buffers (see "Power"). Its release run (R40) ran `make signoff` on
`08cca52`, whose design and flow are `f6fce24`'s, from a clean checkout with an empty build folder and an empty `HOME`: both levels from synthesis to GDS,
every project check, and each level's whole sign-off with its shift and idle variants beside it. Every step passed
but two, each for a reason outside the design, and both were run again on the same build (see run R40): the tile's
idle variant found its folder holding a stray report of a stopped run, and the top's whole sign-off failed
`crossings` because the configuration still named release 1.2's last flip-flop of the top's chains, which `f6fce24`
renames. The commits after `f6fce24` change documents and records only.

**The tile is signed off; the top is not.** The tile is byte for byte release 1.2's, and its whole sign-off ends in
SIGNOFF PASS (R40). The top's whole sign-off ends in SIGNOFF OPEN, as in release 1.2: 28 checks pass, among
them setup, hold, IR drop, DRC, LVS, gate simulation and mutants, and its `sdc` check stays open on a `tool:` row, so
the top is not signed off and `signoff run --release` was not run for it. Flat timing of the whole hierarchy stands in
for that row and passes. The design meets every target of the specification.

## Power

The engine's full-load standard-cell power is the top's cells plus eight tiles on the sustained workload
(`scripts/measure_power.py` from the sign-off power runs; `scripts/power_breakdown.py` for the parts). The SRAMs' 4 mW
each is outside the figure.

| Part (mW) | Tile | Top, release 1.2 (R28) | Top, release 1.3 (R40) | Engine, release 1.2 | Engine, release 1.3 |
|---|---|---|---|---|---|
| Clock network: tree buffers, muxes and gates | 0.264 | 8.609 | 6.198 | 10.72 | 8.31 |
| Registers, clock pins included | 0.990 | 4.755 | 3.661 | 12.67 | 11.58 |
| Logic | 0.405 | 3.866 | 2.592 | 7.11 | 5.83 |
| Repair buffers | 0.476 | 4.610 | 3.899 | 8.42 | 7.71 |
| Total | 2.136 | 21.841 | 16.350 | 38.93 | 33.43 (85.9%) |
| Of which leakage | 0.007 | 0.139 | 0.204 | 0.196 | 0.261 |

The changes, each measured after routing with sign-off's power check (runs R33 to R39, `doc/power_recovery.rst`):
the load data isolation took 2.25 mW, the unit clock gates about 2.3 mW, and the BIST unit's gate, the crossbar's
select isolation and the tree's padding of BUFx2 together 1.15 mW. A gate on the readback unit and the tree in the
low threshold were tried and left out: the first cost setup on `wf_ready` in flat timing, the second raised the hold
buffers from 1.37% to 3.54%. The tile's window gating of release 1.2's first attempt (R29) is not in the release.
Idle power is 5.2% of full load (1.722 of 33.43 mW), within the 15% limit.

## Targets and results

Figures come from the release run R40 (`08cca52`, the top's sign-off at `f6fce24`); `runs/runs.rst` describes each run. The tile's layout is release
1.2's (run R17), and the top's is run R39.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R40) |
| Tile cells at first synthesis | about 30,000 | 19,800 at `LANES` = 4, 11,613 at 2 | synthesis (R1) |
| Top cells at synthesis | about 34,000 | 39,639 (7,413 registers) | synthesis (R40) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +34.0 ps, hold +6.7 ps; every timing check passes | tile sign-off (R40) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +19.9 ps, hold +0.8 ps (worst of both modes and corners, hold at FF); every timing check passes | top sign-off (R40) |
| Flat timing of the engine, both modes | slack not negative | setup +10.3 ps func SS, +558.4 ps shift SS; hold +2.8 ps func FF, +5.2 ps shift FF; every scan port in shift at SS and FF (worst: `scan_in` hold +6.6 ps at FF) | flat timing (R40) |
| Core clock skew across the hierarchy | at most 120 ps | 71.1 ps at SS, 46.5 ps at FF (SRAMs 4.8 ps after the registers' mean at SS) | flat timing (R40) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 57.4 ps (func) and 58.4 ps (shift), tile 53.4 ps, all at SS | clock reports (R40) |
| Tile utilization | 62% within 2 points | 62.5% | measure_cells (R40) |
| Top utilization | 60% within 2 points | 59.4% | measure_cells (R40) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 | sign-off goals (R40) |
| Hold buffers | under 7% of cell area | tile 1.19%, top 2.17% (1,952 cells) | measure_cells (R40) |
| SLVT share | at most 25% of cells | tile 0.3%, top 18.8% | measure_cells (R40) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.8% each, top 24.6% of 30,082 | measure_scan (R40) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists, with the top's chains captured through the root gate | netlist simulation (R40) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R40) |
| No control output unknown after reset | four-state simulation | passes at both levels | netlist simulation (R40) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent (tile 56 s; top 5 s and 3 s in two linked proofs) | make equiv (R40) |
| Static IR drop, top share, sustained workload | 1.8% | 0.88% (VDD), 0.82% (VSS) at 194.9 mW | top sign-off (R40) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.07% (VDD and VSS) at 2.14 mW | tile sign-off (R40) |
| Static IR drop, shift | within the shares | top 0.87% (VDD), 0.79% (VSS) at 196.4 mW, each tile at its shift run's 3.30 mW; tile 0.07% at 3.30 mW | shift variants (R40) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.19%: the top 0.88% and the tile 0.07% at the sustained workload (the heavier), times 1.25; shift gives 1.17% | from the figures above (R40) |
| Full-load standard-cell power of the engine | at most 90% of release 1.2's 38.93 mW | 33.43 mW, 85.9% | sign-off power, measure_power (R40) |
| Idle standard-cell power | within 15% of full load | 5.2% for the engine (1.722 of 33.43 mW) | power variants, measure_power (R40) |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.1% | sign-off coverage (R40) |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%, top 100% and 80% | sign-off mutants (R40) |

## Closed and open

Closed (figures in the tables above):
- Power recovery (release 1.3): the engine's full-load standard-cell power is 85.9% of release 1.2's, every target of
  release 1.2 kept, and the same sign-off verdicts at both levels (R40). The plan had an independent reading before
  its RTL changed, whose rows P-R11 to P-R16 are in the design review. Every new gate is checked by
  `make sim-gate-hold`, which runs every bench run against a copy of the top whose unit gates stay open and compares
  each register behind each gate at every edge (12 of 12 runs pass, R36), and fails on its bad input.
- The top's shift-mode port budgets, the shift drop with the tiles' shift power, hold buffers, static drop, clock slew,
  idle power, setup and hold of both levels at SS and FF in both modes, in sign-off and in flat timing; SLVT share,
  utilization within 2 points, outline goals, skew across the hierarchy, scan shares; the tile's views against flat
  timing (R14); `scan_en` by a test protocol (R15); equivalence of both levels' final netlists; `make handoff`; the
  release run of `make signoff` from an empty build folder (R40). The tile's release bars (`signoff run --release`,
  SIGNOFF PASS, 28 checks) were run on release 1.2's build of the same tile (`runs/signoff_tile_release.txt`).
- The port buffer at `ld_valid`, which the placement repair had taken away in the first release run of the new
  design (R38), is held through that repair (R39).

Open (each stands in `signoff/pending`, or is said here):
- `wre_top:sdc` (a `tool:` row), run again in this release's run and in R27b with the same reading: the check counts a
  port from its launch clock's mean arrival at registers of the top and passes over the tiles' flip-flops. It reads
  the scan ports of groups 1 to 3 against 0 ps and those of group 0 against group 4's registers, which only `scan_en`
  reaches, where the constraints count them from the tiles' registers. Flat timing stands in and passes for every
  scan port in shift mode at SS and FF (R40). So the top is not signed off, and `signoff run --release` was not run
  for it.
- The top's hold slack in sign-off is +0.8 ps at FF, thinner than release 1.2's +3.2 ps; flat timing reads +2.8 ps at FF.
  The skew across the hierarchy rose from 40.3 to 71.1 ps at SS, within the 120 ps limit.
- Review rows still open: P-R8 (a proof that each changed module keeps every register's value; the gate hold check
  is a simulation), P-R13 (no check of its own for the isolation's select), P-R14 (the netlist capture check does not
  show the unit gates' flip-flops capturing) and P-R10 (the window gating, in no release).
- Mutant survivors in control logic, within the limit: in the tile three, in the top four (a bit of the scheduler's
  wait count, a BIST address bit, the readback's buffer-empty term and an instruction bank's enable) (R40).
- The chain test's capture with the root gate closed works but is left out of the regular run.
- CI took 58 minutes for release 1.2 against an aim of 30; for this release only a rehearsal to its layout sign-off
  group was run (R38), which found the `ld_valid` fault.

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
| `make sim-gate-hold` | every bench run of the top against a copy whose unit clock gates stay open, register by register |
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

# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.5 is commit `25e6fec`** (release 1.4 was `f617084`, release 1.3 `f6fce24`, release 1.2 `6557a92`,
release 1.1 `5517005`, release 1.0 `b6f815f`). It mends the reset entry of two ports. `ld_ready` is now low at the
edge at which the core enters reset, so every load beat that the controller sees taken is written, and writes that
target the core get ERROR from the first `hclk` edge after `rst_n` falls. The hand-off carries each level's mode
constraints written out against its final layout, so that they load from the hand-off folder alone, and the tile's
layout is built to the shift mode's `scan_en` budget. Those constraints change the tile's placement, tree and repair,
so both levels were laid out again in a new run instead of an ECO on release 1.4's database, and no ECO script or
patch was written. The release run (R47) ran `make signoff` on `25e6fec` from a clean checkout with an empty build
folder and an empty `HOME`: both levels from synthesis to GDS, every project check, each level's whole sign-off with
its shift and idle variants beside it, and the hand-off, in 1 hour 48 minutes. Every step passed. The commits after
`25e6fec` change documents and records only.

**The tile is signed off; the top is not.** The tile's whole sign-off ends in SIGNOFF PASS with 27 checks, and
`signoff run --release` on the same build passes its release bars too, with 28 checks (R47b). The top's ends in
SIGNOFF OPEN: 28 checks pass, among them setup, hold, IR drop, DRC, LVS, gate simulation and mutants, and its `sdc`
check stays open on a `tool:` row, so `signoff run --release` was not run for it. Flat timing of the whole hierarchy
stands in for that row and passes, for every scan port too.

## Spare cells

Each level holds clusters of 20 regular-threshold cells: two scan flip-flops (`SDFHx1`), two plain flip-flops
(`DFFHQNx1`), three each of `NAND2x1`, `NOR2x1` and `INVx1`, one each of `AO21x1`, `OA21x2`, `XOR2x1` and `BUFx2`,
and three tie cells. They are placed fixed before the first global placement, every input is tied, every output is
open, and the flip-flops' clocks are tied low, so they are in no clock tree and on no chain. `make check-spares`
judges each routed level; the design specification ("Spare cells") gives the mix and the placement, and the
integration notes tell how a metal-only change uses them.

| Figure | Tile | Top | Run |
|---|---|---|---|
| Clusters | 16 | 79 | check-spares (R47) |
| Cells by kind | 32 `SDFHx1`, 32 `DFFHQNx1`, 48 each of `NAND2x1`, `NOR2x1`, `INVx1`, 16 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 32 `TIELOx1` (320) | 158 `SDFHx1`, 158 `DFFHQNx1`, 237 each of `NAND2x1`, `NOR2x1`, `INVx1`, 79 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 158 `TIELOx1` (1,580) | check-spares (R47) |
| Area, share of standard-cell area | 40.59 um2, 1.15% | 200.42 um2, 2.74% | check-spares (R47) |
| Worst distance from a standard cell to a cluster | 16.34 um (rule 20 um) | 27.89 um (rule 30 um) | check-spares (R47) |
| Fixed, tied, outputs open, unchanged from placement to route | yes, 320 of 320 | yes, 1,580 of 1,580 | check-spares (R47) |
| Leakage at full load (TT) | 0.033 uW, 0.4% of the tile's 8.5 uW | 0.164 uW, 0.09% of the top's 183 uW | sign-off power, instance table (R47) |

The top's share is above the expected 1 to 2% because its cell rows are cut by 40 SRAMs and eight tiles into many
pieces, each needing a cluster within 30 um, while its cells fill only about a seventh of those rows. Equivalence
leaves the spares out by name and refuses a netlist in which a spare drives design logic; the sign-off command's own
equivalence and RTL checks read the netlists with the spares and pass.

## Power

The engine's full-load standard-cell power is the top's cells plus eight tiles on the sustained workload
(`scripts/measure_power.py` from the sign-off power runs; `scripts/power_breakdown.py` for the parts). The SRAMs' 4 mW
each is outside the figure.

| Part (mW) | Tile, release 1.4 (R44) | Tile, release 1.5 (R47) | Top, release 1.4 (R44) | Top, release 1.5 (R47) | Engine, release 1.4 | Engine, release 1.5 |
|---|---|---|---|---|---|---|
| Clock network: tree buffers, muxes and gates | 0.267 | 0.255 | 6.820 | 6.183 | 8.96 | 8.23 |
| Registers, clock pins included | 0.995 | 0.999 | 3.804 | 3.449 | 11.76 | 11.44 |
| Logic | 0.409 | 0.409 | 2.557 | 2.453 | 5.83 | 5.73 |
| Repair buffers | 0.429 | 0.403 | 4.107 | 3.696 | 7.54 | 6.92 |
| Spare cells | 0.00003 | 0.00003 | 0.0002 | 0.0002 | 0.0005 | 0.0004 |
| Total | 2.100 | 2.066 | 17.288 | 15.780 | 34.09 | 32.31 (83.0% of release 1.2's 38.93) |
| Of which leakage | 0.0075 | 0.0085 | 0.254 | 0.183 | 0.314 | 0.251 |

The engine's full-load power fell by 1.78 mW, 5%, most of it in the top: its new placement needs fewer repair and
hold buffers (1.30% of the cell area against 4.18%) and fewer super-low-threshold cells (17.5% against 22.2%), and its
tree draws 0.64 mW less. Idle power is 5.3% of full load (1.698 of 32.31 mW), within the 15% limit.

## Targets and results

Figures come from the release run R47 (`25e6fec`); `runs/runs.rst` describes each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R47) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +15.7 ps, hold +5.1 ps; every timing check passes | tile sign-off (R47) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +46.3 ps, hold +1.8 ps (worst of both modes and corners, hold in shift at FF; +2.1 ps in func); every timing check passes | top sign-off (R47) |
| Flat timing of the engine, both modes | slack not negative | setup +31.2 ps func SS, +483.3 ps shift SS; hold +6.4 ps func FF, +2.1 ps shift FF; every scan port in shift at SS and FF (worst: `scan_in` hold +9.0 ps at FF) | flat timing (R47) |
| Core clock skew across the hierarchy | at most 120 ps | 62.3 ps at SS, 41.7 ps at FF (SRAMs 3.7 ps before the registers' mean at SS) | flat timing (R47) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 57.8 ps (func) and 52.0 ps (shift), tile 59.7 ps, all at SS | clock reports (R47) |
| Tile utilization | 62% within 2 points | 62.3%, spares included | measure_cells (R47) |
| Top utilization | 60% within 2 points | 59.5%, spares included | measure_cells (R47) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 (unchanged) | sign-off goals (R47) |
| Hold buffers | under 7% of cell area | tile 1.32%, top 1.30% (1,213 cells) | measure_cells (R47) |
| SLVT share | at most 25% of cells | tile 0.6%, top 17.5% | measure_cells (R47) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.8% each, top 24.6% of 30,081; the 380 spare flip-flops are on no chain | measure_scan (R47) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists, with the top's chains captured through the root gate and each of its 51 unit gates | netlist simulation (R47) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R47) |
| No control output unknown after reset | four-state simulation | passes at both levels, spare flip-flops left out by name | netlist simulation (R47) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent, spares left out by name (tile 48 s; top 4 s and 3 s in two linked proofs) | make equiv (R47) |
| Static IR drop, top share, sustained workload | 1.8% | 1.06% (VDD), 1.04% (VSS) at 193.7 mW | top sign-off (R47) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.08% at 2.07 mW | tile sign-off (R47) |
| Static IR drop, shift | within the shares | top 0.87% (VDD), 0.79% (VSS) at 194.8 mW, each tile at its shift run's 3.16 mW; tile 0.08% at 3.16 mW | shift variants (R47) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.43%: the top 1.06% and the tile 0.08% at the sustained workload (the heavier), times 1.25 | from the figures above (R47) |
| Full-load standard-cell power of the engine | at most 90% of release 1.2's 38.93 mW | 32.31 mW, 83.0% | sign-off power, measure_power (R47) |
| Idle standard-cell power | within 15% of full load | 5.3% for the engine (1.698 of 32.31 mW) | power variants, measure_power (R47) |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.1% | sign-off coverage (R47) |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%, top 100% and 80% | sign-off mutants (R47) |
| Spare cells within reach of every standard cell | tile 20 um, top 30 um | tile 16.34 um, top 27.89 um | check-spares (R47) |
| Hand-off constraints of each level and mode | load from the hand-off alone | all four load alone at SS, TT and FF with the worst slacks of the repository's constraints | make handoff (R47) |

## Closed and open

Closed (figures in the tables above):
- Reset entry of the load port (release 1.5): `ld_ready` is low at the edge at which the core enters reset, so every
  beat taken before it is written. Runs `reset_core` and `reset_ahb` cut vector packets at beats that meet the third
  and fourth edge after the fall, with each reset and on a closed core clock gate, and read the tile back; they fail
  on release 1.4's RTL and pass now (R46). Review rows R9 and C3 name them.
- Core writes in a reset of `rst_n` alone (release 1.5): START, BIST_START, `JOB_CONFIG` and the descriptors get ERROR
  and change nothing from the first `hclk` edge after the fall. `reset_core` sweeps them from before the fall to
  10.75 ns after it; it failed on release 1.4's RTL and passes now (R46). Review row R6 names it.
- Hand-off constraints: `make handoff` writes each level's mode constraints against its final layout and fails
  unless each file loads alone at SS, TT and FF with the worst slacks of the repository's constraints; the manifest
  notes every resolved source in full (R47, `runs/handoff.txt`). `make test-handoff` shows the check failing on a file
  that sources one that is missing.
- The tile's flow constraints give `scan_en` the shift mode's 5000 ps, and release 1.5's tile is built to it (R47).
- Flat timing passes in both modes (R47). Release 1.4 missed hold at FF by 6.5 ps on the load port's data paths; this
  layout meets it with +6.4 ps in functional mode, without a change aimed at those paths, so the margin rests on the
  layout (the cause is in the run record of R44a).
- The top's clock ports stand at the west end of their channel, above the row where their first cells go, which
  keeps the core clock port's slew at 57.8 ps (R47a, R47).
- Spare cells at both levels (release 1.4) and review rows P-R8, P-R13 and P-R14 stay closed: `make prove-release`
  now compares with release 1.2 with the same reset entry applied (4 of 4 units, R46).

Open (each stands in `signoff/pending`, or is said here):
- `wre_top:sdc` (a `tool:` row), run again in this release's run with the same reading: the check counts a port from
  its launch clock's mean arrival at registers of the top and passes over the tiles' flip-flops. Flat timing stands in
  for the scan ports and passes for every one of them in shift mode at SS and FF (R47). So the top is not signed off,
  and `signoff run --release` was not run for it.
- Review row P-R10 (the window gating, in no release).
- Mutant survivors in control logic, within the limit: in the tile three, in the top four (a bit of the scheduler's
  wait count, a BIST address bit, the readback's buffer-empty term and an instruction bank's enable) (R47).
- Thin margins of this layout, each within its limit: the top's hold at FF +1.8 ps in sign-off, the tile's clock slew
  59.7 ps at SS against 60, and the core clock port's 57.8 ps.
- The reset entry is tested at 4 lanes only, and the bench does not check that the words of a cut packet which no
  beat reached keep their old values. `ld_ready`'s reset term comes from the second flip-flop of the reset
  synchronizers, where the core's reset registers follow a third.
- The hand-off constraints resolve each port budget with the slow and fast corners loaded together, as the layout flow
  does; sign-off loads one corner a session and may count from another reference register. A derate on a standard cell
  would be written with one corner's library name and fail the hand-off's load check at the others; today only the
  SRAMs are derated.
- The chain test's capture with the root gate closed works but is left out of the regular run.
- CI runs about an hour against an aim of 30 minutes: on a fresh clone of `2e24bf6` with an empty `HOME`, `.ci/run`
  passed all 19 steps in 62 minutes (R48).
- Weaknesses of the own checks: `make check-spares` recognizes spares, fill and taps by name and reads net connections,
  not wires; the four-state reset runs leave the spare flip-flops out by name after checking their masters and ties;
  `scripts/measure_netlist.py` fails on an empty pin connection such as `.QN()`, which the layout writer does not
  write.

## Using the repository

| Command | Does |
|---|---|
| `make help` | lists every target |
| `make tile` | the tile from synthesis to GDS and views, with reports, pictures and checks |
| `make top` | the top from synthesis to GDS and views, with the tile's views |
| `make check-tile`, `make check-top`, `make measure-top` | the routed top against its clock, floorplan, SLVT, hold-buffer and scan targets |
| `make flat-timing` | timing of the top with its eight tiles flat, both modes, SS and FF, and skew across the hierarchy |
| `make sim-netlists` | chain flush, memory BIST and four-state reset on the final netlists |
| `make equiv` | equivalence of each level's last netlist with its RTL, spare cells left out by name |
| `make check-spares` | spare-cell clusters of each routed level: mix, ties, open outputs, unchanged since placement, reach |
| `make prove-release`, `make prove-load-select` | proofs on the RTL: the units changed since release 1.2 against it, and the load data isolation's select |
| `make sim-gate-hold` | every bench run of the top against a copy whose unit clock gates stay open, register by register |
| `make signoff` | every level from a clean checkout to GDS, sign-off of each level and variant, and the checks above |
| `make handoff` | every view of both levels with a manifest of commit and checksums, in `build/handoff/`; the mode constraints are written out against the final layout and must load alone |
| `make ci` | the test command: the continuous-integration run (`scripts/ci.sh`) |
| `python3 scripts/power_breakdown.py build/signoff/wre_top` | a level's full-load power by clock tree, registers, unit, repair buffers and threshold voltage, from its sign-off run |

Build output goes to `build/`. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each runs.

The project needs these installed tools: the sign-off command `signoff` (configurations in `signoff/`), the four
tools that `tools/README.rst` names, OpenROAD and OpenROAD-flow-scripts with the asap7 platform, Yosys, Verilator,
KLayout, SBY with Yices, z3 and Python 3.11. Only a `SIGNOFF PASS` of `signoff run` counts as signed off.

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
| `tests/formal/`, `tests/netlist/` | harnesses of the proofs and the unit gate capture bench |

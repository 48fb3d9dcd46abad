# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.4 is commit `f617084`** (release 1.3 was `f6fce24`, release 1.2 `6557a92`, release 1.1 `5517005`,
release 1.0 `b6f815f`). It puts spare cells into the base layers of both levels, so that a later fix can be made in
the metal layers alone, and keeps the function of release 1.3: `tb/` and `model/` are unchanged. Its release run
(R44) ran `make signoff` on `f617084` from a clean checkout with an empty build folder and an empty `HOME`: both levels from synthesis to GDS, every project check, and each level's whole
sign-off with its shift and idle variants beside it, in 2 hours 11 minutes. Every step passed but one of the
project's own checks: flat timing misses hold at FF on the load port's data inputs, which stays open (see "Closed and
open"). The commits after `f617084` change documents, records and the power breakdown script only.

**The tile is signed off; the top is not.** The verdicts are release 1.3's. The tile's whole sign-off ends in
SIGNOFF PASS with 27 checks. The top's ends in SIGNOFF OPEN: 28 checks pass, among them setup, hold, IR drop, DRC,
LVS, gate simulation and mutants, and its `sdc` check stays open on a `tool:` row, so `signoff run --release` was not
run for it. Flat timing of the whole hierarchy stands in for that row and passes for every scan port, but it misses
hold at FF by 6.5 ps on the load port's data inputs (see "Closed and open").

## Spare cells

Each level holds clusters of 20 regular-threshold cells: two scan flip-flops (`SDFHx1`), two plain flip-flops
(`DFFHQNx1`), three each of `NAND2x1`, `NOR2x1` and `INVx1`, one each of `AO21x1`, `OA21x2`, `XOR2x1` and `BUFx2`,
and three tie cells. They are placed fixed before the first global placement, every input is tied, every output is
open, and the flip-flops' clocks are tied low, so they are in no clock tree and on no chain. `make check-spares`
judges each routed level; the design specification ("Spare cells") gives the mix and the placement, and the
integration notes tell how a metal-only change uses them.

| Figure | Tile | Top | Run |
|---|---|---|---|
| Clusters | 16 | 79 | check-spares (R44) |
| Cells by kind | 32 `SDFHx1`, 32 `DFFHQNx1`, 48 each of `NAND2x1`, `NOR2x1`, `INVx1`, 16 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 32 `TIELOx1` (320) | 158 `SDFHx1`, 158 `DFFHQNx1`, 237 each of `NAND2x1`, `NOR2x1`, `INVx1`, 79 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 158 `TIELOx1` (1,580) | check-spares (R44) |
| Area, share of standard-cell area | 40.59 um2, 1.14% | 200.42 um2, 2.58% | check-spares (R44) |
| Worst distance from a standard cell to a cluster | 16.34 um (rule 20 um) | 28.00 um (rule 30 um) | check-spares (R44) |
| Fixed, tied, outputs open, unchanged from placement to route | yes, 320 of 320 | yes, 1,580 of 1,580 | check-spares (R44) |
| Leakage at full load (TT) | 0.033 uW, 0.4% of the tile's 7.5 uW | 0.164 uW, 0.06% of the top's 254 uW | sign-off power, instance table (R44) |

The top's share is above the expected 1 to 2% because its cell rows are cut by 40 SRAMs and eight tiles into many
pieces, each needing a cluster within 30 um, while its cells fill only about a seventh of those rows. Equivalence
leaves the spares out by name and refuses a netlist in which a spare drives design logic; the sign-off command's own
equivalence and RTL checks read the netlists with the spares and pass.

## Power

The engine's full-load standard-cell power is the top's cells plus eight tiles on the sustained workload
(`scripts/measure_power.py` from the sign-off power runs; `scripts/power_breakdown.py` for the parts). The SRAMs' 4 mW
each is outside the figure.

| Part (mW) | Tile, release 1.4 | Top, release 1.3 (R40) | Top, release 1.4 (R44) | Engine, release 1.3 | Engine, release 1.4 |
|---|---|---|---|---|---|
| Clock network: tree buffers, muxes and gates | 0.267 | 6.198 | 6.820 | 8.31 | 8.96 |
| Registers, clock pins included | 0.995 | 3.661 | 3.804 | 11.58 | 11.76 |
| Logic | 0.409 | 2.592 | 2.557 | 5.83 | 5.83 |
| Repair buffers | 0.429 | 3.899 | 4.107 | 7.71 | 7.54 |
| Spare cells | 0.00003 | | 0.0002 | | 0.0005 |
| Total | 2.100 | 16.350 | 17.288 | 33.43 | 34.09 (87.6% of release 1.2's 38.93) |
| Of which leakage | 0.0075 | 0.204 | 0.254 | 0.261 | 0.314 |

The spares add about half a microwatt of leakage to the engine. The engine's full-load power rose by 0.66 mW, 2%, most
of it in the top's clock network, whose tree changed with the new placement and the load unit's beat gate fixed at the
west end of the spine; it stays within the 90% of release 1.2's that release 1.3 set. Idle power is 6.1% of full load
(2.086 of 34.09 mW), within the 15% limit.

## Targets and results

Figures come from the release run R44 (`f617084`); `runs/runs.rst` describes each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R44) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +7.8 ps, hold +6.0 ps; every timing check passes | tile sign-off (R44) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +15.4 ps, hold +3.2 ps (worst of both modes and corners, hold at FF); every timing check passes | top sign-off (R44) |
| Flat timing of the engine, both modes | slack not negative | setup +18.2 ps func SS, +403.1 ps shift SS; hold -6.5 ps func FF (missed, about 45 ends at `u_load.beat_data`, total -185 ps), +6.2 ps shift FF; every scan port in shift at SS and FF (worst: `scan_in` hold +12.1 ps at FF) | flat timing (R44) |
| Core clock skew across the hierarchy | at most 120 ps | 47.0 ps at SS, 48.1 ps at FF (SRAMs 20.2 ps after the registers' mean at SS) | flat timing (R44) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 54.9 ps (func) and 55.1 ps (shift), tile 50.8 ps, all at SS | clock reports (R44) |
| Tile utilization | 62% within 2 points | 63.0%, spares included | measure_cells (R44) |
| Top utilization | 60% within 2 points | 59.8%, spares included | measure_cells (R44) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 (unchanged) | sign-off goals (R44) |
| Hold buffers | under 7% of cell area | tile 1.36%, top 4.18% (4,077 cells) | measure_cells (R44) |
| SLVT share | at most 25% of cells | tile 0.3%, top 22.2% | measure_cells (R44) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.8% each, top 24.6% of 30,082; the 380 spare flip-flops are on no chain | measure_scan (R44) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists, with the top's chains captured through the root gate and each of its 51 unit gates | netlist simulation (R44) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R44) |
| No control output unknown after reset | four-state simulation | passes at both levels, spare flip-flops left out by name | netlist simulation (R44) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent, spares left out by name (tile 65 s; top 7 s and 5 s in two linked proofs) | make equiv (R44) |
| Static IR drop, top share, sustained workload | 1.8% | 1.06% (VDD), 1.03% (VSS) at 195.4 mW | top sign-off (R44) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.08% at 2.10 mW | tile sign-off (R44) |
| Static IR drop, shift | within the shares | top 0.87% (VDD), 0.80% (VSS) at 195.5 mW, each tile at its shift run's 3.17 mW; tile 0.07% at 3.17 mW | shift variants (R44) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.42%: the top 1.06% and the tile 0.08% at the sustained workload (the heavier), times 1.25 | from the figures above (R44) |
| Full-load standard-cell power of the engine | at most 90% of release 1.2's 38.93 mW | 34.09 mW, 87.6% | sign-off power, measure_power (R44) |
| Idle standard-cell power | within 15% of full load | 6.1% for the engine (2.086 of 34.09 mW) | power variants, measure_power (R44) |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.1% | sign-off coverage (R44) |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%, top 100% and 80% | sign-off mutants (R44) |
| Spare cells within reach of every standard cell | tile 20 um, top 30 um | tile 16.34 um, top 28.00 um | check-spares (R44) |

## Closed and open

Closed (figures in the tables above):
- Spare cells at both levels (release 1.4): 16 clusters in the tile and 79 in the top, every standard cell within
  reach, checked by `make check-spares`, which fails on a removed spare, a floating input and a cell beyond reach
  (R41 to R44). The tile needed no change of outline: it is at 63.0% of its core, within 2 points of 62%.
- Review row P-R8: `make prove-release` proves the scheduler, the crossbar, the load unit and the top's changed
  units equal to release 1.2's RTL register by register, clock gates read as enables (4 of 4, R45). The flow's
  equivalence tool found no answer on the crossbar (`tools/README.rst`), so Yosys and SBY stand in.
- Review row P-R13: `make prove-load-select` proves that every bank write of the load unit has the packet's tile in
  the select and the beat on that branch alone (R45). The select register has no reset, so it is one-hot only from
  the first load write after power-up; no bank is written before then.
- Review row P-R14: the top's netlist capture now opens each of its 51 unit clock gates from shifted state and sees a
  flip-flop behind it capture (`make sim-chains-top`, R44). For 17 gates whose flip-flops take SRAM data, any
  change counts, since no shifted state gives a known one.
- The tile's clock delay cells now keep the slew at the tiles' pins within bounds (R43, R44a), and the load unit's
  beat gate is fixed beside the load port, where its enable's timing needs it (R42).

Open (each stands in `signoff/pending`, or is said here):
- Flat timing: hold at FF fails by up to 6.5 ps (total -185 ps) on paths from `ld_data` into the load unit's beat
  registers (`u_load.beat_data`), R44. The top's own sign-off reads these paths at +4.5 ps. Flat timing counts the
  ports from a register of the whole hierarchy that sees the clock 11 ps before the top's own reference at FF, and
  the beat registers are clocked late at FF but early at SS, where the same paths are the top's worst setup
  (+16.1 ps), so more hold delay costs about 2.6 times as much setup. A raised hold margin did not close it (R44a).
  Release 1.3 met it with +2.8 ps.
- `wre_top:sdc` (a `tool:` row), run again in this release's run with the same reading: the check counts a port from
  its launch clock's mean arrival at registers of the top and passes over the tiles' flip-flops. Flat timing stands in
  for the scan ports and passes for every one of them in shift mode at SS and FF (R44). So the top is not signed off,
  and `signoff run --release` was not run for it.
- Review row P-R10 (the window gating, in no release).
- Mutant survivors in control logic, within the limit: in the tile three, in the top four (a bit of the scheduler's wait count, a BIST
  address bit, the readback's buffer-empty term and an instruction bank's enable) (R44).
- The chain test's capture with the root gate closed works but is left out of the regular run.
- CI took 72 minutes for release 1.3's design against an aim of 30, and runs longer now with the proofs and the unit
  gate capture; it was not rehearsed on this release before landing.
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
| `make handoff` | every view of both levels with a manifest of commit and checksums, in `build/handoff/` |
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

# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.6 is commit `a334760`** (release 1.5 was `25e6fec`, release 1.4 `f617084`, release 1.3 `f6fce24`,
release 1.2 `6557a92`, release 1.1 `5517005`, release 1.0 `b6f815f`). It mends how the AHB unit learns of a fall of
`rst_n`. The fall now reaches `hclk` through a two-flop synchronizer, which refuses core writes from the third or
fourth `hclk` edge after it, and the core enters reset only at the 13th or 14th `clk` edge, after the last core write
accepted has ended. Every core write gets OKAY and is done, or gets ERROR and changes nothing. The change adds
registers, so the top was laid out again as a new run; no ECO script or patch was written, and the tile, whose RTL
and flow did not change, came out byte for byte as in release 1.5. A new own check, the reset metastability run,
makes each flip-flop that takes a reset's fall as data take its value from before or after the fall at random; it
fails release 1.5's RTL and passes this one. The release run (R51) ran `make signoff` on `a334760` from a clean
checkout with an empty build folder and an empty `HOME`: both levels from synthesis to GDS, every project check,
each level's whole sign-off with its shift and idle variants beside it, and the hand-off, in 2 hours 2 minutes.
Every step passed. The commits after `a334760` change documents and records only.

**The tile is signed off; the top is not.** The tile's whole sign-off ends in SIGNOFF PASS with 27 checks, and
`signoff run --release` on the same build passes its release bars too, with 28 checks (R51b). The top's
ends in SIGNOFF OPEN: 28 checks pass, among them setup, hold, IR drop, DRC, LVS, gate simulation and mutants, and its
`sdc` check stays open on a `tool:` row, so `signoff run --release` was not run for it. Flat timing of the whole
hierarchy stands in for that row and passes, for every scan port too.

## Spare cells

Each level holds clusters of 20 regular-threshold cells: two scan flip-flops (`SDFHx1`), two plain flip-flops
(`DFFHQNx1`), three each of `NAND2x1`, `NOR2x1` and `INVx1`, one each of `AO21x1`, `OA21x2`, `XOR2x1` and `BUFx2`,
and three tie cells. They are placed fixed before the first global placement, every input is tied, every output is
open, and the flip-flops' clocks are tied low, so they are in no clock tree and on no chain. `make check-spares`
judges each routed level; the design specification ("Spare cells") gives the mix and the placement, and the
integration notes tell how a metal-only change uses them.

| Figure | Tile | Top | Run |
|---|---|---|---|
| Clusters | 16 | 79 | check-spares (R51) |
| Cells by kind | 32 `SDFHx1`, 32 `DFFHQNx1`, 48 each of `NAND2x1`, `NOR2x1`, `INVx1`, 16 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 32 `TIELOx1` (320) | 158 `SDFHx1`, 158 `DFFHQNx1`, 237 each of `NAND2x1`, `NOR2x1`, `INVx1`, 79 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 158 `TIELOx1` (1,580) | check-spares (R51) |
| Area, share of standard-cell area | 40.59 um2, 1.15% | 200.42 um2, 2.70% | check-spares (R51) |
| Worst distance from a standard cell to a cluster | 16.34 um (rule 20 um) | 28.27 um (rule 30 um) | check-spares (R51) |
| Fixed, tied, outputs open, unchanged from placement to route | yes, 320 of 320 | yes, 1,580 of 1,580 | check-spares (R51) |
| Leakage at full load (TT) | 0.033 uW, 0.4% of the tile's 8.5 uW | 0.164 uW, 0.08% of the top's 205 uW | sign-off power, instance table (R51) |

The top's share is above the expected 1 to 2% because its cell rows are cut by 40 SRAMs and eight tiles into many
pieces, each needing a cluster within 30 um, while its cells fill only about a seventh of those rows. Equivalence
leaves the spares out by name and refuses a netlist in which a spare drives design logic; the sign-off command's own
equivalence and RTL checks read the netlists with the spares and pass.

## Power

The engine's full-load standard-cell power is the top's cells plus eight tiles on the sustained workload
(`scripts/measure_power.py` from the sign-off power runs; `scripts/power_breakdown.py` for the parts). The SRAMs' 4 mW
each is outside the figure.

| Part (mW) | Tile, release 1.5 (R47) | Tile, release 1.6 (R51) | Top, release 1.5 (R47) | Top, release 1.6 (R51) | Engine, release 1.5 | Engine, release 1.6 |
|---|---|---|---|---|---|---|
| Clock network: tree buffers, muxes and gates | 0.255 | 0.257 | 6.183 | 6.500 | 8.23 | 8.55 |
| Registers, clock pins included | 0.999 | 1.005 | 3.449 | 3.694 | 11.44 | 11.73 |
| Logic | 0.409 | 0.412 | 2.453 | 2.634 | 5.73 | 5.93 |
| Repair buffers | 0.403 | 0.405 | 3.696 | 3.682 | 6.92 | 6.92 |
| Spare cells | 0.00003 | 0.00003 | 0.0002 | 0.0002 | 0.0004 | 0.0004 |
| Total | 2.066 | 2.079 | 15.780 | 16.511 | 32.31 | 33.14 (85.1% of release 1.2's 38.93) |
| Of which leakage | 0.0085 | 0.0085 | 0.183 | 0.205 | 0.251 | 0.273 |

The engine's full-load power rose by 0.83 mW, 2.6%, against release 1.5. The tile's layout is the same, and its 0.6%
follows the power window, which the bench's later reset edges moved and shortened from 2,203 to 2,190 ns. The top's
rise, 0.73 mW, lies mostly in its clock network and registers; its new layout has more hold buffers (2.34% of the
cell area against 1.30%) and more super-low-threshold cells (18.5% against 17.5%). The cause of the rest is not
traced. Idle power is 5.0% of full load (1.648 of 33.14 mW), within the 15% limit.

## Targets and results

Figures come from the release run R51 (`a334760`); `runs/runs.rst` describes each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R51) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +15.7 ps, hold +5.1 ps; every timing check passes | tile sign-off (R51) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +23.5 ps, hold +2.8 ps (worst of both modes and corners, both in func; hold in shift at FF +2.9 ps); every timing check passes | top sign-off (R51) |
| Flat timing of the engine, both modes | slack not negative | setup +5.2 ps func SS, +547.3 ps shift SS; hold +5.8 ps func FF, +5.8 ps shift FF; every scan port in shift at SS and FF (worst: `scan_in` hold +27.3 ps at FF) | flat timing (R51) |
| Core clock skew across the hierarchy | at most 120 ps | 63.4 ps at SS, 40.9 ps at FF (SRAMs 3.0 ps after the registers' mean at SS) | flat timing (R51) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 56.2 ps (func) and 51.3 ps (shift), tile 59.7 ps, all at SS | clock reports (R51) |
| Tile utilization | 62% within 2 points | 62.3%, spares included | measure_cells (R51) |
| Top utilization | 60% within 2 points | 59.6%, spares included | measure_cells (R51) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 (unchanged) | sign-off goals (R51) |
| Hold buffers | under 7% of cell area | tile 1.32%, top 2.34% (2,091 cells) | measure_cells (R51) |
| SLVT share | at most 25% of cells | tile 0.6%, top 18.5% | measure_cells (R51) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.8% each, top 24.6% of 30,091; the 380 spare flip-flops are on no chain | measure_scan (R51) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists, with the top's chains captured through the root gate and each of its 51 unit gates | netlist simulation (R51) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R51) |
| No control output unknown after reset | four-state simulation | passes at both levels, spare flip-flops left out by name | netlist simulation (R51) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent, spares left out by name (tile 48 s; top 4 s and 3 s in two linked proofs) | make equiv (R51) |
| Static IR drop, top share, sustained workload | 1.8% | 0.88% (VDD), 0.89% (VSS) at 194.6 mW | top sign-off (R51) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.09% at 2.08 mW | tile sign-off (R51) |
| Static IR drop, shift | within the shares | top 0.87% (VDD), 0.79% (VSS) at 195.2 mW, each tile at its shift run's 3.16 mW; tile 0.08% at 3.16 mW | shift variants (R51) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.22%: the top 0.89% and the tile 0.09% at the sustained workload, whose sum is the larger (in shift 0.87% and 0.08%), times 1.25 | from the figures above (R51) |
| Full-load standard-cell power of the engine | at most 90% of release 1.2's 38.93 mW | 33.14 mW, 85.1% | sign-off power, measure_power (R51) |
| Idle standard-cell power | within 15% of full load | 5.0% for the engine (1.648 of 33.14 mW) | power variants, measure_power (R51) |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.1% | sign-off coverage (R51) |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%, top 100% and 80% | sign-off mutants (R51) |
| Spare cells within reach of every standard cell | tile 20 um, top 30 um | tile 16.34 um, top 28.27 um | check-spares (R51) |
| Hand-off constraints of each level and mode | load from the hand-off alone | all four load alone at SS, TT and FF with the worst slacks of the repository's constraints | make handoff (R51) |
| Reset fall reaches each clock domain only through synchronizer first stages | (interface, "Resets") | `rst_n`: yes, in `clk` and `hclk`; `hresetn`: in `clk`, and in `hclk` also the AHB unit's own registers, which it resets | reset trace (R50, R51) |
| Core writes around a fall of `rst_n`: OKAY and done, or ERROR and unchanged | every write | every write of `reset_meta`, seeds 1 to 4, with metastability injected at each fall | make sim-metastability (R50, R51) |

## Closed and open

Closed (figures in the tables above):
- Core writes at a fall of `rst_n` (release 1.6). The fall reaches `hclk` through two flip-flops whose output refuses
  core writes, and no longer through a register that the fall sets at once and whose output fed the AHB unit's
  response and write registers through logic. The core enters reset at the 13th or 14th `clk` edge after the fall,
  after the last accepted write has ended. The reset trace shows `rst_n` reaching `clk` and `hclk` through
  synchronizer first stages alone. The metastability run (`make sim-metastability`) injects at every fall; on
  release 1.5's RTL, `reset_meta` passes without injection and fails with it at every seed, with 16 to 21 writes
  a run whose effect contradicts their response, and on this RTL every run passes (R50, and again in R51).
  `make test-metastability` keeps that RTL as the check's bad input. Review row R6 names it; the interface's
  "Resets", the integration notes and review rows R9 and C3 state the new entry edges.
- Reset entry of the load port (release 1.5, edges moved in 1.6): `ld_ready` is low at the edge at which the core
  enters reset, so every beat taken before it is written. Runs `reset_core` and `reset_ahb` cut vector packets with
  the last beat meeting the edges around entry (the 12th to 14th after a fall of `rst_n`, the 3rd to 5th after one
  of `hresetn`), also on a closed core clock gate, and read the tile back (R46, R49).
- Hand-off constraints: `make handoff` writes each level's mode constraints against its final layout and fails
  unless each file loads alone at SS, TT and FF with the worst slacks of the repository's constraints (R51,
  `runs/handoff.txt`). `make test-handoff` shows the check failing on a file that sources one that is missing.
- The top's placement repair puts a buffer back on each signal input that timing-driven global placement left meeting
  logic (`wf_ready` and `ld_last` in this layout), and the clock port nets keep five times the spacing on M6 and M7,
  which holds the core clock port's slew at 56.2 ps (R51a, R51).
- Flat timing passes in both modes (R51), and the tile's flow gives `scan_en` the shift mode's 5000 ps (R47, the same
  tile in R51).
- Spare cells at both levels (release 1.4) and review rows P-R8, P-R13 and P-R14 stay closed: `make prove-release`
  compares with release 1.2 with the same reset entry applied (4 of 4 units, 139 registers paired at the top, R49).

Open (each stands in `signoff/pending`, or is said here):
- `wre_top:sdc` (a `tool:` row), run again in this release's run with the same reading: the check counts a port from
  its launch clock's mean arrival at registers of the top and passes over the tiles' flip-flops. Flat timing stands in
  for the scan ports and passes for every one of them in shift mode at SS and FF (R51). So the top is not signed off,
  and `signoff run --release` was not run for it.
- `hresetn`'s fall reaches the AHB unit's own registers and the `hclk` half of the crossing (188 bits of 20 registers)
  as data, through the unit's reset synchronizer, which asserts at once so that `ahb_hreadyout` and `ahb_hresp` are
  held from the fall on. Those registers are reset at the next edge, and the metastability runs that inject there
  pass, but `ahb_irq` and `ahb_hrdata` come from registers of the unit and may settle late in the first `hclk`
  cycle after `hresetn` falls. Not changed in this release.
- The metastability run injects at falls only, at the first edge within half a period after the fall, with each
  flip-flop settling to its old or new value within the cycle; it leaves out a reset's rise, metastability that
  lasts into a second stage, and test mode, and its check of the twin copy compares outputs only. Two of its failure
  paths (a twin that diverges, a register behind logic from the port itself) were seen to fail once on altered
  injectors, not by a committed test. `reset_meta` is not a sign-off run (sign-off allows 12 and all are used), so it
  counts for neither coverage nor mutants.
- In two-state simulation every core write sampled between two and three `hclk` periods after a fall of `rst_n` is
  refused, so the accepted outcome in that band is reached only with injection. The bench's check that an accepted
  START was done reads `STATUS` about 4 ns after the write. The model keeps `BIST_FAIL` through a core reset, which
  clears it; no run reads it then.
- Review row P-R10 (the window gating, in no release).
- Mutant survivors in control logic, within the limit: in the tile three, in the top four (a bit of the scheduler's
  wait count, a BIST address bit, the readback's buffer-empty term and an instruction bank's enable) (R51).
- Thin margins of this layout, each within its limit: flat timing's setup at SS +5.2 ps (+31.2 ps in release 1.5),
  the top's hold at FF +2.8 ps in sign-off, the tile's clock slew 59.7 ps at SS against 60, and the core clock port's
  56.2 ps, which coupling to a neighbouring port wire had taken to 61.1 ps in a preview layout (R51a).
- The sign-off crossing entry for the scan outputs names the one AHB-clock chain end of this layout,
  `u_cdc.status_copy`; a new layout may end that chain on another register.
- The engine's full-load power rose by 0.83 mW against release 1.5, most of it in the top's clock network and
  registers, and the cause is not fully traced (see "Power").
- The reset entry is tested at 4 lanes only, and the bench does not check that the words of a cut packet which no
  beat reached keep their old values. `ld_ready`'s reset term comes from the last flip-flop of each reset
  synchronizer into `clk`, where the core's reset registers follow.
- The hand-off constraints resolve each port budget with the slow and fast corners loaded together, as the layout flow
  does; sign-off loads one corner a session and may count from another reference register. A derate on a standard cell
  would be written with one corner's library name and fail the hand-off's load check at the others; today only the
  SRAMs are derated.
- The chain test's capture with the root gate closed works but is left out of the regular run.
- CI runs about an hour against an aim of 30 minutes: on a fresh clone of `42218b5` with an empty `HOME`, `.ci/run`
  passed all 20 steps in 63 minutes (R52), beside the release run.
- Weaknesses of the own checks: `make check-spares` recognizes spares, fill and taps by name and reads net connections,
  not wires; the four-state reset runs leave the spare flip-flops out by name after checking their masters and ties;
  `scripts/measure_netlist.py` fails on an empty pin connection such as `.QN()`, which the layout writer does not
  write; the reset trace reads the kit's cells in the RTL as boxes and fails where a reset passes through one.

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
| `make sim-metastability` | the reset trace, and the reset runs of the top with each flip-flop that takes a reset's fall set at random to its value from before or after it |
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

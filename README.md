# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

**Release 1.7 is commit `b77300b`** (release 1.6 was `a334760`, release 1.5 `25e6fec`, release 1.4 `f617084`,
release 1.3 `f6fce24`, release 1.2 `6557a92`, release 1.1 `5517005`, release 1.0 `b6f815f`). It mends two overlapping
resets. A core reset, once set, now holds while a two-flop copy of `rst_n` in `clk` is low, so the release of
`hresetn` can no longer end a reset before the fall of `rst_n` has passed its eleven stages: in any order of the two
resets' edges the core stays in reset from the earlier entry edge to the later leave edge, `ld_ready` stays low, and
`CORE_RESET` reads 1 in between. No entry or leave edge moved. The change adds registers, so the top was laid out
again as a new run, and the tile, whose RTL and flow did not change, came out byte for byte as in release 1.6. No
ECO script or patch was written for the mend, and none of an earlier release is made obsolete by this layout. On the
new layout flat timing missed setup by 0.7 ps on the load port, and a new scripted stage after the routed repair,
the port trim, takes one size off a hold cell on each of 196 such paths. The release run (R57) ran `make signoff` on
`b77300b` from a clean checkout with an empty build folder and an empty `HOME`: both levels from synthesis to
GDS, every project check, each level's whole sign-off with its shift and idle variants beside it, and the hand-off,
in 1 hour 29 minutes. Every step passed. The commits after `b77300b` change documents and records only.

**The tile is signed off; the top is not.** The tile's whole sign-off ends in SIGNOFF PASS with 27 checks; its release
bars (`signoff run --release`) were not run for this release, and passed with 28 checks on release 1.6's
byte-identical tile (R51b). The top's ends in SIGNOFF OPEN: 28 checks pass, among them setup, hold, IR drop, DRC, LVS, gate simulation and
mutants, and its `sdc` check stays open on a `tool:` row, so `signoff run --release` was not run for it. Flat timing
of the whole hierarchy stands in for that row and passes, for every scan port too.

## Spare cells

Each level holds clusters of 20 regular-threshold cells: two scan flip-flops (`SDFHx1`), two plain flip-flops
(`DFFHQNx1`), three each of `NAND2x1`, `NOR2x1` and `INVx1`, one each of `AO21x1`, `OA21x2`, `XOR2x1` and `BUFx2`,
and three tie cells. They are placed fixed before the first global placement, every input is tied, every output is
open, and the flip-flops' clocks are tied low, so they are in no clock tree and on no chain. `make check-spares`
judges each routed level; the design specification ("Spare cells") gives the mix and the placement, and the
integration notes tell how a metal-only change uses them.

| Figure | Tile | Top | Run |
|---|---|---|---|
| Clusters | 16 | 79 | check-spares (R57) |
| Cells by kind | 32 `SDFHx1`, 32 `DFFHQNx1`, 48 each of `NAND2x1`, `NOR2x1`, `INVx1`, 16 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 32 `TIELOx1` (320) | 158 `SDFHx1`, 158 `DFFHQNx1`, 237 each of `NAND2x1`, `NOR2x1`, `INVx1`, 79 each of `AO21x1`, `OA21x2`, `XOR2x1`, `BUFx2`, `TIEHIx1`, 158 `TIELOx1` (1,580) | check-spares (R57) |
| Area, share of standard-cell area | 40.59 um2, 1.15% | 200.42 um2, 2.69% | check-spares (R57) |
| Worst distance from a standard cell to a cluster | 16.34 um (rule 20 um) | 28.00 um (rule 30 um) | check-spares (R57) |
| Fixed, tied, outputs open, unchanged from placement to route | yes, 320 of 320 | yes, 1,580 of 1,580 | check-spares (R57) |

The top's share is above the expected 1 to 2% because its cell rows are cut by 40 SRAMs and eight tiles into many
pieces, each needing a cluster within 30 um, while its cells fill only about a seventh of those rows. Equivalence
leaves the spares out by name and refuses a netlist in which a spare drives design logic; the sign-off command's own
equivalence and RTL checks read the netlists with the spares and pass.

## Power

The engine's full-load standard-cell power is the top's cells plus eight tiles on the sustained workload
(`scripts/measure_power.py` from the sign-off power runs; `scripts/power_breakdown.py` for the parts). The SRAMs' 4 mW
each is outside the figure.

| Part (mW) | Tile, release 1.6 (R51) | Tile, release 1.7 (R57) | Top, release 1.6 (R51) | Top, release 1.7 (R57) | Engine, release 1.6 | Engine, release 1.7 |
|---|---|---|---|---|---|---|
| Clock network: tree buffers, muxes and gates | 0.257 | 0.257 | 6.500 | 6.239 | 8.55 | 8.29 |
| Registers, clock pins included | 1.005 | 1.005 | 3.694 | 3.598 | 11.73 | 11.64 |
| Logic | 0.412 | 0.412 | 2.634 | 2.642 | 5.93 | 5.93 |
| Repair buffers | 0.405 | 0.405 | 3.682 | 3.731 | 6.92 | 6.97 |
| Spare cells | 0.00003 | 0.00003 | 0.0002 | 0.0002 | 0.0004 | 0.0004 |
| Total | 2.079 | 2.079 | 16.511 | 16.210 | 33.14 (85.1% of release 1.2's 38.93) | 32.84 (84.4% of release 1.2's 38.93) |
| Of which leakage | 0.0085 | 0.0085 | 0.205 | 0.205 | 0.273 | 0.273 |

The engine's full-load power fell by 0.30 mW against release 1.6, all in the top: its new layout's clock network
draws 0.26 mW less and its registers 0.10 mW less, and its repair buffers 0.05 mW more; the tile is unchanged. The
cause of the clock network's fall is not traced. Idle power is 5.2% of full load (1.704 of 32.84 mW), within the 15% limit.

## Targets and results

Figures come from the release run R57 (`b77300b`); `runs/runs.rst` describes each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R57) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +15.7 ps, hold +5.1 ps; every timing check passes | tile sign-off (R57) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +39.7 ps, hold +1.5 ps (worst of both modes and corners, both in func; hold in shift at FF +3.2 ps); every timing check passes | top sign-off (R57) |
| Flat timing of the engine, both modes | slack not negative | setup +16.7 ps func SS, +447.1 ps shift SS; hold +6.2 ps func FF, +6.2 ps shift FF; every scan port in shift at SS and FF (worst: `scan_in` hold +23.5 ps at FF) | flat timing (R57) |
| Core clock skew across the hierarchy | at most 120 ps | 80.5 ps at SS, 56.9 ps at FF (SRAMs 14.4 ps before the registers' mean at SS) | flat timing (R57) |
| Clock slew on every clock-network pin, each corner and mode | at most 60 ps | top 56.3 ps (func) and 51.7 ps (shift), tile 59.7 ps, all at SS | clock reports (R57) |
| Tile utilization | 62% within 2 points | 62.3%, spares included | measure_cells (R57) |
| Top utilization | 60% within 2 points | 59.6%, spares included | measure_cells (R57) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 (unchanged) | sign-off goals (R57) |
| Hold buffers | under 7% of cell area | tile 1.32%, top 2.11% (1,941 cells) | measure_cells (R57) |
| SLVT share | at most 25% of cells | tile 0.6%, top 18.3% | measure_cells (R57) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.8% each, top 24.6% of 30,092; the 380 spare flip-flops are on no chain | measure_scan (R57) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists, with the top's chains captured through the root gate and each of its 51 unit gates | netlist simulation (R57) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R57) |
| No control output unknown after reset | four-state simulation | passes at both levels, spare flip-flops left out by name | netlist simulation (R57) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent, spares left out by name | make equiv (R57) |
| Static IR drop, top share, sustained workload | 1.8% | 1.12% (VDD), 1.03% (VSS) at 194.3 mW | top sign-off (R57) |
| Static IR drop, tile share, sustained workload | 0.6% | 0.09% at 2.08 mW | tile sign-off (R57) |
| Static IR drop, shift | within the shares | top 0.87% (VDD), 0.79% (VSS) at 195.2 mW, each tile at its shift run's 3.16 mW; tile 0.08% at 3.16 mW | shift variants (R57) |
| Static IR drop of both levels at 1.25 times the heavier workload | 3% | 1.51%: the top 1.12% and the tile 0.09% at the sustained workload, whose sum is the larger (in shift 0.87% and 0.08%), times 1.25 | from the figures above (R57) |
| Full-load standard-cell power of the engine | at most 90% of release 1.2's 38.93 mW | 32.84 mW, 84.4% | sign-off power, measure_power (R57) |
| Idle standard-cell power | within 15% of full load | 5.2% for the engine (1.704 of 32.84 mW) | power variants, measure_power (R57) |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.1% | sign-off coverage (R57) |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 85%, top 100% and 80% | sign-off mutants (R57) |
| Spare cells within reach of every standard cell | tile 20 um, top 30 um | tile 16.34 um, top 28.00 um | check-spares (R57) |
| Hand-off constraints of each level and mode | load from the hand-off alone | all four load alone at SS, TT and FF with the worst slacks of the repository's constraints | make handoff (R57) |
| Reset fall reaches each clock domain only through synchronizer first stages | (interface, "Resets") | `rst_n`: yes, in `clk` (two synchronizers) and `hclk`; `hresetn`: in `clk`, and in `hclk` also the AHB unit's own registers, which it resets | reset trace (R53, R57) |
| Core writes around a fall of `rst_n`: OKAY and done, or ERROR and unchanged | every write | every write of `reset_meta`, seeds 1 to 4, with metastability injected at each fall | make sim-metastability (R50, R57) |
| Two overlapping resets act as one: `ld_ready` low from the earlier entry to the later leave, `CORE_RESET` 1 while `rst_n` is low, the waiting packet written | every case | 192 cases of `reset_overlap` at seeds 1 and 2 (4 lanes) and 3 (2 lanes), and at seeds 1 and 2 with metastability injected | make sim-reset-overlap, make sim-metastability (R53, R57) |

## Closed and open

Closed (figures in the tables above):
- Overlapping resets (release 1.7). A core reset, once set, holds while `rst_n`'s own two-flop copy in `clk`
  (`u_reset_core_hold_sync`) is low: `core_rst_early` through `core_rst_pre`, and `core_rst` by itself, since that
  copy can fall one edge after `hresetn`'s copy rises. The bench test `reset_overlap` (192 cases: `rst_n` falling 0 to
  10 `clk` periods before `hresetn` rises at every eighth of a period and 48 times within half a period, and the
  other orders) requires `ld_ready` low up to the later leave edge, `CORE_RESET` at 1 in every read while the AHB
  unit is out of reset and `rst_n` low, and the waiting packet written. It fails on release 1.6's core reset
  (551 errors, at 4 and 2 lanes) and passes on this RTL, in two states at 4 and 2 lanes and under the metastability
  injection (R53, and again in R57). A hold that `core_rst` does not keep itself passes in two states and fails under
  injection at every seed; `make test-reset-overlap` keeps both as the run's bad inputs. The bench's reset check in
  every run now keeps the engine in reset while either reset is low once it has entered. The interface's "Resets",
  the integration notes' reset table and text, the plan's "Resets" and review rows R6, R9 and C3 state the hold; no
  entry or leave edge moved.
- Flat timing on the new layout (release 1.7): it missed setup at func SS by 0.7 ps on 196 load-port paths that it
  counts from the whole engine's mean clock arrival, 24 ps later than the top's own (R54). The port trim, a scripted
  stage on the routed top (`tools/port_trim.tcl`), takes one size off the largest hold cell of each such path where
  every mode and corner of flat timing keeps hold at the 6 ps margin; flat timing now passes with setup +16.7 ps
  (R57).
- The functional-mode crossing entry of the scan outputs takes any source, so a new layout that ends its chains on
  other AHB-clock flip-flops no longer breaks it (`u_reset_core_input_sync.stage[1]` and `u_ahb.error_second` in this
  one).
- Core writes at a fall of `rst_n` (release 1.6): the fall reaches `hclk` through two flip-flops whose output refuses
  core writes; every core write gets OKAY and is done, or ERROR and changes nothing (R50, and again in R57).
- Reset entry of the load port (release 1.5, edges moved in 1.6): `ld_ready` is low at the edge at which the core
  enters reset, so every beat taken before it is written (R46, R49).
- Hand-off constraints: `make handoff` writes each level's mode constraints against its final layout and fails
  unless each file loads alone at SS, TT and FF with the worst slacks of the repository's constraints (R57,
  `runs/handoff.txt`); `make test-handoff` shows the check failing on a file that sources one that is missing.
- Spare cells at both levels (release 1.4) and review rows P-R8, P-R13 and P-R14 stay closed: `make prove-release`
  compares with release 1.2 with the same reset entry and hold applied (4 of 4 units, 140 registers paired at the
  top, R53).
- No ECO script or patch of an earlier release is made obsolete by this layout; none was written for the mend.

Open (each stands in `signoff/pending`, or is said here):
- `wre_top:sdc` (a `tool:` row), run again in this release's run with the same reading: the check counts a port from
  its launch clock's mean arrival at registers of the top and passes over the tiles' flip-flops. Flat timing stands in
  for the scan ports and passes for every one of them in shift mode at SS and FF (R57). So the top is not signed off,
  and `signoff run --release` was not run for it.
- `reset_overlap` and `reset_meta` are not sign-off runs (sign-off allows 12 bench runs and all are used), so they
  count for neither coverage nor mutants; none of the 12 sign-off runs lets `hresetn` rise while `rst_n` stays low,
  so a mutant of the hold would survive there if drawn. The hold's need to keep `core_rst` by itself is shown only
  under injection.
- `reset_overlap` leaves out a fall of `rst_n` after `hresetn` has risen. The interface's statement that a fall less
  than three `clk` periods after that rise may be taken either way comes from the synchronizers' structure, not from
  a run; the bench's check keeps nothing for a fall in the same half cycle as the rise.
- `hresetn`'s fall reaches the AHB unit's own registers and the `hclk` half of the crossing (188 bits of 20 registers)
  as data, through the unit's reset synchronizer, which asserts at once so that `ahb_hreadyout` and `ahb_hresp` are
  held from the fall on. Those registers are reset at the next edge, and the metastability runs that inject there
  pass, but `ahb_irq` and `ahb_hrdata` come from registers of the unit and may settle late in the first `hclk`
  cycle after `hresetn` falls. Not changed.
- The metastability run injects at falls only, at the first edge within half a period after the fall, with each
  flip-flop settling to its old or new value within the cycle; it leaves out a reset's rise (so the rise of
  `hresetn` in `reset_overlap` is resolved as the simulator orders it), metastability that lasts into a second stage,
  and test mode, and its check of the twin copy compares outputs only. Two of its failure paths (a twin that
  diverges, a register behind logic from the port itself) were seen to fail once on altered injectors, not by a
  committed test.
- In two-state simulation every core write sampled between two and three `hclk` periods after a fall of `rst_n` is
  refused, so the accepted outcome in that band is reached only with injection. The bench's check that an accepted
  START was done reads `STATUS` about 4 ns after the write. The model keeps `BIST_FAIL` through a core reset, which
  clears it; no run reads it then.
- The port trim plans from a flat timing of the repaired top before metal fill, and checks hold only at the ends it
  changes; the final reports, flat timing and sign-off then judge the whole layout. The trimmed ends' worst hold in
  flat timing is +6.4 ps in shift at FF, at the margin.
- Review row P-R10 (the window gating, in no release).
- Mutant survivors in control logic, within the limit: in the tile three, in the top four (a bit of the scheduler's
  wait count, a BIST address bit, the readback's buffer-empty term and an instruction bank's enable) (R57).
- Thin margins of this layout, each within its limit: the top's hold at FF +1.5 ps in sign-off, on a tile's path into
  vector bank 7; the tile's clock slew 59.7 ps at SS against 60; the core clock port's 56.3 ps; core clock skew across
  the hierarchy 80.6 ps at SS (63.4 ps in release 1.6) against 120.
- The top's static drop at the sustained workload rose from 0.88% to 1.12% (VDD, limit 1.8%) with the new layout,
  at about the same power (194.3 against 194.6 mW); the cause is not traced. The engine's full-load power fell by
  0.30 mW, in the top's clock network and registers, also not traced (see "Power").
- The reset entry is tested at 4 lanes only, and the bench does not check that the words of a cut packet which no
  beat reached keep their old values. `ld_ready`'s reset term comes from the last flip-flop of each reset
  synchronizer into `clk`, where the core's reset registers follow.
- The hand-off constraints resolve each port budget with the slow and fast corners loaded together, as the layout flow
  does; sign-off loads one corner a session and may count from another reference register. A derate on a standard cell
  would be written with one corner's library name and fail the hand-off's load check at the others; today only the
  SRAMs are derated.
- The chain test's capture with the root gate closed works but is left out of the regular run.
- CI leaves out sign-off's `drc` and `lvs` to keep within the hour, so a fault of that kind shows only in the release
  run: R56 passed on the layout that R55 failed in LVS.
- CI runs about an hour against an aim of 30 minutes: on a fresh clone of `b77300b` with an empty `HOME`, `.ci/run`
  passed all 21 steps in 50 minutes (R58), beside the release run.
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
| `make sim-reset-overlap`, `make test-reset-overlap` | the bench's overlapping-reset run of the top at 4 and 2 lanes, and its two bad inputs |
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

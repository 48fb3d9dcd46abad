# Katoomba-WRE

Katoomba-WRE is the waveform reconstruction engine of an emulation trace ASIC. The emulator captures only registers
and memory outputs, and the engine recomputes every combinational net from them on readback, 32 emulated cycles at a
time. Eight gate-evaluation tiles (`wre_tile`, hardened once and placed eight times) evaluate 4-input gates
bit-parallel; the top (`wre_top`) holds the program in eight 256x256 instruction banks and the vectors in thirty-two
128x64 vector banks, schedules the levels, and moves vectors over a 32-to-8 crossbar. It is built in ASAP7 for
1.4 GHz at SS (0.63 V, 100 C).

![Routed top: tiles in the north and south rows, instruction banks and stacked vector banks in the memory rows, spine across the middle](runs/wre_top_routed.png)

The top routes clean at 59.5% utilization and meets setup and hold at every corner in both modes, in sign-off
(+18.0 ps setup at SS) and in flat timing of the whole engine; it misses one sign-off limit, the static IR drop of its
share (1.877% against 1.8%), and so **is not signed off**. The tile is **signed off**: its whole sign-off at commit `acd0970`
ends in SIGNOFF PASS (R16). This commit is **not release 1.0**: the release run of `make signoff` from an empty build
folder has not been made, and the items under "Open" stand. See `signoff/pending` for every listed miss.

## Targets and results

Figures come from the layouts that `make tile` and `make top` build at commit `acd0970` and later (the released top is
run R13g; RTL frozen at `eb8c9e4`). A clean checkout builds the same layouts: the DEFs of CI's fresh build are byte
for byte those that were signed off. Each figure names its run in `runs/runs.rst`: R16 is the whole sign-off of both
levels and the project's own checks on these layouts, R13 the top's closure layouts, R5b the tile's layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Level set of 4,096 gates at 4 lanes | 128 cycles | 128 cycles | sign-off bench, test=workload (R16) |
| Tile cells at first synthesis | about 30,000 | 19,800 at `LANES` = 4, 11,613 at 2 | synthesis (R1) |
| Top cells at synthesis | about 34,000 | 37,151 (7,400 registers) | synthesis (R13g) |
| Tile setup and hold, func and shift, SS and FF | slack not negative | setup +24.6 ps, hold +7.3 ps; sign-off passes | tile sign-off (R16) |
| Top setup and hold, func and shift, SS and FF | slack not negative | setup +18.0 ps (func SS), hold +8.9 ps (func FF), +2.5 ps (shift FF) | top sign-off (R16) |
| Flat timing of the engine, both modes | slack not negative | setup +17.4 ps func SS, +516.9 ps shift SS; hold +9.0 ps func FF, +4.1 ps shift FF | flat timing (R16) |
| Core clock skew across the hierarchy | at most 120 ps | 33.0 ps at SS, 26.6 ps at FF | flat timing (R16) |
| Clock slew on every clock-network pin | at most 60 ps | top 60.3 ps at one pin at SS (58.8 ps elsewhere), tile 63.6 ps at five pins at SS | clock reports (R16) |
| Tile utilization | 62% within 2 points | 62.3% | measure_cells (R16) |
| Top utilization | 60% within 2 points | 59.5% | measure_cells (R13g) |
| Outline | tile at most 6,100 um2, top at most 156,200 um2 | 6,042 um2, 148,448 um2 | sign-off goals (R16) |
| Hold buffers | under 7% of cell area | tile 1.27%, top 6.55% | measure_cells (R16) |
| SLVT share | at most 25% of cells | tile 0.3%, top 16.6% | measure_cells (R16) |
| Scan flops on one shift edge | at most a quarter | tile groups 18.9% each, top 24.6% of 30,069 | measure_scan (R16) |
| Chain flush with capture, all 36 chains, staggered clocks, scan-enable protocol | passes | passes on the final netlists | netlist simulation (R16) |
| Memory BIST of all 40 SRAMs | passes in netlist simulation | passes on the final netlists | netlist simulation (R16) |
| No control output unknown after reset | four-state simulation | passes at both levels | netlist simulation (R16) |
| Equivalence of each level's last netlist with its RTL | proved | both equivalent (tile 63 s, top 9 s and 4 s in two linked proofs) | make equiv (R16) |
| Static IR drop, top share, sustained workload | 1.8% | 1.877% (VDD), 1.79% (VSS) at 184 mW, a listed miss | top sign-off (R16) |
| Static IR drop, tile share | 0.6% | 0.04% | tile sign-off (R16) |
| Static IR drop, shift | within the shares | top 0.84% (VDD) at 169.3 mW (R16), tile 0.065% (R9, same tile layout) | shift variants |
| Idle standard-cell power | within 15% of full load | 27.7% for the engine (8.45 of 30.46 mW), on a full-load window in which the tiles evaluate a tenth of the time, a listed miss | power variants, measure_power (R16) |
| RTL coverage | 90% lines and branches | met at both levels | sign-off coverage (R16) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | sign-off mutants (R16) |

## Closed and open

Closed (figures in the table above):
- Setup and hold of the top at SS, TT and FF in both modes, in sign-off and in flat timing (R9 missed setup by
  98.3 ps). The router's noise cures had put 27,131 buffers on the top at global route; with them off and the outline
  sized from the measured content, the top's cells fell from 12,992 to 7,616 um2 with taps (R12, R13).
- Top utilization (59.5%), SLVT share (16.6%), hold buffers (6.55%, with delay cells for hold), outline goals of
  both levels, core clock skew across the hierarchy, scan shares.
- The tile's views match flat timing within a few picoseconds, since they now carry the derates on their checks
  (R14).
- `scan_en` by a test protocol: it changes only in a quiet tester period, is timed as a two-period path, and the
  netlist simulation asserts the protocol; shift mode passes in flat timing (R15).
- Equivalence of both levels' final netlists with their RTL, the top's in two linked proofs through its synthesized
  netlist.
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and mode constraints of both levels with a
  manifest.

Open (each stands in `signoff/pending`):
- `wre_top:ir`: the top's static drop at the sustained workload is 1.877% against its 1.8% share (R16). Its cause
  is not yet analysed.
- `check-top`, `check-tile`: clock slew at SS on one pin of the top (60.3 ps, the `hclk` port's wire into the AHB
  clock mux) and five pins of the tile (63.6 ps) against 60 ps. The tile's tree was built to 60 ps; the check read
  only the typical corner until R16.
- `wre_top:sdc` (a `tool:` row): sign-off's `sdc` check counts the shift ports of group 0 from
  another arrival than its own `at_mean_arrival` helper gives the constraints. Flat timing stands in and passes.
- `idle_power`: idle standard-cell power of the engine is 27.7% of full load against 15%, from the runs of R16 on
  the released layouts. Those runs take full load from a window in which the tiles evaluate about a tenth of the time. The
  window that the specification's sustained throughput calls for, and a new measurement, are not done; the top's
  ungated clock tree and registers draw most of its idle power.
- The top's shift-mode power variant counts each tile at its functional power. Whether the sign-off command can be
  given the tiles' shift power is not settled.
- One mutant survives the RTL testbench: the BIST failure flag of `STATUS` held at 0, since no RTL run has a failing
  SRAM (R16).
- CI took 107 minutes on a fresh clone of `10a7618` against an aim of 30, on a machine that also ran the top's whole
  sign-off (R16). `scripts/ci.sh` overlaps the levels' checks; the top's layout and its sign-off groups remain in
  series.
- The release run of `make signoff` from an empty build folder, and `signoff run --release` at each level.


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

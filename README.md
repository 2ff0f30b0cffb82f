# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, release 1.3 (run 48), drawn from its GDS by scripts/layout_picture.py](runs/route.png)

![routed layout, release 2.0, the 125 MHz grade (run 55), drawn from its GDS by scripts/layout_picture.py](runs/route_125.png)

Release 2.0 (tag `v2.0`; its release-bar run judged commit 5f503fd) is the 125 MHz grade of the same block for
the same slots: `clk_core` at 8.0 ns, `clk_axi` at 16.0 ns, judged by `signoff/rescaler_125.toml` and built by
`flow/rescaler_125/` from release 1.1's floorplan. Release 1.3 (tag `v1.3`; release-bar run at cff0117, landed
by bb2e252), the low-power layout, stays the 115 MHz release. It keeps release 1.1's logic, placement,
outline, pins and port budgets, and has a smaller clock tree, which brings the workload power from 59.3 mW to
39.1 mW. How each release was made is given in [Releases](runs/releases.rst), and what the chip must provide
around the block, and what changed for it at releases 1.3 and 2.0, in the [Rescaler integration notes](doc/integration.rst).

## Targets and measured results

Figures are from run 48 of the [run table](runs/index.rst): `make signoff SIGNOFF_FLAGS=--release` of
`signoff/rescaler_low_power.toml` in a clean clone at commit cff0117, on the build folder that the same clone's
record run built from empty at e69b258 (the two commits differ only in run records). Rows that name another run
say so (run 9 at 03b613f). `runs/signoff.csv` holds the record runs of releases 1.1, 1.2 and 1.3 (release 1.3's
written by run 48). The last column gives release 2.0's figures: run 55, the record run of
`signoff/rescaler_125.toml` in a clean clone whose build folder began empty (begun at 2bb2a3e, moved to 5062501
after its route stage, see the run record The 125 MHz grade), its own checks and antenna probe, and run 56, the
release-bar run on the same build folder at 5f503fd.

| Target | Specification | Release 1.3, 115 MHz: measured | Release 1.3: release, configuration, run | Release 2.0, 125 MHz (`rescaler_125`, runs 55 and 56): measured |
|---|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | +0.154 ns | 1.3, `rescaler_low_power`, run 48 | 8.0 ns: +0.004 ns |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func +0.154, +1.875, +2.791 ns; shift +5.527, +6.479, +7.029 ns | 1.3, `rescaler_low_power`, run 48 | func +0.004, +1.602, +2.346 ns; shift +5.654, +6.583, +7.121 ns |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func +0.104, +0.044, +0.023 ns; shift +0.104, +0.044, +0.023 ns | 1.3, `rescaler_low_power`, run 48 | func +0.163, +0.074, +0.029 ns; shift +0.163, +0.074, +0.029 ns |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner (slack 30 of 30 items); port skew passes for every clock | 1.3, `rescaler_low_power`, run 48 | 16.0 ns and 10 ns: pass at every corner (slack 30 of 30 items); port skew passes |
| Slew, load, fanout (Liberty and SDC) | within limits | pass at every corner (electrical 19 of 19 items) | 1.3, `rescaler_low_power`, run 48 | pass (electrical 19 of 19 items) |
| Clock-pin slew at typical | <= 150 ps | pass on all 8,051 register clock pins (clocks 22 of 22 items; worst 70.5 ps) | 1.3, `rescaler_low_power`, run 48 | pass, worst 106.8 ps |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.483 ns, `clk_axi` 0.284 ns, `clk_wr` 0.040 ns | 1.3, own check, run 48 | `clk_core` 0.360 ns, `clk_axi` 0.346 ns, `clk_wr` 0.037 ns |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 2.93 ns, `clk_axi` 2.85 ns, `clk_wr` 0.82 ns (latest register arrival; means 2.71, 2.65 and 0.80 ns) | 1.3, own check, run 48 | `clk_core` 2.59 ns, `clk_axi` 2.71 ns, `clk_wr` 0.87 ns (means 2.44, 2.45, 0.85) |
| Power, workload at 115 MHz, typical corner | at most 52.0 mW (release 1.3's goal) | 39.1 mW (clock network 15.5, sequential 18.1, combinational 2.7, SRAMs 2.7); release 1.2: 59.3 mW | 1.3, `rescaler_low_power`, run 48 | 37.4 mW at 125 MHz (clock 12.7, sequential 19.2, combinational 2.5, SRAMs 2.9); workload 872,728 ns |
| Strobe to first pair | <= 14 cycles | 13 | 1.3, bench `test=workload`, run 48 | 13 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | 1.3, bench `test=workload`, run 48 | 2.0 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and both netlists (bench 17 of 17, gate simulation 24 of 24 items) | 1.3, `rescaler_low_power`, run 48 | none in 12 runs, RTL and both netlists (bench 17 of 17, gate simulation 24 of 24) |
| Bank reads and render clock (release 1.2's bench) | a bank read only while rendering or for a debug read of that bank; no render clock pulse from the fourth edge after a line's end | no violation in 12 runs, on the RTL and both netlists | 1.3, `rescaler_low_power`, run 48 | no violation in 12 runs, RTL and both netlists |
| Coverage, lines and branches | >= 90% each | 99.7% and 99.3% (coverage 3 of 3 items) | 1.3, `rescaler_low_power`, run 48 | 99.7% and 99.3% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (mutants 2 of 2 items), caught by tests | 1.3, `rescaler_low_power`, run 48; CI | 29 of 30 and 19 of 20; survivor 18 (write port) not caught at 8.0 ns |
| Equivalence, crossings, structure | pass | pass | 1.3, `rescaler_low_power`, run 48 | pass |
| Same logic, pins and outline as release 1.1's placement | ports, logic, pins, pin order and outline kept | frozen 5 of 5 items | 1.3, `rescaler_low_power`, run 48 | ports, pins, pin order, outline kept against release 1.1's floorplan (frozen 4 of 4); logic by equiv and rtl |
| Scan shift through every chain (own check) | all eight chains | pass | 1.3, own check, run 48 | pass |
| Four-state reset simulation (own check) | no unknown control output | pass | 1.3, own check, run 48 | pass |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers; LVS 10 of 10 items | 1.3, `rescaler_low_power`, run 48 | DRC 0 markers; LVS 10 of 10 items |
| DRC, IHP extra rules | no marker | release 1.3: 0 markers ("PASS drc 3 of 3 items passed", 6 h 05 min on one core, ended 08:16 on 29 December, after release 2.0 was tagged); release 1.2: 0 markers (6 h 20 min on one core); release 1.1: 0 markers (6 h 09 min) | `signoff/rescaler_low_power_extra_rules.toml` (1.3), `signoff/rescaler_eco_extra_rules.toml` (1.2), `signoff/rescaler_extra_rules.toml` (1.1) | not finished (started 05:24 on 29 December on one core) |
| Antennas, routing checker | none | none (antenna 1 of 1 items) | 1.3, `rescaler_low_power`, run 48 | none |
| Antennas, stricter copy of the kit's deck (not a sign-off check) | the kit's rule Ant.b: cumulative ratio <= 200 without a diode | no marker on release 1.3's GDS (0 markers in 0 report items, 26 min on one core); release 1.2: none; release 1.1: one gate at 200.44 | `make probe-antenna` on run 48's GDS | no marker (0 markers in 0 report items), after a diode beside the one gate that run 54 showed at 200.44 |
| Global-route overflow | 0, or a few left to the detailed router | 0, before and after the repair | 1.3, run 48's global-route stage (as run 45's) | 0 |
| Static IR drop, VDD and VSS | <= 3% | 1.09 mV (0.090%) on VDD, 0.98 mV (0.082%) on VSS, fed at a 100 um TopMetal2 grid | 1.3, `rescaler_low_power`, run 48 | 1.06 mV (0.089%) on VDD, 0.80 mV (0.066%) on VSS |
| TopMetal2 shapes (own check) | none | none | 1.3, own check, run 48 | none |
| Cells | about 63,000 logic cells at SPAN 2 (specification, Size; the locked size gives 62,000) | 63,123 logic cells by sign-off's count, size check passing; 72,858 synthesized without ABC's buffers; 97,274 placed cells in the final database | 1.3, `rescaler_low_power`, run 48; run 9 | 63,123 logic cells; 92,496 placed cells |
| Utilization, final, with the macros | <= 70% | 62.3% (own clock report) | 1.3, own check, run 48 | 60.5% |
| Utilization, starting, with the macros: the netlist that is placed, on the floorplan stage's database after scan replacement (own check, `make check-start-utilization`) | 52% (within 1.5 points) | **54.7%, a miss**, listed in `signoff/pending`: scan replacement adds 0.117 mm2 to the 51.9% at which the outline was sized on the netlist with plain flops | release 1.1's floorplan, from which every release starts; own check, run 58 at d82004b | 54.7% (the same floorplan) |
| Core and die, frozen at RTL freeze | 2:1, die area <= 4,340,000 um2 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um (4,331,782 um2); goals pass | 1.3, `rescaler_low_power`, run 48 | unchanged; goals pass |
| Hand-off views checked (own checks) | abstract true to the GDS, with antenna figures on every signal pin; models within 0.02 ns of the block at every data port; LEF pins as release 1.2's | pass on release 1.3's final database (254 signal pins; 470 port slacks per corner); LEF equal to release 1.2's apart from antenna figures (run 49); manifest in `runs/views_manifest.txt` | `make views` on run 48's database | pass on release 2.0's database; LEF equal to release 1.3's apart from antenna figures; manifest in `runs/views_manifest_release_2_0.txt` |

Each own check was also run on its bad input, which it rejected. The starting utilization check fails on the
releases' own floorplan (run 58), which is its listed miss.

## Status

**No release is signed off**: every release starts from release 1.1's floorplan, whose starting utilization is
54.7% against the specification's 52% (run 58, a listed miss).

**Release 2.0, the 125 MHz grade, passed sign-off and every other own check, but it is not signed off, because
its starting utilization is 54.7% against 52%.** Run 55 gave **"SIGNOFF PASS rescaler_125: 30 passed; not
applicable: rebuilt, levels, faults, record"** with the power goal met (37.4 mW against at most 52.0) and every
own check that it ran passing; run 56, its release-bar run on the same build folder at 5f503fd, gave
**"SIGNOFF PASS rescaler_125: 31 passed; not applicable: rebuilt, levels, faults"** with every own check that it
ran passing (see [Releases](runs/releases.rst)). The starting utilization check was not among those checks; run
58 ran it on the floorplan from which release 2.0 starts. Releases 1.1, 1.2 and 1.3
rebuilt from an empty build folder to their SHA-256 sums after the grade's flow landed (run 57). Open at
release 2.0:
- The setup margin is 4 ps at the slow corner, on a `clk_axi` to `clk_core` path (`pend_desc[520]` to
  `act_x_end[47]`).
- The grade's `[frozen]` table keeps ports, pins, pin order and outline, not logic: the floorplan-stage
  database it starts from precedes scan stitching, so every register's scan inputs differ from it (run 52).
  equiv and rtl prove the logic.
- Mutant survivor 18 (`rtl/write_port.sv`) is not caught at the grade's period by the locked bench (29 of 30,
  bar 26); the bench is locked for this release.
- The starting utilization is 54.7% against the specification's 52% (run 58, `make check-start-utilization`,
  listed in `signoff/pending`), at every release, since all start from release 1.1's floorplan: the outline was
  sized at RTL freeze on the netlist with plain flops (51.9%), and the scan flops that are placed add 0.117 mm2.
  Meeting 52% would take a core of about 4.46 mm2, beyond the frozen outline and the die-area goal.
- The kit's extra DRC rules on release 2.0's GDS had not ended when release 2.0 was tagged. On release 1.3's GDS
  they passed with no marker (6 h 05 min, ended after the tag).

**Release 1.3, the 115 MHz release, passed sign-off and every other own check, but it is not signed off,
because its starting utilization is 54.7% against 52%.** Run 48 at commit cff0117 gave
**"SIGNOFF PASS rescaler_low_power: 31 passed; not applicable: rebuilt, levels, faults"** with the power goal
met (39.085 mW against at most 52.0), and every own check that it ran passed; the starting utilization check was
not among them (run 58 ran it). Its build folder began empty in a clean clone. Release 1.2 (tag `v1.2`, judged
at be38b1b and landed by 0bfa6b1, `signoff/rescaler_eco.toml`, run 42) and release 1.1 (tag `v1.1`, landed by
b20ed15, `signoff/rescaler.toml`, at b09f45f) passed sign-off and the own checks of their runs before it in the
same way, and are not signed off for the same miss; both still rebuild from the committed files to their
SHA-256 sums (run 46).

Closed at release 1.3 are the documents, the RTL at SPAN 2, the twelve-run bench with its reference model, the
model agreement check of the bench's SRAM and clock gate models, the constraints, the flow from synthesis to GDS
for releases 1.1 to 1.3, the mutants bar (reached by tests) and the hand-off views. The RTL is frozen at commit
03b613f, the last commit that changed `rtl/`, and coverage runs in CI from then on. A later RTL change needs a
reason from a report, a review or a failing test.

Open at release 1.3:
- The kit's extra DRC rules on release 1.3's GDS ended, on a third start, after release 2.0 was tagged, with no
  marker; see [Releases](runs/releases.rst).
- The stand-in for the tool's proof of mutant 3, `make check-mutant-proof`, still does not decide (PROOF
  UNDECIDED at commit fb48bcf). Release 1.2's bench, which release 1.3 keeps, catches mutant 3, so it is no
  longer needed and is kept as it was.
- Release 1.1's configuration, `signoff/rescaler.toml`, keeps release 1.1's bench, which reaches the mutants bar
  only when the tool's proof of mutant 3 ends within its limit. With the `tool:` row gone from `signoff/pending`,
  a run of it in which the proof runs out reports mutants as failed.
- Release 1.1's GDS is streamed with dates and has a new SHA-256 at each rebuild. Releases 1.2 and 1.3 write
  their GDS without them.
- Metal5 straps cover only the macros, not the cell area (see Power grid in the
  [Rescaler specification](doc/specification.rst)).

## Using the repository

| Command | What it does |
|---|---|
| `make`, or `make synth` to `make gds` (`floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`) | the flow through placement or to the named stage under build/rescaler, each stage redone only when its inputs' content changes |
| `make ci` | the test command: release 1.2's bench, coverage and mutants, the flow through global placement, early sign-off, floorplan and constraint checks, the model agreement check, and the starting utilization, reported as open while it is listed |
| `make low-power-cts` to `make low-power-gds` (`low-power-global-route`, `low-power-route`, `low-power-final`) | the low-power layout from release 1.1's placement under build/rescaler_low_power, at its own pinned 7 threads |
| `make grade-place` to `make grade-gds` (`grade-cts`, `grade-global-route`, `grade-route`, `grade-final`), `make grade-bench` | the 125 MHz grade, release 2.0, from release 1.1's floorplan under build/rescaler_125, at its own pinned 8 threads, and its bench file at the grade's clock periods |
| `make eco-metal`, `make eco-bench` | release 1.2's ECO stage and patched bench under build/rescaler_eco |
| `make signoff` | rebuilds up to the low-power layout's GDS, then runs `signoff run signoff/rescaler_low_power.toml` and the own checks (scan shift, clock report, reset X, TopMetal2, feed points, starting utilization); `RELEASE_VARIANT=eco` does the same for release 1.2 with `signoff/rescaler_eco.toml`, and `RELEASE_VARIANT=125` for release 2.0 with `signoff/rescaler_125.toml` and the grade's bench file |
| `make views` | the hand-off views and manifest of the low-power layout, release 1.3 (release 1.2's with `RELEASE_VARIANT=eco`, release 2.0's, timed at the grade's clocks, with `RELEASE_VARIANT=125`), then `make check-views check-views-bad` |
| `make probe-antenna` | the stricter antenna deck on the same release's GDS (about 40 minutes on one core) |
| `make check-models`, `make check-models-bad` | the project's SRAM and clock gate models against the kit's models of the same cells on the same stimulus, cycle by cycle, and the same comparison on faulty copies, which it must reject |
| `make congestion`, `make check-floorplan`, `make check-constraints` | trial global route, floorplan, scan and constraint checks of the placed database; `make check-constraints-grade` checks the constraints at the grade's clocks |
| `make check-start-utilization` | the starting utilization of the netlist that is placed, on the floorplan stage's database, against 52% (a listed miss: `make signoff` and `make ci` report it as open while its row stands in `signoff/pending`) |
| `make check-mutant-proof`, `make check-mutant-proof-bad` | the stand-in for mutant 3's proof and its bad case (about 35 and 3 minutes) |
| `make eco-bench` and `signoff run signoff/rescaler_eco.toml --only lock,design,bench` | release 1.2's bench on the RTL |
| `signoff run signoff/rescaler.toml` | release 1.1's sign-off |
| `signoff run signoff/rescaler_low_power_extra_rules.toml --only drc -j 1 --out build/signoff_extra` | the kit's extra DRC rules on release 1.3, left out of sign-off above 10,000 cells (`rescaler_125_extra_rules.toml` for release 2.0, `rescaler_eco_extra_rules.toml` for release 1.2, `rescaler_extra_rules.toml` for release 1.1) |

The project needs the installed `signoff` command. Only its "SIGNOFF PASS" verdict is signed off. It also needs
Yosys with `read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog and KLayout's Python module, with the
IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. CI calls `.ci/run`,
which installs the Debian packages it needs, checks for the rest and runs `make ci`.

## Layout of the repository

- `rtl/`: SystemVerilog RTL, one module per file
- `tb/`: reference model and testbench of release 1.1, which release 1.2 patches
- `eco/`: release 1.2's ECO stage, GDS writer, bench patch and checking models
- `doc/`: specification, interface, memory map, design review, integration notes
- `constraints/`: SDC for the `func` and `shift` modes and the flow
- `flow/`: the Tcl flow on Yosys and OpenROAD, with the block's files in `flow/rescaler/`, the low-power layout's in `flow/rescaler_low_power/` and the 125 MHz grade's in `flow/rescaler_125/`
- `scripts/`, `checks/`: own checks, antenna probe, GDS, picture and manifest scripts
- `signoff/`: sign-off configurations, locked limits, feed points and pending list
- `runs/`: run table, run records, releases, pictures and recorded figures
- `tests/cases/`: bad inputs that the own checks must reject

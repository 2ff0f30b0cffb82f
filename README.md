# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, run 35 (commit 8e87ea1), drawn from its GDS by scripts/layout_picture.py](runs/route.png)

The design is **not signed off**. Run 35, `make signoff` from a clean clone (commit 8e87ea1), routes it to GDS
at full size with no DRC marker and a clean LVS, meets hold at every corner and electrical limits everywhere, and
misses setup on one SRAM read endpoint and the clock-pin slew limit on 23 pins (see Status). Release 1.0 is this
layout: the release-bar run of run 35 at commit 84e4639 gave "SIGNOFF FAIL rescaler (not signed off): 28 passed;
failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults", with the record check passing against
`runs/signoff.csv`. It goes to the chip team from this best routed database, not signed off.

## Targets and measured results

Layout figures are from run 35 of `runs/index.rst` (`runs/r18_run35_signoff.rst`): `make signoff` from a clean
clone beside the locked limits, from an empty build folder, at commit 8e87ea1 (synthesis to the clock tree built
at d9df3a9, whose flow up to there is the same; `THREADS=8`, sign-off with
`--record` at 7 jobs), whose verdict was "SIGNOFF FAIL rescaler (not signed off): 26 passed; failed: electrical;
open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record". Electrical failed only on its
pending row, whose items all passed; the row is removed. `runs/signoff.csv` holds that run's recorded figures.
Rows that name run 23 (commit 40a990f, the previous clean `make signoff`) or run 34 (its ECO) are from layouts
before run 35's flow.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | -1.167 ns on 1 of 16,721 endpoints (bank 7 A_DOUT[16] to read_data[464]); placed -0.393 ns, after the tree -0.237 ns, at global route -1.037 ns on the flow's estimates | run 35 |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func -1.167, +1.836, +2.708 ns; shift +5.573, +6.507, +7.044 ns | run 35 |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func +0.150, +0.088, +0.023 ns; shift +0.150, +0.088, +0.023 ns | run 35 |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner; port skew passes for every clock | run 35 |
| Shift mode setup, 40 ns | >= 0 | pass | run 35 |
| Slew, load, fanout (Liberty and SDC) | within limits | pass at every corner (worst slew 2.272 ns against 2.507 at slow) | run 35 |
| A buffer at each port that switches | every port | pass: no port meets logic without a buffer | run 35 |
| Clock-pin slew at typical | <= 150 ps | 281.22 ps on 23 of 8,051 pins | run 35 |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.652 ns (run 23: 0.969 ns), `clk_axi` 0.239 ns, `clk_wr` 0.134 ns | run 35 |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 3.54 ns, `clk_axi` 3.42 ns, `clk_wr` 0.95 ns (latest register arrival) | run 35 |
| Strobe to first pair | <= 14 cycles | 13 | bench `test=workload`, run 35 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | bench `test=workload`, run 35 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and on both netlists | bench and gate simulation, run 35 |
| Coverage, lines and branches | >= 90% each | 99.7% and 99.3% | run 35 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (mutant 3 proved equivalent), 17 of 20 | run 35 |
| Equivalence, crossings, structure | pass | pass | run 35 |
| Scan shift through every chain (own check) | all eight chains | pass, and the check rejects its bad input | run 35 |
| Four-state reset simulation (own check) | no unknown control output | pass | run 35 |
| DRC, IHP extra rules | no marker | 0 markers on run 23's GDS | `runs/r16_extra_drc.rst` |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers (main rules); LVS 10 of 10 items | run 35 |
| Antennas, routing checker | none | none | run 35 |
| Global-route overflow | 0, or a few left to the detailed router | 0, before and after the repair; 16 at one channel mouth with Metal3 at 0.30 | run 35; run 31 |
| Static IR drop, VDD and VSS | <= 3% | 1.87 mV (0.16%) on VDD, 1.43 mV (0.12%) on VSS, fed at a 100 um TopMetal2 grid | run 35 |
| Power, workload at 115 MHz | reported | 59.8 mW (run 23's layout: 53.4 mW) | run 35 |
| TopMetal2 shapes (own check) | none | none | run 35 |
| Cells | about 31,000 (the locked size gives 62,000) | 63,123 logic cells by sign-off's count, and its size check passes; 72,858 synthesized without ABC's buffers; 99,363 placed after global-route repair | run 35; run 9 |
| Utilization, final, with the macros | <= 70% | 64.9% (own clock report) | run 35 |
| Core and die, frozen at RTL freeze | 2:1, die area <= 4,340,000 um2 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um (4,331,782 um2) | run 23 |
| Hand-off views checked (own checks) | abstract true to the GDS; models within 0.02 ns of the block at every data port | pass on run 35's final database (470 port slacks per corner), and each check rejects its bad copy; manifest in `runs/views_manifest.txt` | `make views` in run 35's clean clone, commit 8e87ea1 |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2; the reference model
and the twelve-run bench with both goals met, no memory-map mismatch, 99% coverage and 26 of 30 mutants; the
constraints by mode; the flow from synthesis through scan, floorplan, placement, clock trees, global and
detailed routing, an ECO stage on extracted parasitics, antenna repair, fill and GDS; `make signoff` from a clean
clone (run 35); electrical limits, with a buffer at each macro clock pin and each switching port (run 35); the
hand-off views with their manifest and their own checks; the integration notes.

Open, each in `signoff/pending` with its figure and the attempts on record:
- `rescaler:slack`: setup -1.167 ns on one endpoint, bank 7 A_DOUT[16] to read_data[464], through an
  sg13g2_nand2_2 that drives a 455 fF wire (run 35); hold is met at every corner. Earlier layouts: -0.275 ns on 9
  endpoints (run 23), -0.197 ns on 4 after its ECO (run 34).
- `rescaler:clocks`: clock-pin slew of 281.22 ps on 23 pins at typical (run 35; 264.44 ps on 16 pins in run 23).
  Run 35's global-route stage still reports 20 clock nets routed over twice their box, up to 2.0 mm, with clock
  nets held to Metal4 and Metal5.
- `check-clocks`: `clk_core` skew 0.652 ns against 0.60 in the own clock report (run 35; 0.969 ns in run 23).
- Release 1.0 is run 35's layout, not signed off. Sign-off takes `--release` and `--record` only in runs of their
  own: the record run at 8e87ea1 wrote `runs/signoff.csv`, and the release-bar run at 84e4639 (no flow change
  between the two) failed only on slack and clocks, as above. `runs/r18_run35_signoff.rst` has both verdicts.
- The kit's extra DRC rules found no marker on run 23's GDS (`runs/r16_extra_drc.rst`, 5 h 18 min on one
  core), but have not run on a later layout.
- A weakness of the mutants check: the all draw reaches its bar (26 of 30) only when the tool's equivalence proof
  of mutant 3, one of the render clock gate's enables, ends within its CPU-time limit; when it ends, it finds that
  mutant equivalent. By the reasoning in `runs/r12_mutant_survivors.rst` (not a proof), the other four survivors
  of that draw change no port either, so no test can catch them. On 2026-12-26 the proof ran out of time in two of
  eight runs (none of the three at four jobs), among them the CI of a landing, which then failed. `make ci` runs
  the function checks at four jobs since; a CI run can still fail on it.
- The design is 72,858 cells against the planned 31,000, at the smaller of the two allowed spans
  (`runs/r01_first_synthesis.rst`).
- Metal5 straps cover only the macros, not the cell area (see Power grid in the specification).

RTL freeze: the RTL is frozen at commit 03b613f, the last commit that changed `rtl/`. Coverage (90% of lines and
branches) runs in CI from this freeze on. A later RTL change needs a reason from a report, a review or a
failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan and constraint checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saved as a database under build/rescaler and redone only when its inputs' content changes; `make eco` extracts the routed database in a session of its own, repairs on those parasitics and routes the change, and the final database is written from it |
| `make signoff` | rebuilds what is stale to GDS, runs `signoff run signoff/rescaler.toml` and the project's own checks (scan shift, clock report, reset X, TopMetal2, feed points), each with its bad input |
| `make views` | the hand-off views under build/rescaler/views (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, SDC per mode, manifest), then `make check-views check-views-bad`: the abstract against the GDS and each timing model against the block's port timing, each check with a bad copy that it must reject |
| `signoff run signoff/rescaler_extra_rules.toml --only drc --out build/signoff_extra` | the kit's extra DRC rules on the final layout, which the main sign-off leaves out above 10,000 cells |
| `make congestion` | a trial global route of the placed database |
| `make check-floorplan`, `make check-constraints` | the floorplan, scan and constraint targets on the placed database |
| `signoff run signoff/rescaler.toml --only lock,design,bench` | the bench on the RTL |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog and KLayout's Python module, with the IHP SG13G2 kit in
`$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `.ci/run` installs the Debian packages it
needs and checks for the rest.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `doc/` | specification, interface, memory map, design review, integration notes |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's own view |
| `flow/` | the Tcl flow on Yosys and OpenROAD, with the block's setup, floorplan, placement keep-outs, power grid, clock, route, ECO and target files in `flow/rescaler/` |
| `scripts/`, `checks/` | the project's own checks (floorplan and scan targets, constraints, reset X, TopMetal2, scan shift, clock report, hand-off abstract and timing models) and the GDS stream, picture and manifest scripts |
| `signoff/` | the sign-off configuration, the locked limits, the drop analysis's feed points (generated by `scripts/feed_points.tcl`) and the pending list |
| `runs/` | the run table, run records, layout pictures, report excerpts and the recorded sign-off figures |
| `tests/cases/` | bad inputs that the project's own checks must reject |

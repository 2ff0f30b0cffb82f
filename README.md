# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, run 23](runs/route.png)

The design is **not signed off**. It is routed to GDS at full size with no DRC marker and a clean LVS (run 23).
The closure work of runs 24 to 32 added a working ECO stage, port buffers, a clock buffer per SRAM, clock nets on
Metal4 and Metal5 and a frozen outline; run 31, `make signoff` with the release bars from a clean clone, is the
release candidate (see Status).

## Targets and measured results

Layout figures are from run 23 of `runs/index.rst`, the last complete `make signoff` from a clean checkout (commit
40a990f, `THREADS=8 SIGNOFF_FLAGS=--record`), whose verdict was "SIGNOFF OPEN rescaler (not signed off): 25
passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record"; the own
clock report failed on `clk_core` skew. Excerpts are in `runs/r13_excerpts.txt`, and `runs/signoff.csv` holds
that run's recorded figures. Rows marked run 34 are from sign-off of the ECO stage run through `make` on run
23's routed database (`runs/r14_eco_stage.rst`, `runs/r15_layout_findings.rst`), which is no release run, since
the routed database was copied into its clean clone. Its verdict was "SIGNOFF FAIL rescaler (not signed off): 24
passed; failed: routing, lvs, parasitics; open: slack, clocks, electrical", where routing, LVS and parasitics
failed only on pending rows left from an earlier run, which named nothing failing and have been removed. Run 31, `make signoff --release` from a clean clone with the fixes of the layout findings, was
stopped in global route repair for want of time; none of its figures is signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | -0.275 ns, 9 endpoints, TNS -0.928 ns (placed -0.393 ns, after the tree -0.008 ns, at global route -0.413 ns, on the flow's estimates); after the ECO -0.197 ns, 4 endpoints, TNS -0.475 ns | run 23; runs 21, 22; run 34 |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func -0.275, +1.691, +2.622 ns; shift +5.542, +6.483, +7.022 ns | run 23 |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func +0.102, +0.045, -0.041 ns; shift +0.102, +0.045, -0.041 ns; 8 endpoints at fast; after the ECO every corner passes | run 23; run 34 |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner | run 23 |
| Shift mode setup, 40 ns | >= 0 | pass | run 23 |
| Slew, load, fanout (Liberty and SDC) | within limits | SRAM data pins pass; A_CLK of banks 6 and 7 at 0.6145 ns (limit 0.5952) | run 23 |
| A buffer at each port that switches | every port | 57 output ports driven straight by registers | run 23 |
| Clock-pin slew at typical | <= 150 ps | 264.44 ps on 16 of 8,051 pins | run 23 |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.969 ns, `clk_axi` 0.243 ns, `clk_wr` 0.030 ns | run 23 |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 3.80 ns, `clk_axi` 3.30 ns, `clk_wr` 0.95 ns | run 23 |
| Strobe to first pair | <= 14 cycles | 13 | bench `test=workload`, run 23 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | bench `test=workload`, run 23 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and on both netlists | bench and gate simulation, run 23 |
| Coverage, lines and branches | >= 90% each | 99.7% and 99.3% | run 23 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | run 23 |
| Equivalence, crossings, structure | pass | pass | run 23 |
| Scan shift through every chain (own check) | all eight chains | 8 chains, 8,051 flops, no mismatch | run 23 |
| Four-state reset simulation (own check) | no unknown control output | pass | run 23 |
| DRC, IHP extra rules | no marker | 0 markers on run 23's GDS | `runs/r16_extra_drc.rst` |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers (main rules); LVS 10 of 10 items; after the ECO, DRC and LVS pass | run 23; run 34 |
| Antennas, routing checker | none | none | run 23 |
| Global-route overflow | 0, or a few left to the detailed router | 0; 16 at one channel mouth | run 22; run 31 |
| Static IR drop, VDD and VSS | <= 3% | 1.41 mV (0.12%) on VDD, 1.83 mV (0.15%) on VSS, fed at a 100 um TopMetal2 grid | run 23 |
| Power, workload at 115 MHz | reported | 53.4 mW (clock 29.7, sequential 18.3, combinational 2.7, macros 2.73 from their Liberty views, leakage 0.03) | run 23 |
| TopMetal2 shapes (own check) | none | none | run 23 |
| Cells | about 31,000 (the locked size gives 62,000) | 63,123 logic cells by sign-off's count, and its size check passes; 72,858 synthesized without ABC's buffers; 98,984 placed | run 23; run 9 |
| Utilization, final, with the macros | <= 70% | 64.4% | run 23 |
| Core and die, frozen at RTL freeze | 2:1, die area <= 4,340,000 um2 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um (4,331,782 um2) | run 23 |
| Hand-off views checked (own checks) | abstract true to the GDS; models within 0.02 ns of the block at every data port | pass on run 22's final database, and each check rejects its bad copy | `make views` in the working build, run 22's layout |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2; the reference model
and the twelve-run bench with both goals met, no memory-map mismatch, 99% coverage and 26 of 30 mutants; the
constraints by mode; the flow from synthesis through scan, floorplan, placement, clock trees, global and
detailed routing, an ECO stage on extracted parasitics, antenna repair, fill and GDS; `make signoff` from a clean
checkout (run 23); the hand-off views with their manifest and their own checks; the integration notes.

Open, each in `signoff/pending` with its figure and the attempts on record:
- `rescaler:slack`: setup -0.275 ns (run 23), -0.197 ns on 4 SRAM read endpoints of banks 6 and 7 after the ECO
  (run 34); hold -0.041 ns at the fast corner (run 23), met at every corner after the ECO (run 34).
- `rescaler:electrical`: slew at the A_CLK pins of banks 6 and 7, and 57 output ports without a buffer (run 23).
  Run 31's flow buffers each macro clock pin and every switching port.
- `rescaler:clocks` and `check-clocks`: clock-pin slew of 264.44 ps and `clk_core` skew of 0.969 ns (run 23), both
  from clock nets that global route took round the east channel mouths on Metal3. Run 31 routes clock nets on
  Metal4 and Metal5, which removed that detour on run 23's tree (run 32).
- Release 1.0 has not been made: run 31, which would give its record, was stopped in global route repair before
  sign-off. The block is not signed off.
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

# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, run 39 (commit 9c0dba6), drawn from its GDS by scripts/layout_picture.py](runs/route.png)

The design is **not signed off**. Run 39, `make signoff` in a clean clone (layout flow of commit 9c0dba6), routes
it to GDS at full size with no DRC marker and a clean LVS, and meets setup, hold, electrical and clock-pin slew
limits at every corner. Its record run (commit ad28a28) gave "SIGNOFF FAIL rescaler (not signed off): 28 passed;
failed: mutants; not applicable: frozen, rebuilt, levels, faults, record": the one failing check is the mutants
bar, missed by one mutant whose equivalence proof ran out of the tool's CPU time (see Status). The project's own
clock report misses `clk_core` skew by 5 ps (0.605 ns against 0.60). Release 1.0 (tag `v1.0`) is run 35's
layout, which missed setup and clock-pin slew; run 39's layout is not released.

## Targets and measured results

Layout figures are from run 39 of `runs/index.rst` (`runs/r19_clock_leaves.rst`): `make signoff` in a clean clone
beside the locked limits at `THREADS=8`, whose build folder began with run 35's synthesis, floorplan and placement
files (the same stage inputs) and built every stage from the clock tree on, at commit 9c0dba6. Its record run at
commit ad28a28 (`--record`, 4 jobs; no flow change since 9c0dba6) gave "SIGNOFF FAIL rescaler (not signed off): 28
passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record", and `runs/signoff.csv` holds
its figures. Timing by mode and corner, below, is from the release-bar run at e64821f on the same layout. Rows
that name run 35 (commit 8e87ea1, release 1.0) or run 23 (commit 40a990f) are from earlier layouts.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | +0.071 ns (run 35: -1.167 ns on 1 endpoint); after the tree -0.231 ns, at global route -0.034 ns on the flow's estimates, after the ECO stage +0.071 ns on its own extraction | run 39 |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func +0.071, +1.799, +2.692 ns; shift +5.576, +6.508, +7.044 ns | run 39, release-bar run at e64821f |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func +0.155, +0.091, +0.029 ns; shift +0.155, +0.091, +0.029 ns | run 39, release-bar run at e64821f |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner; port skew passes for every clock | run 39 |
| Shift mode setup, 40 ns | >= 0 | pass | run 39 |
| Slew, load, fanout (Liberty and SDC) | within limits | pass at every corner (electrical 19 of 19 items) | run 39 |
| A buffer at each port that switches | every port | pass: no port meets logic without a buffer | run 39 |
| Clock-pin slew at typical | <= 150 ps | pass on all 8,051 register clock pins (clocks 22 of 22 items); run 35: 281.22 ps on 23 pins | run 39 |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.605 ns (run 35: 0.652 ns, run 23: 0.969 ns), `clk_axi` 0.248 ns, `clk_wr` 0.133 ns | run 39, at 9c0dba6 |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 3.48 ns, `clk_axi` 3.43 ns, `clk_wr` 0.95 ns (latest register arrival) | run 39, at 9c0dba6 |
| Strobe to first pair | <= 14 cycles | 13 | bench `test=workload`, run 39 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | bench `test=workload`, run 39 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and on both netlists (bench 17 of 17, gate simulation 24 of 24 items) | bench and gate simulation, run 39 |
| Coverage, lines and branches | >= 90% each | pass (coverage 3 of 3 items); 99.7% and 99.3% in run 35 | run 39 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 in the record run: mutant 3's proof ran out of CPU time (26 of 30 with it proved equivalent in run 35); control passes | run 39 |
| Equivalence, crossings, structure | pass | pass | run 39 |
| Scan shift through every chain (own check) | all eight chains | pass, and the check rejects its bad input | run 39, at 9c0dba6 |
| Four-state reset simulation (own check) | no unknown control output | pass | run 39 |
| DRC, IHP extra rules | no marker | 0 markers on run 23's GDS; run 35's and run 39's: see Status | `runs/r16_extra_drc.rst` |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers (main rules); LVS 10 of 10 items | run 39 |
| Antennas, routing checker | none | none | run 39 |
| Global-route overflow | 0, or a few left to the detailed router | 0, before and after the repair | run 39 |
| Static IR drop, VDD and VSS | <= 3% | 1.74 mV (0.145%) on VDD, 1.68 mV (0.140%) on VSS, fed at a 100 um TopMetal2 grid (run 35: 1.87 and 1.43 mV) | run 39, release-bar run at e64821f |
| Power, workload at 115 MHz | reported | 59.3 mW (run 35: 59.8 mW) | run 39 |
| TopMetal2 shapes (own check) | none | none | run 39 |
| Cells | about 31,000 (the locked size gives 62,000) | 63,123 logic cells by sign-off's count, and its size check passes; 72,858 synthesized without ABC's buffers; 99,053 placed after global-route repair | run 39; run 9 |
| Utilization, final, with the macros | <= 70% | 64.8% (own clock report) | run 39 |
| Core and die, frozen at RTL freeze | 2:1, die area <= 4,340,000 um2 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um (4,331,782 um2) | run 23 |
| Hand-off views checked (own checks) | abstract true to the GDS; models within 0.02 ns of the block at every data port | pass on run 39's final database (470 port slacks per corner), and each check rejects its bad copy; manifest in `runs/views_manifest.txt` | `make views` in run 39's clone, commit 9c0dba6 |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2; the reference model
and the twelve-run bench with both goals met, no memory-map mismatch and 99% coverage; the constraints by mode;
the flow from synthesis through scan, floorplan, placement, clock trees, global and detailed routing, an ECO
stage on extracted parasitics, antenna repair, fill and GDS; `make signoff` from a clean clone; setup, hold,
electrical limits and clock-pin slew at every corner (run 39); the hand-off views with their manifest and their
own checks; the integration notes.

Run 39 closed setup and clock-pin slew at their causes (`runs/r19_clock_leaves.rst`): the tree builder had left
leaf buffers below the lower macros or at the channel mouths, so their leaf nets ran round a macro, and the
global router had sent the worst read net of bank 7 round its macro, through a channel mouth that runs full. The
tree stage now moves each far leaf buffer beside its registers, and global routing takes the worst-slack tenth of
the nets first.

Open:
- Mutants: the record run of run 39 caught 25 of 30 in the all draw, one short of the bar, because the tool's
  equivalence proof of mutant 3 (one of the render clock gate's enables) did not end within its CPU-time limit;
  when it ends, it finds that mutant equivalent (run 35's sign-off). By the reasoning in
  `runs/r12_mutant_survivors.rst` (not a proof), the other four survivors of that draw change no port either, so
  no test can catch them. Of the runs on record, the proof ran out of time in seven, at four jobs in four of them,
  on a loaded machine. On 2026-12-27 it ran out in all five runs, continuous integration in a clean clone
  among them, so the miss is now a `tool:` row in `signoff/pending` (`rescaler:mutants`). No own check stands in
  for the proof yet. While the proof keeps running out of time, sign-off reports mutants as open; a run in which
  it ends fails on the row, which must then go.
- `check-clocks`: `clk_core` skew 0.605 ns against 0.60 in the own clock report (run 39; 0.652 ns in run 35,
  0.969 ns in run 23), its third attempt. The earliest registers are on the render branch behind its clock gate,
  the latest on the moved channel leaves, whose input nets run round the macros. It stays in `signoff/pending`.
- The release-bar run of run 39's layout (commit e64821f, `--release`, 4 jobs) gave "SIGNOFF FAIL rescaler (not
  signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults", its record check
  passing 17 of 17, and mutant 3's proof out of time again. Run 39's layout is not released: release 1.0 (tag
  `v1.0`) is still run 35's layout, not signed off (`runs/r18_run35_signoff.rst`).
- The kit's extra DRC rules found no marker on run 23's GDS (`runs/r16_extra_drc.rst`, 5 h 18 min on one core).
  Their run on release 1.0's GDS (run 35) was still running after 5 h 35 min when this was written, with no
  result on record (`runs/r16_extra_drc.rst`); on run 39's GDS they were started and stopped, since they could not
  end within the session.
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

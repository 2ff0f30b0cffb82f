# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, run 19](runs/route.png)

The design is **not signed off**. It is routed to GDS at full size with no DRC marker and a clean LVS, and the
sign-off has run on it in full. Timing, slew and load at the SRAM pins, and clock-pin slew miss; they stand
in `signoff/pending` with their figures (see Status).

## Targets and measured results

Layout figures are from run 19 of `runs/index.rst`: the layout of the route stage (flow of commit a4894b9),
judged by `signoff run signoff/rescaler.toml` with the configuration of commit d1f35f9 and the pending rows of
commit 5fa04cc, which gave "SIGNOFF OPEN rescaler (not signed off): 26 passed; open: slack, clocks,
electrical", and by the own checks of `make signoff`. The two parts were run one after the other in the working
build folder, not as one `make signoff` from a clean checkout. `runs/signoff.csv`, written by that run's
`--record`, holds the recorded figures, and `runs/r10_first_signoff.rst` the reports. Placed figures are from
run 14 (commit 1fa3616).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | -0.457 ns, 74 endpoints, TNS -8.46 ns (placed -0.006 ns, after the tree -0.163 ns, at global route -0.061 ns) | run 19; runs 14, 15, 18 |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func -0.457, +1.660, +2.605 ns; shift +5.462, +6.478, +7.040 ns | run 19 |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func -0.135, -0.100, -0.110 ns; shift -0.135, -0.100, -0.110 ns; up to 434 endpoints | run 19 |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner | run 19 |
| Shift mode setup, 40 ns | >= 0 | pass | run 19 |
| Slew, load, fanout (Liberty and SDC) | within limits | 39 SRAM data-in pins up to 0.903 ns (limit 0.595), 96 data-out pins up to 111 fF (limit 64) | run 19 |
| Clock-pin slew at typical | <= 150 ps | 277.78 ps on 26 of 8,051 pins | run 19 |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.570 ns, `clk_axi` 0.121 ns, `clk_wr` 0.033 ns | run 19 |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 3.44 ns, `clk_axi` 3.69 ns, `clk_wr` 0.94 ns | run 19 |
| Strobe to first pair | <= 14 cycles | 13 | bench `test=workload`, run 19 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | bench `test=workload`, run 19 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and on both netlists | bench and gate simulation, run 19 |
| Coverage, lines and branches | >= 90% each | 99.7% and 99.3% | run 19 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | run 19 |
| Equivalence, crossings, structure | pass | pass | run 19 |
| Scan shift through every chain (own check) | all eight chains | 8 chains, 8,051 flops, no mismatch | run 19 |
| Four-state reset simulation (own check) | no unknown control output | pass | run 19 |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers (main rules); LVS 10 of 10 items | run 19 |
| Antennas, routing checker | none | none | run 19 |
| Global-route overflow | 0 | 0 | run 18 |
| Static IR drop, VDD and VSS | <= 3% | 1.22 mV (0.10%) on VDD, 1.19 mV on VSS, fed at a 100 um TopMetal2 grid | run 19 |
| Power, workload at 115 MHz | reported | 53.1 mW (clock 29.7, sequential 18.3, combinational 2.3, macros 2.75 from their Liberty views, leakage 0.02) | run 19 |
| TopMetal2 shapes (own check) | none | none | run 19 |
| Cells | about 31,000 (the locked size gives 62,000) | 63,123 logic cells by sign-off's count, and its size check passes; 72,858 synthesized without ABC's buffers; 92,156 placed | run 19; run 9 |
| Utilization, final, with the macros | <= 70% | 62.1% | run 19 |
| Core | 2:1 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um | run 19 |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2; the reference model
and the twelve-run bench with both goals met, no memory-map mismatch, 99% coverage and 26 of 30 mutants; the
constraints by mode; the flow from synthesis through scan, floorplan, placement, clock trees, global and
detailed routing, antenna repair, fill and GDS; the sign-off of that layout by `signoff run` and by the own
checks (scan shift, clock report, reset X, TopMetal2, feed points, floorplan and constraints), each own check
seen to reject a bad input.

Open, each in `signoff/pending` with its figure:
- `rescaler:slack`: setup -0.457 ns on 74 endpoints and hold misses at every corner. The flow repaired timing
  on global-route estimates only.
- `rescaler:electrical`: slew on SRAM data-in pins and load on SRAM data-out pins, from the routed channel
  wires.
- `rescaler:clocks`: clock-pin slew of 277.78 ps at the typical corner on 26 pins, not explained yet.
- The ECO stage (`make eco`), which repairs on extracted wires, has not yet routed clean (`runs/r11_eco_attempts.rst`),
  so the final database comes from the route stage.
- The design is 72,858 cells against the planned 31,000, at the smaller of the two allowed spans
  (`runs/r01_first_synthesis.rst`).
- Metal5 straps cover only the macros, not the cell area (see Power grid in the specification).
- The kit's extra DRC rules are left out of the sign-off run, as at a release of over 10,000 cells; the first
  run that included them was stopped after 80 minutes with no marker in the parts that had finished.
- The hand-off views (`make views`: LEF, Liberty and SPEF at three corners, netlist, SDC, GDS) are written from
  run 19's final database, whose timing misses above they carry. The three SPEF files come from the kit's
  nominal extraction rules, which have no corner of their own.

RTL freeze: the RTL is frozen at commit 03b613f, the last commit that changed `rtl/`. Coverage (90% of lines and
branches) runs in CI from this freeze on. A later RTL change needs a reason from a report, a review or a
failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan and constraint checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saved as a database under build/rescaler and redone only when its inputs' content changes |
| `make signoff` | rebuilds what is stale to GDS, runs `signoff run signoff/rescaler.toml` and the project's own checks (scan shift, clock report, reset X, TopMetal2, feed points), each with its bad input |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) under build/rescaler/views |
| `make congestion` | a trial global route of the placed database |
| `make check-floorplan`, `make check-constraints` | the floorplan, scan and constraint targets on the placed database |
| `signoff run signoff/rescaler.toml --only lock,design,bench` | the bench on the RTL |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout's Python module, with the IHP SG13G2 kit in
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
| `scripts/`, `checks/` | the project's own checks (floorplan and scan targets, constraints, reset X, TopMetal2, scan shift, clock report) and the GDS stream and picture scripts |
| `signoff/` | the sign-off configuration, the locked limits, the drop analysis's feed points (generated by `scripts/feed_points.tcl`) and the pending list |
| `runs/` | the run table, run records, layout pictures, report excerpts and the recorded sign-off figures |
| `tests/cases/` | bad inputs that the project's own checks must reject |

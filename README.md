# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![placed layout, run 11](runs/place.png)

The design is **not signed off**. The RTL, the testbench and the flow through placement are complete at full
size and place within 0.12 ns of the clock; the clock trees are not balanced yet, and routing and the sign-off
run are not built yet.

## Targets and measured results

Placed figures are from run 11 of `runs/index.rst` (commit 121132a, `make place` on commit 03b613f's RTL), the
figures after the first clock tree from run 10 (commit 03b613f, `make cts`), and the bench figures from
`signoff run signoff/rescaler.toml --only lock,design,bench,mutants` on commit 03b613f.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.696 ns, slack >= 0 (trial: about -0.43 ns after placement) | placed -0.120 ns (TNS -0.3 ns, 12 endpoints); -1.555 ns after the first clock tree (TNS -47.1 ns) | runs 11 and 10 |
| `clk_axi` setup (related, +0.30 ns port skew) | 17.392 ns | placed +2.400 ns, after the tree +0.355 ns | runs 11 and 10 |
| `clk_wr` setup | 10 ns | placed +0.438 ns, after the tree +0.339 ns | runs 11 and 10 |
| Hold, fast corner, 0.05 ns uncertainty | >= 0 | placed +0.029 ns, after the tree -0.070 ns on one endpoint | runs 11 and 10 |
| Strobe to first pair | <= 14 cycles | 13 | bench `test=workload`, 03b613f |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | bench `test=workload`, 03b613f |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs | bench, 03b613f |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%, listed in `signoff/pending`), control passes | `--only mutants`, 03b613f |
| Port budgets, derates, exceptions, constrained endpoints | locked limits | pass (early run on the globally placed database) | `make ci`, 03b613f |
| Cells | about 31,000 (limit 93,000) | 72,858 without ABC's buffers, 85,761 placed | runs 9 and 11 |
| Starting utilization | 52% | 51.9% at the floorplan | run 9, 03b613f |
| Core | 2:1 | 2910.72 x 1455.30 um | run 9, 03b613f |
| Static IR drop, VDD and VSS | <= 3% | not measured yet | |
| DRC, LVS, antennas, routing | clean | not run yet | |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2 with every unit of
the plan; the reference model and the twelve-run bench, with both goals met and no memory-map mismatch; the
constraints by mode; the flow through placement on the designed floorplan with scan replacement
and stitching; the early sign-off of the placed database; the floorplan, constraint, reset X and TopMetal2
checks, each seen to reject a bad input.

Open:
- Placed setup on `clk_core` is -0.120 ns (12 endpoints, `runs/r06_rebuffer_chains.rst`), within the trial
  target but not yet met; sign-off needs it met after routing.
- Mutants: 24 of 30 caught against 26 needed; the survivors are listed in `signoff/pending`.
- The design is 72,858 cells against the planned 31,000, at the smaller of the two allowed spans
  (`runs/r01_first_synthesis.rst`).
- A first clock tree is built (`make cts`, run 10): -1.555 ns on `clk_core` and one hold endpoint at -0.070 ns,
  with 2.77 ns of skew between the gated and free branches that the tree does not yet balance.
- Routing, GDS, the hand-off views, power and IR drop, DRC and LVS, `make signoff` and the scan-shift simulation
  are not built yet. The Makefile's `route`, `gds` and `signoff` targets say so and fail.
- Metal5 straps cover only the macros, not the cell area (see Power grid in the specification).
- RTL freeze is not declared, so coverage is not in CI yet.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement, early sign-off, floorplan and constraint checks |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages, each saved as a database under build/rescaler |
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
| `flow/` | the Tcl flow on Yosys and OpenROAD, with the block's setup, floorplan, power grid, clock and ECO files in `flow/rescaler/` |
| `scripts/`, `checks/` | the project's own checks: floorplan and scan targets, constraints, reset X check, TopMetal2 |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/cases/` | bad inputs that the project's own checks must reject |

# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, release 1.2 (run 42), drawn from its GDS by scripts/layout_picture.py](runs/route.png)

Release 1.2 (tag `v1.2`) is a metal-only ECO on release 1.1's routed database. It mends the one gate that a
stricter copy of the kit's antenna deck found over the limit in release 1.1 with a Metal4 jumper on that net
alone, and changes no cell (`runs/r22_antenna_jumper.rst`). Its bench adds checks of each bank's reads and of
the render clock, which catch the mutants that release 1.1's bench left to the tool's proof
(`runs/r12_mutant_survivors.rst`). `make signoff` runs its own configuration, `signoff/rescaler_eco.toml`,
which includes the same locked limits and a `[frozen]` table against release 1.1's final database.

Run 42, `make signoff SIGNOFF_FLAGS=--release` in a clean clone beside the locked limits (commit be38b1b, 8 jobs),
gave **"SIGNOFF PASS rescaler_eco: 31 passed; not applicable: rebuilt, levels, faults"**, and every own check
passed, each with its bad input. It is both the `make signoff` of the ECO's configuration from a clean clone and
release 1.2's release-bar run. **The block is signed off at release 1.2.** The kit's extra DRC rules, which the
release bars leave out at this size, found no marker on release 1.2's GDS ("PASS drc 3 of 3 items passed", one
core, 6 h 20 min, started at 23:54 on 2026-12-27 and ended after release 1.2 was tagged; `runs/r16_extra_drc.rst`),
nor on release 1.1's ("PASS drc 3 of 3 items passed", one core, 6 h 09 min; `runs/r16_extra_drc.rst`).

Release 1.1 (tag `v1.1`, run 41's layout) was signed off by its own configuration, `signoff/rescaler.toml`,
whose release-bar run (commit b09f45f, `--release`, 4 jobs) gave "SIGNOFF PASS rescaler: 30 passed; not
applicable: frozen, rebuilt, levels, faults". That configuration still runs on release 1.1's database, which
make rebuilds unchanged, but its bench reaches the mutants bar only when the tool's proof of mutant 3 ends in
time, which it did in some runs and not in others.

## Targets and measured results

Figures of release 1.2 are from run 42 of `runs/index.rst`: `make signoff SIGNOFF_FLAGS=--release` of
`signoff/rescaler_eco.toml` in a clean clone at commit be38b1b, whose build folder began with release 1.1's files
(the same stage inputs up to the final database) and ran the antenna probe of release 1.1's GDS, the ECO stage
and the ECO's GDS. Release 1.2 differs from release 1.1 by one net's wire, and every timing, power and drop
figure equals run 41's. Rows that name run 41 (commit 802c8b0, release 1.1, `signoff/rescaler.toml`), run 39,
run 35 (release 1.0) or run 23 are from earlier layouts or configurations. `runs/signoff.csv` holds the figures
of both configurations' record runs (release 1.1: b09f45f; release 1.2: 54242eb).

| Target | Specification | Measured | Release, configuration, run |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | +0.104 ns (release 1.1: +0.104 ns; run 39: +0.071 ns; run 35: -1.167 ns) | 1.2, `rescaler_eco`, run 42 |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func +0.104, +1.771, +2.675 ns; shift +5.576, +6.508, +7.044 ns; TNS 0 at each | 1.2, `rescaler_eco`, run 42 |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func +0.155, +0.091, +0.029 ns; shift +0.155, +0.091, +0.029 ns | 1.2, `rescaler_eco`, run 42 |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner; port skew passes for every clock | 1.2, `rescaler_eco`, run 42 |
| Slew, load, fanout (Liberty and SDC) | within limits | pass at every corner (electrical 19 of 19 items) | 1.2, `rescaler_eco`, run 42 |
| A buffer at each port that switches | every port | pass: no port meets logic without a buffer | 1.2, `rescaler_eco`, run 42 |
| Clock-pin slew at typical | <= 150 ps | pass on all 8,051 register clock pins (clocks 22 of 22 items; worst 67.4 ps) | 1.2, `rescaler_eco`, run 42 |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.476 ns (run 39: 0.605 ns, run 35: 0.652 ns, run 23: 0.969 ns), `clk_axi` 0.248 ns, `clk_wr` 0.133 ns | 1.2, own check, run 42 |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 3.48 ns, `clk_axi` 3.43 ns, `clk_wr` 0.95 ns (latest register arrival) | 1.2, own check, run 42 |
| Strobe to first pair | <= 14 cycles | 13 | 1.2, bench `test=workload`, run 42 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | 1.2, bench `test=workload`, run 42 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and on both netlists (bench 17 of 17, gate simulation 24 of 24 items) | 1.2, `rescaler_eco`, run 42 |
| Bank reads and render clock (release 1.2's bench) | a bank read only while rendering or for a debug read of that bank; no render clock pulse from the fourth edge after a line's end | no violation in 12 runs, on the RTL and both netlists; each check fails on the mutants that break it | 1.2, `rescaler_eco`, run 42 |
| Coverage, lines and branches | >= 90% each | 99.7% and 99.3% (coverage 3 of 3 items) | 1.2, `rescaler_eco`, run 42 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (mutants 2 of 2 items), caught by tests; release 1.1's bench: 26 of 30 only where the tool proved mutant 3 equivalent, else 25 of 30 | 1.2, `rescaler_eco`, run 42; CI |
| Equivalence, crossings, structure | pass | pass | 1.2, `rescaler_eco`, run 42 |
| Metal-only change against release 1.1's final database | ports, netlist, logic, clock tree, placement, base layers, pins, pin order and outline kept; Metal1, Via1 and Via4 up kept | frozen 17 of 17 items; cells added, removed, resized and moved 0 (goals 0); nets rerouted 1 (goal <= 1) | 1.2, `rescaler_eco`, run 42 |
| Scan shift through every chain (own check) | all eight chains | pass, and the check rejects its bad input | 1.2, own check, run 42 |
| Four-state reset simulation (own check) | no unknown control output | pass | 1.2, own check, run 42 |
| DRC, IHP extra rules | no marker | release 1.2: 0 markers (maximal deck, 272 rule categories, and the main-rule parts; 6 h 20 min on one core, ended after the tag); release 1.1: 0 markers (maximal deck, 272 rule categories, and the main-rule parts; 6 h 09 min on one core) | `signoff run signoff/rescaler_eco_extra_rules.toml --only drc -j 1` (1.2) and `signoff/rescaler_extra_rules.toml` (1.1), `runs/r16_extra_drc.rst` |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers (main rules); LVS 10 of 10 items | 1.2, `rescaler_eco`, run 42 |
| Antennas, routing checker | none | none | 1.2, `rescaler_eco`, run 42 |
| Antennas, probe with a stricter copy of the kit's deck (not a sign-off check) | the kit's rule Ant.b: cumulative ratio <= 200 without a diode | release 1.2: no marker (0 markers in 0 report items, 25 min on one core); release 1.1: one gate at 200.44 (`runs/r21_antenna_probe.rst`) | `make probe-antenna` on release 1.2's GDS, run 42's clone |
| Global-route overflow | 0, or a few left to the detailed router | 0, before and after the repair | run 39 (later runs kept its route stage) |
| Static IR drop, VDD and VSS | <= 3% | 1.74 mV (0.145%) on VDD, 1.68 mV (0.140%) on VSS, fed at a 100 um TopMetal2 grid | 1.2, `rescaler_eco`, run 42 |
| Power, workload at 115 MHz | reported | 59.3 mW | 1.2, `rescaler_eco`, run 42 |
| TopMetal2 shapes (own check) | none | none | 1.2, own check, run 42 |
| Cells | about 63,000 logic cells at SPAN 2 (specification, Size; the locked size gives 62,000) | 63,123 logic cells by sign-off's count, and its size check passes; 72,858 synthesized without ABC's buffers; 99,301 placed cells in the final database | 1.2, `rescaler_eco`, run 42; run 9 |
| Utilization, final, with the macros | <= 70% | 64.8% (own clock report) | 1.2, own check, run 42 |
| Core and die, frozen at RTL freeze | 2:1, die area <= 4,340,000 um2 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um (4,331,782 um2); goals pass | 1.2, `rescaler_eco`, run 42 |
| Hand-off views checked (own checks) | abstract true to the GDS, with antenna figures on every signal pin; models within 0.02 ns of the block at every data port | pass on release 1.2's final database (254 signal pins; 470 port slacks per corner), and each check rejects its bad copies; the LEF, Liberty views, netlists and SDC have the SHA-256 sums of release 1.1's views, the SPEFs differ in `net15013` and its neighbours' coupling, and the GDS is release 1.2's (a11633af...); manifest in `runs/views_manifest.txt` | `make views` in run 42's clone, commit be38b1b |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2; the reference model
and the twelve-run bench with both goals met, no memory-map mismatch and 99% coverage; the constraints by mode;
the flow from synthesis through scan, floorplan, placement, clock trees, global and detailed routing, an ECO
stage on extracted parasitics, antenna repair, fill and GDS; release 1.1 (tag `v1.1`), signed off by its own
configuration; release 1.2 (tag `v1.2`), the metal-only ECO that mends the antenna probe's one gate, signed off
by `make signoff` from a clean clone in run 42 with every own check passing; the mutants bar, reached by tests
since release 1.2's bench checks the banks' reads and the render clock, so the tool's proof of mutant 3 no
longer decides it; the hand-off views of release 1.2 with their manifest and their own checks; the integration
notes; the kit's extra DRC rules on the GDS of releases 1.1 and 1.2, with no marker.

Release 1.2 keeps release 1.1's RTL, scripts and flow unchanged, so make rebuilds release 1.1's database first.
The ECO stage (`eco/antenna_jumper.py`) reads the antenna probe's markers of release 1.1's GDS, finds the gate
and its net by query, and lifts the Via2 that joined the gate to a 177 um Metal3 run onto a Metal4 jumper, so
that the gate reaches 1.9 um of Metal3 until its driver joins it. The router was tried first and rejected: it
rerouted 95 other nets, most of them clock-tree nets (`runs/r22_antenna_jumper.rst`). The bench change is a patch
(`eco/rescaler_tb.patch`) that make applies to a copy of the frozen bench, with models of the SRAM and the
clock gate that carry the checks (`eco/`). The ECO's GDS is written without dates, so a clean rebuild gives the
same SHA-256. `make eco-metal THREADS=8` in a clean clone at a4d937f with an empty build folder rebuilt release
1.1's final database byte for byte (SHA-256 ac094507...) and release 1.2's GDS with the SHA-256 of run 42's
(a11633af...), in 2 h 50 min from synthesis; that rebuild ran no sign-off.

Open:
- The mutant 3 proof's stand-in, `make check-mutant-proof`, still does not decide (PROOF UNDECIDED at commit
  fb48bcf). It is no longer needed, since release 1.2's bench catches mutant 3, and is kept as it was.
- Release 1.1's own configuration, `signoff/rescaler.toml`, keeps release 1.1's bench, which reaches the mutants
  bar only when the tool's proof of mutant 3 ends within its limit. With the `tool:` row gone from
  `signoff/pending`, a run of that configuration in which the proof runs out reports mutants as failed.
- Release 1.1's GDS, streamed with dates, has a new SHA-256 at each rebuild; only release 1.2's GDS is written
  without them.
- Metal5 straps cover only the macros, not the cell area (see Power grid in the specification).

RTL freeze: the RTL is frozen at commit 03b613f, the last commit that changed `rtl/`. Coverage (90% of lines and
branches) runs in CI from this freeze on. A later RTL change needs a reason from a report, a review or a
failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: release 1.2's bench, coverage and mutants, flow through global placement, early sign-off, floorplan and constraint checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saved as a database under build/rescaler and redone only when its inputs' content changes; `make eco` extracts the routed database in a session of its own, repairs on those parasitics and routes the change, and the final database is written from it |
| `make eco-metal` | release 1.2's ECO stage under build/rescaler_eco: the antenna probe of release 1.1's GDS, the jumper on release 1.1's final database, and the GDS written without dates |
| `make eco-bench` | release 1.2's bench: the frozen bench with `eco/rescaler_tb.patch` applied, in a copy under build/rescaler_eco/bench |
| `make signoff` | rebuilds what is stale to release 1.2's GDS, runs `signoff run signoff/rescaler_eco.toml` and the project's own checks (scan shift, clock report, reset X, TopMetal2, feed points) on release 1.2's database, each with its bad input |
| `signoff run signoff/rescaler.toml` | release 1.1's own sign-off, on release 1.1's database under build/rescaler |
| `make views` | release 1.2's hand-off views under build/rescaler_eco/views (GDS, LEF with each signal pin's antenna figures, Liberty and SPEF per corner, netlists with and without supplies, SDC per mode, manifest), then `make check-views check-views-bad`: the abstract against the GDS and each timing model against the block's port timing, each check with bad copies that it must reject |
| `signoff run signoff/rescaler_eco_extra_rules.toml --only drc -j 1 --out build/signoff_extra` | the kit's extra DRC rules on release 1.2's layout, which the main sign-off leaves out above 10,000 cells (`signoff/rescaler_extra_rules.toml` for release 1.1's) |
| `make check-mutant-proof`, `make check-mutant-proof-bad` | release 1.1's stand-in for the tool's proof of mutant 3: a sequential equivalence proof of the RTL against that mutant (SRAMs cut, clock gates as enables, one clock, zero start), and the same proof on a mutant that changes an output, which it must reject; about 35 and 3 minutes |
| `make probe-antenna` | a probe of release 1.2's GDS with a stricter copy of the kit's antenna deck, made at run time; it lists each marker with its cumulative ratio (about 40 minutes on one core) |
| `make congestion` | a trial global route of the placed database |
| `make check-floorplan`, `make check-constraints` | the floorplan, scan and constraint targets on the placed database |
| `make eco-bench` and `signoff run signoff/rescaler_eco.toml --only lock,design,bench` | release 1.2's bench on the RTL |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog and KLayout's Python module, with the IHP SG13G2 kit in
`$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `.ci/run` installs the Debian packages it
needs and checks for the rest.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench (release 1.1's; release 1.2's is patched from it) |
| `eco/` | release 1.2: the ECO stage and its make rules, the GDS writer without dates, the bench patch and the SRAM and clock gate models with the bench's checks |
| `doc/` | specification, interface, memory map, design review, integration notes |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's own view |
| `flow/` | the Tcl flow on Yosys and OpenROAD, with the block's setup, floorplan, placement keep-outs, power grid, clock, route, ECO and target files in `flow/rescaler/` |
| `scripts/`, `checks/` | the project's own checks (floorplan and scan targets, constraints, reset X, TopMetal2, scan shift, clock report, hand-off abstract and timing models, the proof that stands in for mutant 3's), the antenna probe, and the GDS stream, picture and manifest scripts |
| `signoff/` | the sign-off configurations of release 1.1 and release 1.2 and their extra-rule DRC runs, the locked limits, the drop analysis's feed points (generated by `scripts/feed_points.tcl`) and the pending list |
| `runs/` | the run table, run records, layout pictures, report excerpts and the recorded sign-off figures |
| `tests/cases/` | bad inputs that the project's own checks must reject |

# Rescaler

The rescaler is the waveform-database renderer of a bench oscilloscope's display ASIC, one per analog channel.
It holds the channel's persistence database (256 time columns by 128 rows of 8-bit hit counts) in eight
512 x 64 SRAM banks and renders it by box filtering into up to eight display windows, two 16-bit pixels per
cycle at 115 MHz, for a 2560 x 1440 panel at 60 Hz. It is a flat hard block on IHP SG13G2, placed unchanged in
four channel slots.

![routed layout, run 41 (commit 802c8b0), drawn from its GDS by scripts/layout_picture.py](runs/route.png)

Run 41, `make signoff` in a clean clone beside the locked limits (commit 802c8b0, 8 jobs), gave **"SIGNOFF PASS
rescaler: 30 passed; not applicable: frozen, rebuilt, levels, faults"**, with `lock` and the die-area goal judged,
and every own check passed, each with its bad input. It routes the block to GDS at full size with no DRC marker and
a clean LVS, and meets setup, hold, electrical, clock-pin slew and skew limits at every corner. Release 1.1 (tag
`v1.1`) is run 41's layout: its release-bar run in a clean clone (commit b09f45f, `--release`, 4 jobs, after `make
views`) gave "SIGNOFF PASS rescaler: 30 passed; not applicable: frozen, rebuilt, levels, faults", its record check
passing 17 of 17 and every own check passing. **The block is signed off at release 1.1.** Its record run on the
same layout (commit b09f45f, `--record`, 8 jobs), from which `runs/signoff.csv` comes, gave "SIGNOFF OPEN rescaler
(not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record", with every
own check passing again: the tool's proof of mutant 3 ran out of time there, as it did in a second record run at
9f9785a, which wrote the same figures. That proof ends in some runs and not in others (see Status), so a repeated
`make signoff` of the same layout can report mutants as open. The kit's extra DRC rules, which the release bars
leave out at this size, found no marker on release 1.1's GDS ("PASS drc 3 of 3 items passed", one core, 6 h 09
min; `runs/r16_extra_drc.rst`).

## Targets and measured results

Layout figures are from run 41 of `runs/index.rst` (`runs/r20_render_root_delay.rst`): `make signoff` in a clean
clone beside the locked limits at `THREADS=8`, at commit 802c8b0, whose build folder began with run 39's files
(the same stage inputs up to the route stage) and rebuilt the ECO stage and what follows. Rows that name run 39
(commit 9c0dba6), run 35 (commit 8e87ea1, release 1.0) or run 23 (commit 40a990f) are from earlier layouts.
`runs/signoff.csv` holds the figures of the record run on the same layout (commit b09f45f), and the release-bar
run (b09f45f) gave the same figures at every mode and corner; both equal run 41's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.26 ns uncertainty, extracted | 8.696 ns, slack >= 0 | +0.104 ns (run 39: +0.071 ns; run 35: -1.167 ns); after the ECO stage +0.104 ns on its own extraction | run 41, 802c8b0 |
| Setup by mode and corner (slow, typical, fast) | >= 0 | func +0.104, +1.771, +2.675 ns; shift +5.576, +6.508, +7.044 ns; TNS 0 at each | run 41, 802c8b0 |
| Hold by mode and corner (slow, typical, fast) | >= 0 | func +0.155, +0.091, +0.029 ns; shift +0.155, +0.091, +0.029 ns | run 41, 802c8b0 |
| `clk_axi` (related, +0.30 ns port skew) and `clk_wr` setup | 17.392 ns and 10 ns | pass at every corner; port skew passes for every clock | run 41, 802c8b0 |
| Slew, load, fanout (Liberty and SDC) | within limits | pass at every corner (electrical 19 of 19 items) | run 41, 802c8b0 |
| A buffer at each port that switches | every port | pass: no port meets logic without a buffer | run 41, 802c8b0 |
| Clock-pin slew at typical | <= 150 ps | pass on all 8,051 register clock pins (clocks 22 of 22 items; worst 67.4 ps) | run 41, 802c8b0 |
| Clock skew between one clock's registers (own clock report, slow, extracted) | <= 0.60 ns | `clk_core` 0.476 ns (run 39: 0.605 ns, run 35: 0.652 ns, run 23: 0.969 ns), `clk_axi` 0.248 ns, `clk_wr` 0.133 ns | run 41, 802c8b0 |
| Insertion delay (own clock report) | <= 4.5 ns | `clk_core` 3.48 ns, `clk_axi` 3.43 ns, `clk_wr` 0.95 ns (latest register arrival) | run 41, 802c8b0 |
| Strobe to first pair | <= 14 cycles | 13 | bench `test=workload`, run 41 |
| Sustained throughput, 16 lines | >= 2.0 pixels per cycle | 2.0 | bench `test=workload`, run 41 |
| Memory-map comparison at the end of every run | no mismatch | none in 12 runs, on the RTL and on both netlists (bench 17 of 17, gate simulation 24 of 24 items) | bench and gate simulation, run 41 |
| Coverage, lines and branches | >= 90% each | 99.7% and 99.3% (coverage 3 of 3 items) | run 41 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 (mutants 2 of 2 items) in run 41's sign-off and release-bar run, where the tool proved mutant 3 equivalent; 25 of 30 in its record run, where that proof ran out of time | run 41, 802c8b0 |
| Equivalence, crossings, structure | pass | pass | run 41 |
| Scan shift through every chain (own check) | all eight chains | pass, and the check rejects its bad input | run 41, 802c8b0 |
| Four-state reset simulation (own check) | no unknown control output | pass | run 41 |
| DRC, IHP extra rules | no marker | 0 markers on release 1.1's GDS (maximal deck, 272 rule categories, and the main-rule parts; 6 h 09 min on one core); 0 on run 23's; no result on release 1.0's | `signoff run signoff/rescaler_extra_rules.toml --only drc -j 1` on release 1.1's GDS, `runs/r16_extra_drc.rst` |
| DRC (IHP main rules), LVS | no marker, clean | DRC 0 markers (main rules); LVS 10 of 10 items | run 41 |
| Antennas, routing checker | none | none | run 41 |
| Antennas, probe with a stricter copy of the kit's deck (not a sign-off check) | the kit's rule Ant.b: cumulative ratio <= 200 without a diode | one gate at a cumulative ratio of 200.44, listed, not fixed (`runs/r21_antenna_probe.rst`) | `make probe-antenna` on release 1.1's GDS |
| Global-route overflow | 0, or a few left to the detailed router | 0, before and after the repair | run 39 (run 41 kept its route stage) |
| Static IR drop, VDD and VSS | <= 3% | 1.74 mV (0.145%) on VDD, 1.68 mV (0.140%) on VSS, fed at a 100 um TopMetal2 grid | run 41, 802c8b0 |
| Power, workload at 115 MHz | reported | 59.3 mW | run 41 |
| TopMetal2 shapes (own check) | none | none | run 41 |
| Cells | about 31,000 (the locked size gives 62,000) | 63,123 logic cells by sign-off's count, and its size check passes; 72,858 synthesized without ABC's buffers; 99,301 placed cells in the final database | run 41; run 9 |
| Utilization, final, with the macros | <= 70% | 64.8% (own clock report) | run 41 |
| Core and die, frozen at RTL freeze | 2:1, die area <= 4,340,000 um2 | 2910.72 x 1455.30 um, die 2930.88 x 1477.98 um (4,331,782 um2); goals pass | run 41 |
| Hand-off views checked (own checks) | abstract true to the GDS, with antenna figures on every signal pin; models within 0.02 ns of the block at every data port | pass on run 41's final database (254 signal pins; 470 port slacks per corner), and each check rejects its bad copies; manifest in `runs/views_manifest.txt` | `make views` on a copy of release 1.1's build, commit 343449f (release 1.1's own views: b09f45f) |

## Status

Closed: the specification, interface, memory map and review table; the full RTL at SPAN 2; the reference model
and the twelve-run bench with both goals met, no memory-map mismatch and 99% coverage; the constraints by mode;
the flow from synthesis through scan, floorplan, placement, clock trees, global and detailed routing, an ECO
stage on extracted parasitics, antenna repair, fill and GDS; `make signoff` from a clean clone, which gave
SIGNOFF PASS in run 41 with every own check passing; setup, hold, electrical limits, clock-pin slew and skew at
every corner; the hand-off views with their manifest and their own checks; the integration notes; the kit's
extra DRC rules on release 1.1's GDS, with no marker; release 1.1
(tag `v1.1`, run 41's layout), whose release-bar run gave SIGNOFF PASS. Release 1.0 (tag `v1.0`) is run 35's
layout, which was not signed off (`runs/r18_run35_signoff.rst`).

Run 41 closed the last own-check miss, `clk_core` skew, at its cause (`runs/r20_render_root_delay.rst`): the
render branch behind its clock gate reached its registers about 0.2 ns before the ungated registers. The ECO
stage now puts one weak buffer at the branch's root, and the skew fell from 0.605 ns (run 39) to 0.476 ns.
Run 39 had closed setup and clock-pin slew (`runs/r19_clock_leaves.rst`).

After release 1.1, the abstract gained antenna figures on every signal pin (gate area behind each input, driver
diffusion behind each output, the block's wire area per metal; see Outline and pins in the integration notes),
which OpenROAD's abstract writer leaves out, so that a chip-level antenna check sees the gates behind the pins.
`make views` at commit 343449f, on a copy of release 1.1's build, rebuilt the views from the same final database:
the GDS, the Liberty views, both netlists and both SDC files have the SHA-256 sums of release 1.1's, each SPEF
differs from release 1.1's only in its date line, and the LEF differs by the antenna statements alone
(`runs/views_manifest.txt` is this run's manifest). The layout, and so the sign-off verdict, is release 1.1's.

Open:
- Mutants: the all draw reaches its bar (26 of 30) only when the tool's proof that mutant 3 (the vertical
  accumulator's busy term, one of the render clock gate's enables) is equivalent ends within the CPU-time limit
  that the tool sets. From the same sources it ended in run 41's sign-off and release-bar run, and ran out in run
  41's record run, in a mutants-only run the same morning, in continuous integration of the record commit and in
  every run of the day before (`runs/r12_mutant_survivors.rst`). The miss stays a `tool:` row in `signoff/pending`
  (`rescaler:mutants`), so that a run in which the proof runs out reports mutants as open; in a run in which it
  ends, the tool notes that nothing fails under the row. The stand-in, `make check-mutant-proof`, a proof of the
  same question with a limit of 30 minutes of CPU time, did not decide it (at commit fb48bcf: PROOF UNDECIDED),
  while `make check-mutant-proof-bad` rejects a mutant that changes an output. By the reasoning in
  `runs/r12_mutant_survivors.rst` (not a proof), the other four survivors change no port either, so no test can
  catch them.
- A probe of release 1.1's GDS with a stricter copy of the kit's antenna deck, which counts a driver as
  protection only at the layers where it is already joined, found one gate over the limit: `fanout15011`, whose
  driver joins it through Metal4, sees 68.8 um2 of Metal3 for a cumulative ratio of 200.44 against 200
  (`runs/r21_antenna_probe.rst`). Sign-off's antenna check and the kit's antenna deck as shipped (run by hand: 0 markers) pass it, and the sign-off command's notes on closing
  say that ratios up to 220 may stand. It is listed, not fixed: a diode there needs an ECO and a new layout.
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
| `make views` | the hand-off views under build/rescaler/views (GDS, LEF with each signal pin's antenna figures, Liberty and SPEF per corner, netlists with and without supplies, SDC per mode, manifest), then `make check-views check-views-bad`: the abstract against the GDS and each timing model against the block's port timing, each check with bad copies that it must reject |
| `signoff run signoff/rescaler_extra_rules.toml --only drc --out build/signoff_extra` | the kit's extra DRC rules on the final layout, which the main sign-off leaves out above 10,000 cells |
| `make check-mutant-proof`, `make check-mutant-proof-bad` | the stand-in for the tool's proof of mutant 3: a sequential equivalence proof of the RTL against that mutant (SRAMs cut, clock gates as enables, one clock, zero start), and the same proof on a mutant that changes an output, which it must reject; about 35 and 3 minutes |
| `make probe-antenna` | a probe of the final GDS with a stricter copy of the kit's antenna deck, made at run time; it lists each marker with its cumulative ratio (about 40 minutes on one core) |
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
| `scripts/`, `checks/` | the project's own checks (floorplan and scan targets, constraints, reset X, TopMetal2, scan shift, clock report, hand-off abstract and timing models, the proof that stands in for mutant 3's), the antenna probe, and the GDS stream, picture and manifest scripts |
| `signoff/` | the sign-off configuration, the locked limits, the drop analysis's feed points (generated by `scripts/feed_points.tcl`) and the pending list |
| `runs/` | the run table, run records, layout pictures, report excerpts and the recorded sign-off figures |
| `tests/cases/` | bad inputs that the project's own checks must reject |

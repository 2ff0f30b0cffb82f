# the 125 MHz grade (release 2.0): its own limits, which differ from the 115 MHz grade's only in the functional
# periods of clk_core (8.0 ns) and clk_axi (16.0 ns)
include = ["signoff/rescaler_125.limits.toml", "signoff/rescaler.power.toml"]
# release 1.2's bench with the grade's clock periods in its design file, so that each run gets +period_ns=8.0
design = "build/rescaler_125/bench/design.json"
related_clocks = [["clk_core", "clk_axi"]]
# about 90,000 placed cells, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/rescaler/synth.v"
odb = "build/rescaler_125/final.odb"
gds = "build/rescaler_125/final.gds"

# the grade keeps release 1.1's ports, pins, pin order and outline, and has a placement, scan stitching, clock tree
# and routing of its own from release 1.1's floorplan on. logic is not kept against this start: the floorplan-stage
# database holds the scan flip-flops before the placement stage stitches their chains by location, so every
# register's scan inputs differ from it (run 52: 8,059 registers, "its cell or an input differs"). The grade's
# logic is the released RTL's: equiv and rtl prove the final netlist against the synthesized netlist and the RTL.
[frozen]
start = "build/rescaler/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the same block in the same four channel slots at 125 MHz: a placement, clock tree and routing of its own at the grade's clocks"

[[mode]]
name = "func"
sdc = ["constraints/rescaler.sdc"]
vars = { sdc_mode = "func", core_period_ns = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/rescaler.sdc"]
vars = { sdc_mode = "shift", core_period_ns = "8.0" }

# release 1.2's bench, which checks each bank's reads and the render clock in these models, on the RTL and both netlists
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "eco/sram_model.sv"

[sim]
models = ["eco/clock_gate_model.sv"]

# write FIFO between clk_wr and clk_core
# the flat netlist names the write pointer after the synchronizer input it drives
[[crossing]]
scheme = "synchroniser"
from = ["u_write_port.u_write_pointer_sync.d", "u_write_port.read_pointer_q"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_port.stopped_q", "u_reset_sync_core.sync_q2", "u_reset_sync_wr.sync_q2"]
reason = "the FIFO's stop report and each side's synchronized reset, held for many cycles of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_write_port.storage_q*"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

# raw resets and test controls
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_wr_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through two-flop synchronizers"


[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls, held by the tester for a whole mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by placement"

# register fields and responses that the interface leaves fixed
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register field lies above bit 26"

# over 10,000 cells, as at a release: the kit's extra rules are left out of the DRC run
[decks]
extra_rules = false

# the grade's power target, on release 1.3's workload run at the grade's period
[[goal]]
figure = "power_mw"
max = 52.0

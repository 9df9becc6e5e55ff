include = "signoff/flm_compact.limits.toml"
design = "design.json"

# Kept margins of the grade: 10 ps of setup at SS and of hold at FF in both
# modes.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[vars]
build = "build/flm_compact"
stage = "6_final"

# One synthesized netlist serves both configurations.
[files]
synth = "build/flm/synth.v"
def = "$build/$stage.def"
gds = "$build/6_final.gds"

# Faults that only the RTL's assertions see: the bench's own pin-level bound
# passes a trigger record one cycle late, and no port shows a root gate held open.
[[fault]]
patch = "tests/faults/trigger_extra_stage.patch"
fails = "bench"
says = "trigger record over 5 core cycles after its last beat"

[[fault]]
patch = "tests/faults/root_gate_held_open.patch"
fails = "bench"
says = "root gate open on an idle direction"

# A direction that takes a flit every five core cycles: only the throughput
# run, which offers flits just faster than one every four cycles, sees it.
[[fault]]
patch = "tests/faults/deskew_stall_each_flit.patch"
fails = "bench"
says = "core cycles per flit, goal 4.0"

# A mirror bank whose clock gate opens a cycle late: each flit's first beat
# in that bank gets no edge.
[[fault]]
patch = "tests/faults/mirror_bank_gate_late.patch"
fails = "bench"
says = "mirror bank 0 accessed with its clock gate shut"

# Views of the released layout: make views builds them from the final layout,
# and make release_views copies them into views/flm_compact.
[[rebuilt]]
committed = "views/flm_compact/flm.lef"
built = "$build/views/flm.lef"

[[rebuilt]]
committed = "views/flm_compact/flm_*.lib"
built = "$build/views/flm_*.lib"

[[rebuilt]]
committed = "views/flm_compact/flm_*.sdc"
built = "$build/views/flm_*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/flm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# Drivers and loads of every port (the SDC's, with its reasons), and the
# shift mode's own port budget: 40% of the 5 ns shift period outside the block.
[[timing.port]]
name = ["core_clk", "cfg_clk", "rx_clk*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["phy*", "rx_rst_n*", "evt_ready", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "core_rst_n", "cfg_rst_n", "test_mode", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["evt_data*", "evt_valid", "reg_rdata*", "reg_ack", "scan_out*"]
load_ff = 4

# Scan ports in functional mode, where scan_en = 0 gates them off: the
# shift mode's 2 ns budget, against core_clk, so that no port is untimed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["phy*", "rx_clk*", "cfg_clk", "rx_rst_n*", "evt_ready", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "core_rst_n", "cfg_rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["evt_data*", "evt_valid", "reg_rdata*", "reg_ack", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Clock-domain crossings. Every receive clock, core_clk and cfg_clk are
# unrelated: the PHYs' clocks come from the far die's transmitters.
[[crossing]]
scheme = "synchroniser"
from = ["u_front_end*.wr_gray", "u_buffer*.rd_gray"]
reason = "Gray write and read pointers of the elastic buffers, one bit changes a clock; bounded at 550 ps by set_max_delay and measured for spread by the project's own check"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_end*.mark_seen", "u_front_end*.mark_toggle", "u_front_end*.overwrite"]
reason = "single-bit levels and a toggle from the receive clocks into core_clk, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_reg_bridge.cross_ack"]
reason = "four-phase request and acknowledge between cfg_clk and core_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_front_end*.mark_addr"]
to = ["u_buffer*.mark_addr_core"]
reason = "marker write address, held from one marker to the next and taken in core_clk on the synchronized toggle's change"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_write", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
to = ["u_reg_bridge.creg_write", "u_reg_bridge.creg_addr", "u_reg_bridge.creg_wdata"]
reason = "request held in cfg_clk from before the request rises until the acknowledge returns, taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.cross_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in core_clk while the acknowledge is high, taken in cfg_clk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_rx_rst_sync*.stage*_q", "u_rx_rst_core_sync*.stage*_q"]
modes = ["func"]
reason = "each receive reset asserts at once and releases through two flops in its own receive clock and in core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage*_q"]
modes = ["func"]
reason = "core reset asserts at once and releases through two flops"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.stage*_q"]
modes = ["func"]
reason = "register port reset asserts at once and releases through two flops"

[[allow]]
what = "constant_output"
names = ["evt_data[32]", "evt_data[33]", "evt_data[34]", "evt_data[35]", "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[63]"]
reason = "reserved bits [43:32] of the event record read 0, and the type codes 1 to 7 in [63:60] leave bit 63 at 0"

# Feed points of the drop analysis. Each rail's micro-bumps stand on a 50 um
# square grid, VSS 25 um off VDD in both directions, with the first VDD bump
# at (12.5, 12.5) um. A line holds one 16 um bump pad, as three points along
# each M9 strap of its net that lies under the pad. The table is generated:
# make feed_points prints it from the floorplan (flow/scripts/feed_points.tcl).
[power]
sources.VDD = [
  ["M9", 5.86, 5.30], ["M9", 5.86, 12.50], ["M9", 5.86, 19.70], ["M9", 11.26, 5.30], ["M9", 11.26, 12.50], ["M9", 11.26, 19.70], ["M9", 16.66, 5.30], ["M9", 16.66, 12.50], ["M9", 16.66, 19.70],
  ["M9", 5.86, 55.30], ["M9", 5.86, 62.50], ["M9", 5.86, 69.70], ["M9", 11.26, 55.30], ["M9", 11.26, 62.50], ["M9", 11.26, 69.70], ["M9", 16.66, 55.30], ["M9", 16.66, 62.50], ["M9", 16.66, 69.70],
  ["M9", 5.86, 105.30], ["M9", 5.86, 112.50], ["M9", 5.86, 119.70], ["M9", 11.26, 105.30], ["M9", 11.26, 112.50], ["M9", 11.26, 119.70], ["M9", 16.66, 105.30], ["M9", 16.66, 112.50], ["M9", 16.66, 119.70],
  ["M9", 5.86, 155.30], ["M9", 5.86, 162.50], ["M9", 5.86, 169.70], ["M9", 11.26, 155.30], ["M9", 11.26, 162.50], ["M9", 11.26, 169.70], ["M9", 16.66, 155.30], ["M9", 16.66, 162.50], ["M9", 16.66, 169.70],
  ["M9", 5.86, 205.30], ["M9", 5.86, 212.50], ["M9", 11.26, 205.30], ["M9", 11.26, 212.50], ["M9", 16.66, 205.30], ["M9", 16.66, 212.50],
  ["M9", 59.86, 5.30], ["M9", 59.86, 12.50], ["M9", 59.86, 19.70], ["M9", 65.26, 5.30], ["M9", 65.26, 12.50], ["M9", 65.26, 19.70],
  ["M9", 59.86, 55.30], ["M9", 59.86, 62.50], ["M9", 59.86, 69.70], ["M9", 65.26, 55.30], ["M9", 65.26, 62.50], ["M9", 65.26, 69.70],
  ["M9", 59.86, 105.30], ["M9", 59.86, 112.50], ["M9", 59.86, 119.70], ["M9", 65.26, 105.30], ["M9", 65.26, 112.50], ["M9", 65.26, 119.70],
  ["M9", 59.86, 155.30], ["M9", 59.86, 162.50], ["M9", 59.86, 169.70], ["M9", 65.26, 155.30], ["M9", 65.26, 162.50], ["M9", 65.26, 169.70],
  ["M9", 59.86, 205.30], ["M9", 59.86, 212.50], ["M9", 65.26, 205.30], ["M9", 65.26, 212.50],
  ["M9", 108.46, 5.30], ["M9", 108.46, 12.50], ["M9", 108.46, 19.70], ["M9", 113.86, 5.30], ["M9", 113.86, 12.50], ["M9", 113.86, 19.70], ["M9", 119.26, 5.30], ["M9", 119.26, 12.50], ["M9", 119.26, 19.70],
  ["M9", 108.46, 55.30], ["M9", 108.46, 62.50], ["M9", 108.46, 69.70], ["M9", 113.86, 55.30], ["M9", 113.86, 62.50], ["M9", 113.86, 69.70], ["M9", 119.26, 55.30], ["M9", 119.26, 62.50], ["M9", 119.26, 69.70],
  ["M9", 108.46, 105.30], ["M9", 108.46, 112.50], ["M9", 108.46, 119.70], ["M9", 113.86, 105.30], ["M9", 113.86, 112.50], ["M9", 113.86, 119.70], ["M9", 119.26, 105.30], ["M9", 119.26, 112.50], ["M9", 119.26, 119.70],
  ["M9", 108.46, 155.30], ["M9", 108.46, 162.50], ["M9", 108.46, 169.70], ["M9", 113.86, 155.30], ["M9", 113.86, 162.50], ["M9", 113.86, 169.70], ["M9", 119.26, 155.30], ["M9", 119.26, 162.50], ["M9", 119.26, 169.70],
  ["M9", 108.46, 205.30], ["M9", 108.46, 212.50], ["M9", 113.86, 205.30], ["M9", 113.86, 212.50], ["M9", 119.26, 205.30], ["M9", 119.26, 212.50],
  ["M9", 157.06, 5.30], ["M9", 157.06, 12.50], ["M9", 157.06, 19.70], ["M9", 162.46, 5.30], ["M9", 162.46, 12.50], ["M9", 162.46, 19.70], ["M9", 167.86, 5.30], ["M9", 167.86, 12.50], ["M9", 167.86, 19.70],
  ["M9", 157.06, 55.30], ["M9", 157.06, 62.50], ["M9", 157.06, 69.70], ["M9", 162.46, 55.30], ["M9", 162.46, 62.50], ["M9", 162.46, 69.70], ["M9", 167.86, 55.30], ["M9", 167.86, 62.50], ["M9", 167.86, 69.70],
  ["M9", 157.06, 105.30], ["M9", 157.06, 112.50], ["M9", 157.06, 119.70], ["M9", 162.46, 105.30], ["M9", 162.46, 112.50], ["M9", 162.46, 119.70], ["M9", 167.86, 105.30], ["M9", 167.86, 112.50], ["M9", 167.86, 119.70],
  ["M9", 157.06, 155.30], ["M9", 157.06, 162.50], ["M9", 157.06, 169.70], ["M9", 162.46, 155.30], ["M9", 162.46, 162.50], ["M9", 162.46, 169.70], ["M9", 167.86, 155.30], ["M9", 167.86, 162.50], ["M9", 167.86, 169.70],
  ["M9", 157.06, 205.30], ["M9", 157.06, 212.50], ["M9", 162.46, 205.30], ["M9", 162.46, 212.50], ["M9", 167.86, 205.30], ["M9", 167.86, 212.50],
  ["M9", 205.66, 5.30], ["M9", 205.66, 12.50], ["M9", 205.66, 19.70], ["M9", 211.06, 5.30], ["M9", 211.06, 12.50], ["M9", 211.06, 19.70], ["M9", 216.46, 5.30], ["M9", 216.46, 12.50], ["M9", 216.46, 19.70],
  ["M9", 205.66, 55.30], ["M9", 205.66, 62.50], ["M9", 205.66, 69.70], ["M9", 211.06, 55.30], ["M9", 211.06, 62.50], ["M9", 211.06, 69.70], ["M9", 216.46, 55.30], ["M9", 216.46, 62.50], ["M9", 216.46, 69.70],
  ["M9", 205.66, 105.30], ["M9", 205.66, 112.50], ["M9", 205.66, 119.70], ["M9", 211.06, 105.30], ["M9", 211.06, 112.50], ["M9", 211.06, 119.70], ["M9", 216.46, 105.30], ["M9", 216.46, 112.50], ["M9", 216.46, 119.70],
  ["M9", 205.66, 155.30], ["M9", 205.66, 162.50], ["M9", 205.66, 169.70], ["M9", 211.06, 155.30], ["M9", 211.06, 162.50], ["M9", 211.06, 169.70], ["M9", 216.46, 155.30], ["M9", 216.46, 162.50], ["M9", 216.46, 169.70],
  ["M9", 205.66, 205.30], ["M9", 205.66, 212.50], ["M9", 211.06, 205.30], ["M9", 211.06, 212.50], ["M9", 216.46, 205.30], ["M9", 216.46, 212.50],
  ["M9", 259.66, 5.30], ["M9", 259.66, 12.50], ["M9", 259.66, 19.70], ["M9", 265.06, 5.30], ["M9", 265.06, 12.50], ["M9", 265.06, 19.70],
  ["M9", 259.66, 55.30], ["M9", 259.66, 62.50], ["M9", 259.66, 69.70], ["M9", 265.06, 55.30], ["M9", 265.06, 62.50], ["M9", 265.06, 69.70],
  ["M9", 259.66, 105.30], ["M9", 259.66, 112.50], ["M9", 259.66, 119.70], ["M9", 265.06, 105.30], ["M9", 265.06, 112.50], ["M9", 265.06, 119.70],
  ["M9", 259.66, 155.30], ["M9", 259.66, 162.50], ["M9", 259.66, 169.70], ["M9", 265.06, 155.30], ["M9", 265.06, 162.50], ["M9", 265.06, 169.70],
  ["M9", 259.66, 205.30], ["M9", 259.66, 212.50], ["M9", 265.06, 205.30], ["M9", 265.06, 212.50],
  ["M9", 308.26, 5.30], ["M9", 308.26, 12.50], ["M9", 308.26, 19.70], ["M9", 313.66, 5.30], ["M9", 313.66, 12.50], ["M9", 313.66, 19.70], ["M9", 319.06, 5.30], ["M9", 319.06, 12.50], ["M9", 319.06, 19.70],
  ["M9", 308.26, 55.30], ["M9", 308.26, 62.50], ["M9", 308.26, 69.70], ["M9", 313.66, 55.30], ["M9", 313.66, 62.50], ["M9", 313.66, 69.70], ["M9", 319.06, 55.30], ["M9", 319.06, 62.50], ["M9", 319.06, 69.70],
  ["M9", 308.26, 105.30], ["M9", 308.26, 112.50], ["M9", 308.26, 119.70], ["M9", 313.66, 105.30], ["M9", 313.66, 112.50], ["M9", 313.66, 119.70], ["M9", 319.06, 105.30], ["M9", 319.06, 112.50], ["M9", 319.06, 119.70],
  ["M9", 308.26, 155.30], ["M9", 308.26, 162.50], ["M9", 308.26, 169.70], ["M9", 313.66, 155.30], ["M9", 313.66, 162.50], ["M9", 313.66, 169.70], ["M9", 319.06, 155.30], ["M9", 319.06, 162.50], ["M9", 319.06, 169.70],
  ["M9", 308.26, 205.30], ["M9", 308.26, 212.50], ["M9", 313.66, 205.30], ["M9", 313.66, 212.50], ["M9", 319.06, 205.30], ["M9", 319.06, 212.50],
]
sources.VSS = [
  ["M9", 35.56, 30.30], ["M9", 35.56, 37.50], ["M9", 35.56, 44.70], ["M9", 40.96, 30.30], ["M9", 40.96, 37.50], ["M9", 40.96, 44.70],
  ["M9", 35.56, 80.30], ["M9", 35.56, 87.50], ["M9", 35.56, 94.70], ["M9", 40.96, 80.30], ["M9", 40.96, 87.50], ["M9", 40.96, 94.70],
  ["M9", 35.56, 130.30], ["M9", 35.56, 137.50], ["M9", 35.56, 144.70], ["M9", 40.96, 130.30], ["M9", 40.96, 137.50], ["M9", 40.96, 144.70],
  ["M9", 35.56, 180.30], ["M9", 35.56, 187.50], ["M9", 35.56, 194.70], ["M9", 40.96, 180.30], ["M9", 40.96, 187.50], ["M9", 40.96, 194.70],
  ["M9", 84.16, 30.30], ["M9", 84.16, 37.50], ["M9", 84.16, 44.70], ["M9", 89.56, 30.30], ["M9", 89.56, 37.50], ["M9", 89.56, 44.70],
  ["M9", 84.16, 80.30], ["M9", 84.16, 87.50], ["M9", 84.16, 94.70], ["M9", 89.56, 80.30], ["M9", 89.56, 87.50], ["M9", 89.56, 94.70],
  ["M9", 84.16, 130.30], ["M9", 84.16, 137.50], ["M9", 84.16, 144.70], ["M9", 89.56, 130.30], ["M9", 89.56, 137.50], ["M9", 89.56, 144.70],
  ["M9", 84.16, 180.30], ["M9", 84.16, 187.50], ["M9", 84.16, 194.70], ["M9", 89.56, 180.30], ["M9", 89.56, 187.50], ["M9", 89.56, 194.70],
  ["M9", 132.76, 30.30], ["M9", 132.76, 37.50], ["M9", 132.76, 44.70], ["M9", 138.16, 30.30], ["M9", 138.16, 37.50], ["M9", 138.16, 44.70], ["M9", 143.56, 30.30], ["M9", 143.56, 37.50], ["M9", 143.56, 44.70],
  ["M9", 132.76, 80.30], ["M9", 132.76, 87.50], ["M9", 132.76, 94.70], ["M9", 138.16, 80.30], ["M9", 138.16, 87.50], ["M9", 138.16, 94.70], ["M9", 143.56, 80.30], ["M9", 143.56, 87.50], ["M9", 143.56, 94.70],
  ["M9", 132.76, 130.30], ["M9", 132.76, 137.50], ["M9", 132.76, 144.70], ["M9", 138.16, 130.30], ["M9", 138.16, 137.50], ["M9", 138.16, 144.70], ["M9", 143.56, 130.30], ["M9", 143.56, 137.50], ["M9", 143.56, 144.70],
  ["M9", 132.76, 180.30], ["M9", 132.76, 187.50], ["M9", 132.76, 194.70], ["M9", 138.16, 180.30], ["M9", 138.16, 187.50], ["M9", 138.16, 194.70], ["M9", 143.56, 180.30], ["M9", 143.56, 187.50], ["M9", 143.56, 194.70],
  ["M9", 181.36, 30.30], ["M9", 181.36, 37.50], ["M9", 181.36, 44.70], ["M9", 186.76, 30.30], ["M9", 186.76, 37.50], ["M9", 186.76, 44.70], ["M9", 192.16, 30.30], ["M9", 192.16, 37.50], ["M9", 192.16, 44.70],
  ["M9", 181.36, 80.30], ["M9", 181.36, 87.50], ["M9", 181.36, 94.70], ["M9", 186.76, 80.30], ["M9", 186.76, 87.50], ["M9", 186.76, 94.70], ["M9", 192.16, 80.30], ["M9", 192.16, 87.50], ["M9", 192.16, 94.70],
  ["M9", 181.36, 130.30], ["M9", 181.36, 137.50], ["M9", 181.36, 144.70], ["M9", 186.76, 130.30], ["M9", 186.76, 137.50], ["M9", 186.76, 144.70], ["M9", 192.16, 130.30], ["M9", 192.16, 137.50], ["M9", 192.16, 144.70],
  ["M9", 181.36, 180.30], ["M9", 181.36, 187.50], ["M9", 181.36, 194.70], ["M9", 186.76, 180.30], ["M9", 186.76, 187.50], ["M9", 186.76, 194.70], ["M9", 192.16, 180.30], ["M9", 192.16, 187.50], ["M9", 192.16, 194.70],
  ["M9", 235.36, 30.30], ["M9", 235.36, 37.50], ["M9", 235.36, 44.70], ["M9", 240.76, 30.30], ["M9", 240.76, 37.50], ["M9", 240.76, 44.70],
  ["M9", 235.36, 80.30], ["M9", 235.36, 87.50], ["M9", 235.36, 94.70], ["M9", 240.76, 80.30], ["M9", 240.76, 87.50], ["M9", 240.76, 94.70],
  ["M9", 235.36, 130.30], ["M9", 235.36, 137.50], ["M9", 235.36, 144.70], ["M9", 240.76, 130.30], ["M9", 240.76, 137.50], ["M9", 240.76, 144.70],
  ["M9", 235.36, 180.30], ["M9", 235.36, 187.50], ["M9", 235.36, 194.70], ["M9", 240.76, 180.30], ["M9", 240.76, 187.50], ["M9", 240.76, 194.70],
  ["M9", 283.96, 30.30], ["M9", 283.96, 37.50], ["M9", 283.96, 44.70], ["M9", 289.36, 30.30], ["M9", 289.36, 37.50], ["M9", 289.36, 44.70],
  ["M9", 283.96, 80.30], ["M9", 283.96, 87.50], ["M9", 283.96, 94.70], ["M9", 289.36, 80.30], ["M9", 289.36, 87.50], ["M9", 289.36, 94.70],
  ["M9", 283.96, 130.30], ["M9", 283.96, 137.50], ["M9", 283.96, 144.70], ["M9", 289.36, 130.30], ["M9", 289.36, 137.50], ["M9", 289.36, 144.70],
  ["M9", 283.96, 180.30], ["M9", 283.96, 187.50], ["M9", 283.96, 194.70], ["M9", 289.36, 180.30], ["M9", 289.36, 187.50], ["M9", 289.36, 194.70],
  ["M9", 332.56, 30.30], ["M9", 332.56, 37.50], ["M9", 332.56, 44.70], ["M9", 337.96, 30.30], ["M9", 337.96, 37.50], ["M9", 337.96, 44.70], ["M9", 343.36, 30.30], ["M9", 343.36, 37.50], ["M9", 343.36, 44.70],
  ["M9", 332.56, 80.30], ["M9", 332.56, 87.50], ["M9", 332.56, 94.70], ["M9", 337.96, 80.30], ["M9", 337.96, 87.50], ["M9", 337.96, 94.70], ["M9", 343.36, 80.30], ["M9", 343.36, 87.50], ["M9", 343.36, 94.70],
  ["M9", 332.56, 130.30], ["M9", 332.56, 137.50], ["M9", 332.56, 144.70], ["M9", 337.96, 130.30], ["M9", 337.96, 137.50], ["M9", 337.96, 144.70], ["M9", 343.36, 130.30], ["M9", 343.36, 137.50], ["M9", 343.36, 144.70],
  ["M9", 332.56, 180.30], ["M9", 332.56, 187.50], ["M9", 332.56, 194.70], ["M9", 337.96, 180.30], ["M9", 337.96, 187.50], ["M9", 337.96, 194.70], ["M9", 343.36, 180.30], ["M9", 343.36, 187.50], ["M9", 343.36, 194.70],
]

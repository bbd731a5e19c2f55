# ohp_port: the port partition, hardened once and placed four times
include = "signoff/ohp_port.limits.toml"
design = "designs/ohp_port.json"

# Folders can be another build's (-D build=OTHER), and the layout folder
# another one's, such as the ECO demonstration's (-D layout=build/ohp_port/eco_demo).
[vars]
build = "build"
layout = "$build/ohp_port/layout"

[files]
synth = "$build/ohp_port/synth/ohp_port.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ohp_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ohp_port_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ohp_port_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register for a scan register and stitches two chains between scan_in and scan_out, which the RTL ties low"

# Register bus bits that no port register writes
[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the port registers have writable fields in bits 4 to 0 and 20 to 8 only (the specification's port register table), and the bus is 32 bits wide for reads"

# Port budgets: the partition's share of the top's paths, from the
# architecture's timing budgets. Scan test keeps the functional budgets.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.45]

[[timing.port]]
name = "dsc_*"
output_ns = [0.0, 6.05]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "pm_*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "ev_*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 5.0]

# Scan pins: the die's 20 ns in shift, with 5 ns for the top's wires
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

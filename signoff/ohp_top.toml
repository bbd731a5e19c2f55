# ohp_top: the top level, with the four port partitions as hardened blocks
include = "signoff/ohp_top.limits.toml"
design = "design.json"
# DRC of the 6.4 mm2 die with the extra rules runs past the default time-outs
patience = 4

# Folders can be another build's: -D build=OTHER sets all of them.
[vars]
build = "build"
partition_views = "$build/ohp_port/layout"

[files]
synth = "$build/ohp_top/synth/ohp_top.v"
def = "$build/ohp_top/layout/final.def"
gds = "$build/ohp_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ohp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ohp_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ohp_top_mbist.sdc"]

# Feed points: the taps that the grid stage prints, three points across
# each tap's pin on TopMetal2 at the die edge, 4 um apart
[power]
sources.VDD = [
    ["TopMetal2", 351.62, 4.00],
    ["TopMetal2", 355.62, 4.00],
    ["TopMetal2", 359.62, 4.00],
    ["TopMetal2", 880.82, 4.00],
    ["TopMetal2", 884.82, 4.00],
    ["TopMetal2", 888.82, 4.00],
    ["TopMetal2", 1746.98, 4.00],
    ["TopMetal2", 1750.98, 4.00],
    ["TopMetal2", 1754.98, 4.00],
    ["TopMetal2", 790.67, 1421.06],
    ["TopMetal2", 794.67, 1421.06],
    ["TopMetal2", 798.67, 1421.06],
    ["TopMetal2", 2271.96, 1421.06],
    ["TopMetal2", 2275.96, 1421.06],
    ["TopMetal2", 2279.96, 1421.06],
    ["TopMetal2", 3741.77, 1421.06],
    ["TopMetal2", 3745.77, 1421.06],
    ["TopMetal2", 3749.77, 1421.06],
]
sources.VDD_SW = [
    ["TopMetal2", 2537.06, 4.00],
    ["TopMetal2", 2541.06, 4.00],
    ["TopMetal2", 2545.06, 4.00],
    ["TopMetal2", 3066.26, 4.00],
    ["TopMetal2", 3070.26, 4.00],
    ["TopMetal2", 3074.26, 4.00],
    ["TopMetal2", 3630.02, 4.00],
    ["TopMetal2", 3634.02, 4.00],
    ["TopMetal2", 3638.02, 4.00],
    ["TopMetal2", 4159.22, 4.00],
    ["TopMetal2", 4163.22, 4.00],
    ["TopMetal2", 4167.22, 4.00],
]
sources.VSS = [
    ["TopMetal2", 389.42, 4.00],
    ["TopMetal2", 393.42, 4.00],
    ["TopMetal2", 397.42, 4.00],
    ["TopMetal2", 918.62, 4.00],
    ["TopMetal2", 922.62, 4.00],
    ["TopMetal2", 926.62, 4.00],
    ["TopMetal2", 1784.78, 4.00],
    ["TopMetal2", 1788.78, 4.00],
    ["TopMetal2", 1792.78, 4.00],
    ["TopMetal2", 2499.26, 4.00],
    ["TopMetal2", 2503.26, 4.00],
    ["TopMetal2", 2507.26, 4.00],
    ["TopMetal2", 3104.06, 4.00],
    ["TopMetal2", 3108.06, 4.00],
    ["TopMetal2", 3112.06, 4.00],
    ["TopMetal2", 3667.82, 4.00],
    ["TopMetal2", 3671.82, 4.00],
    ["TopMetal2", 3675.82, 4.00],
    ["TopMetal2", 4197.02, 4.00],
    ["TopMetal2", 4201.02, 4.00],
    ["TopMetal2", 4205.02, 4.00],
    ["TopMetal2", 692.37, 1421.06],
    ["TopMetal2", 696.37, 1421.06],
    ["TopMetal2", 700.37, 1421.06],
    ["TopMetal2", 2222.57, 1421.06],
    ["TopMetal2", 2226.57, 1421.06],
    ["TopMetal2", 2230.57, 1421.06],
    ["TopMetal2", 3643.47, 1421.06],
    ["TopMetal2", 3647.47, 1421.06],
    ["TopMetal2", 3651.47, 1421.06],
]

# The die's workload power at the typical corner, the partitions included:
# at least 10% below the 130.0 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 117.0

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The port partition, from its own layout. The placed views serve the
# early check; a whole run takes the routed ones with
# -D partition_views=build/ohp_port/layout/routed.
[[macro]]
name = "ohp_port"
lef = "$partition_views/ohp_port.lef"
gds = "$build/ohp_port/layout/final.gds"
report = "$build/signoff/ohp_port.full/report.json"
lib = { slow = "$partition_views/ohp_port_slow.lib", typical = "$partition_views/ohp_port_typ.lib", fast = "$partition_views/ohp_port_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register for a scan register and stitches the top's three chains and the partitions' eight to scan_in and scan_out, which the RTL ties low"

# Clock domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "APB request level into clk_core, two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.core_ready"]
reason = "core acknowledge and readiness levels into pclk, two-flop synchronizer u_core_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.release_q"]
reason = "release of the core reset synchronizer into pclk, two-flop synchronizer u_core_release_sync, reset by presetn alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "interrupt level into pclk, two-flop synchronizer u_irq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
reason = "holding registers, loaded before the request rises and copied by clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_rdata", "u_apb_bridge.answer_slverr"]
reason = "answer registers, loaded before the acknowledge rises and read by pclk only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives every reset from the pins, in step with the scan clocks"

# Port budgets in scan test: the functional ones
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "dsc*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "sel_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "bus_in*"
modes = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "bus_out*"
modes = ["shift"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

# Test pins: half a core period in functional modes, the tester's 20 ns
# in scan test
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

# The tester reads scan_out only while shifting; in the other modes it
# keeps a bound with a small outside delay, because port 3's chain end
# crosses the die.
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

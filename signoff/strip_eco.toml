# -----------------------------------------------------------------------------
# strip_eco.toml : sign-off of the strip with the release 1.1 group
# -----------------------------------------------------------------------------

include = "signoff/strip.limits.toml"
design  = "designs/strip_eco.json"

# rdo_clk is core_clk divided by two outside the strip, and the SDC times the
# two together.
related_clocks = [["core_clk", "rdo_clk"]]

# =============================================================================
# Files
# =============================================================================

# The strip's own netlist and layout are copies of release 1.0's. Its GDS
# is merged again with the ECO's group, whose views the strip's timing reads.
[vars]
strip_build = "build/eco/strip"
group_build = "build/eco/group"

[files]
synth = "$strip_build/synth/synth.v"
def   = "$strip_build/final.def"
gds   = "$strip_build/final.gds"

# =============================================================================
# ECO start
# =============================================================================

# The released strip's routed netlist stands as the start. The strip's
# database itself is a copy of the release's, which make holds to the
# release's checksums before sign-off.
[frozen]
start  = "build/strip/final.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "release 1.1 changes the group alone, and the strip takes its new GDS and timing views"

# The three fixed cases, from the bench (specification, section 11)
[[goal]]
figure = "bench_train_missed"
max    = 0

[[goal]]
figure = "bench_pileup_second_error"
max    = 0.1

[[goal]]
figure = "bench_midway_error"
max    = 0.1

[[goal]]
figure = "bench_midway_spurious"
max    = 0

# =============================================================================
# Macros
# =============================================================================

# Event buffer here, sample rings in each group
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Templates in each group
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Hardened group partition
[[macro]]
name   = "brambling_group"
lef    = "$group_build/views/brambling_group.lef"
gds    = "$group_build/views/brambling_group.gds"
report = "build/eco/signoff/group/report.json"

[macro.lib]
slow    = "$group_build/views/brambling_group_slow.lib"
typical = "$group_build/views/brambling_group_typical.lib"
fast    = "$group_build/views/brambling_group_fast.lib"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/strip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/strip_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Event and register ports keep their functional budgets in shift
[[timing.port]]
name      = ["evt_data", "evt_valid", "evt_ready"]
modes     = ["shift"]
input_ns  = [1.0, 8.0]
output_ns = [-0.8, 7.8]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["shift"]
input_ns  = [2.0, 20.0]
output_ns = [2.0, 20.0]

# Scan chains in shift, from and to the chip's test pads
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# One driver and one load for every block-to-block port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches of the chains: after the head register of each group
# chain's link, and where chain 9 passes from rdo_clk to cfg_clk
[[allow]]
what   = "latch"
names  = ["u_scan_link*.u_lockup.u_latch", "scan_lockup*"]
reason = "lockup latches of the scan chains, open while their clock is low, which hand a bit to the next tree half a period later"

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "other"
from   = ["smp_rst_n*", "core_rst_n"]
to     = ["u_group*.smp_rst_n", "u_group*.core_rst_n"]
reason = "each group releases its resets through its own reset synchronizers, proved at its level"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rdo_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = """\
  each reset is released through the two-stage reset synchronizer of its own domain. \
  The register port's request toggle is cleared by u_toggle_reset, a cfg_clk reset \
  synchronizer fed with core_rst_n | cfg_rst_n, which asserts only while both resets \
  are low, so a one-sided reset leaves the toggle alone. A runt on that OR, where one \
  reset ends as the other starts, clears the toggle by the next cfg_clk edge at the \
  latest, while the front end launches nothing because it is in reset or sees the core \
  stopped. The core's answer toggle follows the synchronized request toggle through the \
  core reset and for 11 core_clk cycles after it ends (two release stages, two \
  synchronizer stages and eight more), more than 95 ns at 115 MHz. The cleared \
  toggle reaches it within one cfg_clk and three core_clk periods, 76 ns plus wire \
  delays, so the two toggles stay matched and neither side sees an edge."""

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rdo_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers are bypassed and the tester holds the resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.request_toggle", "u_reg_bridge.answer_toggle",
          "u_reg_bridge.core_running"]
reason = "register port request and acknowledge toggles, and the core's running flag"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.request_write", "u_reg_frontend.request_addr",
          "u_reg_frontend.request_wdata"]
reason = "request payload, held on cfg_clk from the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.answer_rdata"]
reason = "read data, held on core_clk from the acknowledge toggle until the next request"

[[crossing]]
scheme = "other"
from   = ["u_scan_link*.u_lockup.u_latch"]
to     = ["u_group*.scan_in"]
modes  = ["func"]
reason = "a head register's lockup latch feeds the first flop of a group's smp_clk chain, which takes it only in shift, when scan_clk drives both"

[[crossing]]
scheme = "other"
from   = ["u_tclr_sequencer.tclr_halt", "u_tclr_sequencer.tclr_req"]
to     = ["u_group*.tclr_halt", "u_group*.tclr_req"]
reason = "time-clear halt level and load toggle, synchronized inside each group and proved at its level"

# =============================================================================
# Power
# =============================================================================

# The TopMetal2 straps run the length of the strip, 75.6 um apart, and are
# fed at their west and east ends.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal2",    1.00,   61.58], ["TopMetal2", 7820.12,   61.58], ["TopMetal2",    1.00,  137.18], ["TopMetal2", 7820.12,  137.18],
  ["TopMetal2",    1.00,  212.78], ["TopMetal2", 7820.12,  212.78], ["TopMetal2",    1.00,  288.38], ["TopMetal2", 7820.12,  288.38],
  ["TopMetal2",    1.00,  363.98], ["TopMetal2", 7820.12,  363.98], ["TopMetal2",    1.00,  439.58], ["TopMetal2", 7820.12,  439.58],
  ["TopMetal2",    1.00,  515.18], ["TopMetal2", 7820.12,  515.18], ["TopMetal2",    1.00,  590.78], ["TopMetal2", 7820.12,  590.78],
  ["TopMetal2",    1.00,  666.38], ["TopMetal2", 7820.12,  666.38], ["TopMetal2",    1.00,  741.98], ["TopMetal2", 7820.12,  741.98],
  ["TopMetal2",    1.00,  817.58], ["TopMetal2", 7820.12,  817.58], ["TopMetal2",    1.00,  893.18], ["TopMetal2", 7820.12,  893.18],
  ["TopMetal2",    1.00,  968.78], ["TopMetal2", 7820.12,  968.78], ["TopMetal2",    1.00, 1044.38], ["TopMetal2", 7820.12, 1044.38],
  ["TopMetal2",    1.00, 1119.98], ["TopMetal2", 7820.12, 1119.98], ["TopMetal2",    1.00, 1195.58], ["TopMetal2", 7820.12, 1195.58],
  ["TopMetal2",    1.00, 1271.18], ["TopMetal2", 7820.12, 1271.18], ["TopMetal2",    1.00, 1346.78], ["TopMetal2", 7820.12, 1346.78],
]
sources.VSS = [
  ["TopMetal2",    1.00,   23.78], ["TopMetal2", 7820.12,   23.78], ["TopMetal2",    1.00,   99.38], ["TopMetal2", 7820.12,   99.38],
  ["TopMetal2",    1.00,  174.98], ["TopMetal2", 7820.12,  174.98], ["TopMetal2",    1.00,  250.58], ["TopMetal2", 7820.12,  250.58],
  ["TopMetal2",    1.00,  326.18], ["TopMetal2", 7820.12,  326.18], ["TopMetal2",    1.00,  401.78], ["TopMetal2", 7820.12,  401.78],
  ["TopMetal2",    1.00,  477.38], ["TopMetal2", 7820.12,  477.38], ["TopMetal2",    1.00,  552.98], ["TopMetal2", 7820.12,  552.98],
  ["TopMetal2",    1.00,  628.58], ["TopMetal2", 7820.12,  628.58], ["TopMetal2",    1.00,  704.18], ["TopMetal2", 7820.12,  704.18],
  ["TopMetal2",    1.00,  779.78], ["TopMetal2", 7820.12,  779.78], ["TopMetal2",    1.00,  855.38], ["TopMetal2", 7820.12,  855.38],
  ["TopMetal2",    1.00,  930.98], ["TopMetal2", 7820.12,  930.98], ["TopMetal2",    1.00, 1006.58], ["TopMetal2", 7820.12, 1006.58],
  ["TopMetal2",    1.00, 1082.18], ["TopMetal2", 7820.12, 1082.18], ["TopMetal2",    1.00, 1157.78], ["TopMetal2", 7820.12, 1157.78],
  ["TopMetal2",    1.00, 1233.38], ["TopMetal2", 7820.12, 1233.38], ["TopMetal2",    1.00, 1308.98], ["TopMetal2", 7820.12, 1308.98],
  ["TopMetal2",    1.00, 1384.58], ["TopMetal2", 7820.12, 1384.58],
]

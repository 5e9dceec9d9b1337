# -----------------------------------------------------------------------------
# group_lp.toml : sign-off of the group of release 1.3
# -----------------------------------------------------------------------------

include = "signoff/group.limits.toml"
design  = "designs/group_lp.json"

# =============================================================================
# Files
# =============================================================================

# Release 1.3's own layout of the release 1.1 RTL with the power patch
[vars]
group_build = "build/lp/group"

[files]
synth = "$group_build/synth/synth.v"
def   = "$group_build/final.def"
gds   = "$group_build/final.gds"

# =============================================================================
# Drop-in frame
# =============================================================================

# Release 1.3 takes release 1.1's place in the strip: same outline, ports,
# pin shapes and pin order.
[frozen]
start  = "build/eco/group/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a drop-in derivative of release 1.1 and keeps its frame; only the cells inside it are laid out anew"

# =============================================================================
# Function targets
# =============================================================================

# The three fixed cases of release 1.1, from the bench (specification,
# section 11)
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

# Workload power of the locked bench at the release clocks, 15 % below
# release 1.1 (run r05-eco)
[[goal]]
figure = "power_mw"
max    = 27.29

# =============================================================================
# Macros
# =============================================================================

# Sample rings
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Templates
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/group_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Samples, against smp_clk at the pin
[[timing.port]]
name     = ["smp_data", "smp_ovr"]
modes    = ["func"]
input_ns = [1.0, 4.5]
against  = "pin"

# Event link, configuration bus and time-clear, shared with the strip top
[[timing.port]]
name      = ["link_ready", "cbus_req", "cbus_write", "cbus_addr", "cbus_wdata",
             "tclr_halt", "tclr_req", "link_data", "link_trigger", "link_last",
             "link_valid", "link_horizon", "link_horizon_valid", "cbus_ack",
             "cbus_rdata", "tclr_ack", "tclr_idle", "smp_alive"]
input_ns  = [0.0, 5.0]
output_ns = [-0.3, 5.5]

# Scan inputs, idle in functional mode, with the link inputs' budget
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 5.0]

# Scan chains in shift, between lockup latches and tail registers of the strip
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [-0.3, 15.0]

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

# The chains end in lockup latches for the strip's tail registers
[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches at the ends of the scan chains, open while their clock is low, which hand the last bit to a tail register of the strip"

# =============================================================================
# Constant outputs
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["link_data[57]", "link_data[62]", "link_data[63]"]
reason = "the link carries the local channel (2'b00, c) in bits 63:60 and the coincidence bit 57 at 0; the strip writes the global channel and the coincidence bit"

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["smp_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "each reset is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["smp_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers are bypassed and the tester holds the resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["tclr_halt"]
to     = ["u_control.u_halt_sync.stage1"]
modes  = ["func"]
reason = "time-clear halt level from a core_clk register of the strip"

[[crossing]]
scheme = "synchroniser"
from   = ["tclr_req"]
to     = ["u_counter.u_request_sync.stage1"]
modes  = ["func"]
reason = "time-clear load toggle from a core_clk register of the strip"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_counter.count_gray", "u_arbiter.lost_gray",
          "u_regs.update_toggle", "u_regs.update_taken", "u_counter.load_done[2]",
          "u_control.halt_history[3]", "u_control.link_horizon_valid", "u_control.smp_ready",
          "u_control.core_ready"]
reason = "Gray-coded pointers and counts, handshake toggles and level flags"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].entry"]
reason = "trigger FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.control_enable", "u_regs.g_cfd[*].word", "u_regs.baseline_shift",
          "u_regs.baseline_gate"]
reason = "sample-domain settings, held in core_clk registers and taken over on the synchronized update toggle"

[[crossing]]
scheme = "other"
from   = ["u_regs.start"]
to     = ["u_counter.count"]
reason = "START is written before a time-clear and held, and is loaded on the synchronized edge of the strip's load toggle (tclr_req)"

# =============================================================================
# Power
# =============================================================================

# The group's TopMetal1 straps are its supply pins. At the strip, TopMetal2
# straps of the same net cross them every 75.6 um and feed them there. The
# group stands 15.12 um above the strip's origin, which puts the first VDD
# crossing at 46.46 um and the first VSS crossing at 8.66 um. The points
# come from scripts/power_sources.py on the two levels' grids.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1",   56.20,   46.46], ["TopMetal1",  131.80,   46.46], ["TopMetal1",  207.40,   46.46], ["TopMetal1",  283.00,   46.46], ["TopMetal1",  358.60,   46.46],
  ["TopMetal1",  434.20,   46.46], ["TopMetal1",  509.80,   46.46], ["TopMetal1",  585.40,   46.46], ["TopMetal1",  661.00,   46.46], ["TopMetal1",  736.60,   46.46],
  ["TopMetal1",  812.20,   46.46], ["TopMetal1",  887.80,   46.46], ["TopMetal1",  963.40,   46.46], ["TopMetal1", 1039.00,   46.46], ["TopMetal1", 1114.60,   46.46],
  ["TopMetal1", 1190.20,   46.46], ["TopMetal1", 1265.80,   46.46], ["TopMetal1", 1341.40,   46.46], ["TopMetal1", 1417.00,   46.46], ["TopMetal1", 1492.60,   46.46],
  ["TopMetal1", 1568.20,   46.46], ["TopMetal1", 1643.80,   46.46], ["TopMetal1", 1719.40,   46.46], ["TopMetal1", 1795.00,   46.46], ["TopMetal1", 1870.60,   46.46],
  ["TopMetal1",   56.20,  122.06], ["TopMetal1",  131.80,  122.06], ["TopMetal1",  207.40,  122.06], ["TopMetal1",  283.00,  122.06], ["TopMetal1",  358.60,  122.06],
  ["TopMetal1",  434.20,  122.06], ["TopMetal1",  509.80,  122.06], ["TopMetal1",  585.40,  122.06], ["TopMetal1",  661.00,  122.06], ["TopMetal1",  736.60,  122.06],
  ["TopMetal1",  812.20,  122.06], ["TopMetal1",  887.80,  122.06], ["TopMetal1",  963.40,  122.06], ["TopMetal1", 1039.00,  122.06], ["TopMetal1", 1114.60,  122.06],
  ["TopMetal1", 1190.20,  122.06], ["TopMetal1", 1265.80,  122.06], ["TopMetal1", 1341.40,  122.06], ["TopMetal1", 1417.00,  122.06], ["TopMetal1", 1492.60,  122.06],
  ["TopMetal1", 1568.20,  122.06], ["TopMetal1", 1643.80,  122.06], ["TopMetal1", 1719.40,  122.06], ["TopMetal1", 1795.00,  122.06], ["TopMetal1", 1870.60,  122.06],
  ["TopMetal1",   56.20,  197.66], ["TopMetal1",  131.80,  197.66], ["TopMetal1",  207.40,  197.66], ["TopMetal1",  283.00,  197.66], ["TopMetal1",  358.60,  197.66],
  ["TopMetal1",  434.20,  197.66], ["TopMetal1",  509.80,  197.66], ["TopMetal1",  585.40,  197.66], ["TopMetal1",  661.00,  197.66], ["TopMetal1",  736.60,  197.66],
  ["TopMetal1",  812.20,  197.66], ["TopMetal1",  887.80,  197.66], ["TopMetal1",  963.40,  197.66], ["TopMetal1", 1039.00,  197.66], ["TopMetal1", 1114.60,  197.66],
  ["TopMetal1", 1190.20,  197.66], ["TopMetal1", 1265.80,  197.66], ["TopMetal1", 1341.40,  197.66], ["TopMetal1", 1417.00,  197.66], ["TopMetal1", 1492.60,  197.66],
  ["TopMetal1", 1568.20,  197.66], ["TopMetal1", 1643.80,  197.66], ["TopMetal1", 1719.40,  197.66], ["TopMetal1", 1795.00,  197.66], ["TopMetal1", 1870.60,  197.66],
  ["TopMetal1",   56.20,  273.26], ["TopMetal1",  131.80,  273.26], ["TopMetal1",  207.40,  273.26], ["TopMetal1",  283.00,  273.26], ["TopMetal1",  358.60,  273.26],
  ["TopMetal1",  434.20,  273.26], ["TopMetal1",  509.80,  273.26], ["TopMetal1",  585.40,  273.26], ["TopMetal1",  661.00,  273.26], ["TopMetal1",  736.60,  273.26],
  ["TopMetal1",  812.20,  273.26], ["TopMetal1",  887.80,  273.26], ["TopMetal1",  963.40,  273.26], ["TopMetal1", 1039.00,  273.26], ["TopMetal1", 1114.60,  273.26],
  ["TopMetal1", 1190.20,  273.26], ["TopMetal1", 1265.80,  273.26], ["TopMetal1", 1341.40,  273.26], ["TopMetal1", 1417.00,  273.26], ["TopMetal1", 1492.60,  273.26],
  ["TopMetal1", 1568.20,  273.26], ["TopMetal1", 1643.80,  273.26], ["TopMetal1", 1719.40,  273.26], ["TopMetal1", 1795.00,  273.26], ["TopMetal1", 1870.60,  273.26],
  ["TopMetal1",   56.20,  348.86], ["TopMetal1",  131.80,  348.86], ["TopMetal1",  207.40,  348.86], ["TopMetal1",  283.00,  348.86], ["TopMetal1",  358.60,  348.86],
  ["TopMetal1",  434.20,  348.86], ["TopMetal1",  509.80,  348.86], ["TopMetal1",  585.40,  348.86], ["TopMetal1",  661.00,  348.86], ["TopMetal1",  736.60,  348.86],
  ["TopMetal1",  812.20,  348.86], ["TopMetal1",  887.80,  348.86], ["TopMetal1",  963.40,  348.86], ["TopMetal1", 1039.00,  348.86], ["TopMetal1", 1114.60,  348.86],
  ["TopMetal1", 1190.20,  348.86], ["TopMetal1", 1265.80,  348.86], ["TopMetal1", 1341.40,  348.86], ["TopMetal1", 1417.00,  348.86], ["TopMetal1", 1492.60,  348.86],
  ["TopMetal1", 1568.20,  348.86], ["TopMetal1", 1643.80,  348.86], ["TopMetal1", 1719.40,  348.86], ["TopMetal1", 1795.00,  348.86], ["TopMetal1", 1870.60,  348.86],
  ["TopMetal1",   56.20,  424.46], ["TopMetal1",  131.80,  424.46], ["TopMetal1",  207.40,  424.46], ["TopMetal1",  283.00,  424.46], ["TopMetal1",  358.60,  424.46],
  ["TopMetal1",  434.20,  424.46], ["TopMetal1",  509.80,  424.46], ["TopMetal1",  585.40,  424.46], ["TopMetal1",  661.00,  424.46], ["TopMetal1",  736.60,  424.46],
  ["TopMetal1",  812.20,  424.46], ["TopMetal1",  887.80,  424.46], ["TopMetal1",  963.40,  424.46], ["TopMetal1", 1039.00,  424.46], ["TopMetal1", 1114.60,  424.46],
  ["TopMetal1", 1190.20,  424.46], ["TopMetal1", 1265.80,  424.46], ["TopMetal1", 1341.40,  424.46], ["TopMetal1", 1417.00,  424.46], ["TopMetal1", 1492.60,  424.46],
  ["TopMetal1", 1568.20,  424.46], ["TopMetal1", 1643.80,  424.46], ["TopMetal1", 1719.40,  424.46], ["TopMetal1", 1795.00,  424.46], ["TopMetal1", 1870.60,  424.46],
  ["TopMetal1",   56.20,  500.06], ["TopMetal1",  131.80,  500.06], ["TopMetal1",  207.40,  500.06], ["TopMetal1",  283.00,  500.06], ["TopMetal1",  358.60,  500.06],
  ["TopMetal1",  434.20,  500.06], ["TopMetal1",  509.80,  500.06], ["TopMetal1",  585.40,  500.06], ["TopMetal1",  661.00,  500.06], ["TopMetal1",  736.60,  500.06],
  ["TopMetal1",  812.20,  500.06], ["TopMetal1",  887.80,  500.06], ["TopMetal1",  963.40,  500.06], ["TopMetal1", 1039.00,  500.06], ["TopMetal1", 1114.60,  500.06],
  ["TopMetal1", 1190.20,  500.06], ["TopMetal1", 1265.80,  500.06], ["TopMetal1", 1341.40,  500.06], ["TopMetal1", 1417.00,  500.06], ["TopMetal1", 1492.60,  500.06],
  ["TopMetal1", 1568.20,  500.06], ["TopMetal1", 1643.80,  500.06], ["TopMetal1", 1719.40,  500.06], ["TopMetal1", 1795.00,  500.06], ["TopMetal1", 1870.60,  500.06],
  ["TopMetal1",   56.20,  575.66], ["TopMetal1",  131.80,  575.66], ["TopMetal1",  207.40,  575.66], ["TopMetal1",  283.00,  575.66], ["TopMetal1",  358.60,  575.66],
  ["TopMetal1",  434.20,  575.66], ["TopMetal1",  509.80,  575.66], ["TopMetal1",  585.40,  575.66], ["TopMetal1",  661.00,  575.66], ["TopMetal1",  736.60,  575.66],
  ["TopMetal1",  812.20,  575.66], ["TopMetal1",  887.80,  575.66], ["TopMetal1",  963.40,  575.66], ["TopMetal1", 1039.00,  575.66], ["TopMetal1", 1114.60,  575.66],
  ["TopMetal1", 1190.20,  575.66], ["TopMetal1", 1265.80,  575.66], ["TopMetal1", 1341.40,  575.66], ["TopMetal1", 1417.00,  575.66], ["TopMetal1", 1492.60,  575.66],
  ["TopMetal1", 1568.20,  575.66], ["TopMetal1", 1643.80,  575.66], ["TopMetal1", 1719.40,  575.66], ["TopMetal1", 1795.00,  575.66], ["TopMetal1", 1870.60,  575.66],
  ["TopMetal1",   56.20,  651.26], ["TopMetal1",  131.80,  651.26], ["TopMetal1",  207.40,  651.26], ["TopMetal1",  283.00,  651.26], ["TopMetal1",  358.60,  651.26],
  ["TopMetal1",  434.20,  651.26], ["TopMetal1",  509.80,  651.26], ["TopMetal1",  585.40,  651.26], ["TopMetal1",  661.00,  651.26], ["TopMetal1",  736.60,  651.26],
  ["TopMetal1",  812.20,  651.26], ["TopMetal1",  887.80,  651.26], ["TopMetal1",  963.40,  651.26], ["TopMetal1", 1039.00,  651.26], ["TopMetal1", 1114.60,  651.26],
  ["TopMetal1", 1190.20,  651.26], ["TopMetal1", 1265.80,  651.26], ["TopMetal1", 1341.40,  651.26], ["TopMetal1", 1417.00,  651.26], ["TopMetal1", 1492.60,  651.26],
  ["TopMetal1", 1568.20,  651.26], ["TopMetal1", 1643.80,  651.26], ["TopMetal1", 1719.40,  651.26], ["TopMetal1", 1795.00,  651.26], ["TopMetal1", 1870.60,  651.26],
  ["TopMetal1",   56.20,  726.86], ["TopMetal1",  131.80,  726.86], ["TopMetal1",  207.40,  726.86], ["TopMetal1",  283.00,  726.86], ["TopMetal1",  358.60,  726.86],
  ["TopMetal1",  434.20,  726.86], ["TopMetal1",  509.80,  726.86], ["TopMetal1",  585.40,  726.86], ["TopMetal1",  661.00,  726.86], ["TopMetal1",  736.60,  726.86],
  ["TopMetal1",  812.20,  726.86], ["TopMetal1",  887.80,  726.86], ["TopMetal1",  963.40,  726.86], ["TopMetal1", 1039.00,  726.86], ["TopMetal1", 1114.60,  726.86],
  ["TopMetal1", 1190.20,  726.86], ["TopMetal1", 1265.80,  726.86], ["TopMetal1", 1341.40,  726.86], ["TopMetal1", 1417.00,  726.86], ["TopMetal1", 1492.60,  726.86],
  ["TopMetal1", 1568.20,  726.86], ["TopMetal1", 1643.80,  726.86], ["TopMetal1", 1719.40,  726.86], ["TopMetal1", 1795.00,  726.86], ["TopMetal1", 1870.60,  726.86],
  ["TopMetal1",   56.20,  802.46], ["TopMetal1",  131.80,  802.46], ["TopMetal1",  207.40,  802.46], ["TopMetal1",  283.00,  802.46], ["TopMetal1",  358.60,  802.46],
  ["TopMetal1",  434.20,  802.46], ["TopMetal1",  509.80,  802.46], ["TopMetal1",  585.40,  802.46], ["TopMetal1",  661.00,  802.46], ["TopMetal1",  736.60,  802.46],
  ["TopMetal1",  812.20,  802.46], ["TopMetal1",  887.80,  802.46], ["TopMetal1",  963.40,  802.46], ["TopMetal1", 1039.00,  802.46], ["TopMetal1", 1114.60,  802.46],
  ["TopMetal1", 1190.20,  802.46], ["TopMetal1", 1265.80,  802.46], ["TopMetal1", 1341.40,  802.46], ["TopMetal1", 1417.00,  802.46], ["TopMetal1", 1492.60,  802.46],
  ["TopMetal1", 1568.20,  802.46], ["TopMetal1", 1643.80,  802.46], ["TopMetal1", 1719.40,  802.46], ["TopMetal1", 1795.00,  802.46], ["TopMetal1", 1870.60,  802.46],
  ["TopMetal1",   56.20,  878.06], ["TopMetal1",  131.80,  878.06], ["TopMetal1",  207.40,  878.06], ["TopMetal1",  283.00,  878.06], ["TopMetal1",  358.60,  878.06],
  ["TopMetal1",  434.20,  878.06], ["TopMetal1",  509.80,  878.06], ["TopMetal1",  585.40,  878.06], ["TopMetal1",  661.00,  878.06], ["TopMetal1",  736.60,  878.06],
  ["TopMetal1",  812.20,  878.06], ["TopMetal1",  887.80,  878.06], ["TopMetal1",  963.40,  878.06], ["TopMetal1", 1039.00,  878.06], ["TopMetal1", 1114.60,  878.06],
  ["TopMetal1", 1190.20,  878.06], ["TopMetal1", 1265.80,  878.06], ["TopMetal1", 1341.40,  878.06], ["TopMetal1", 1417.00,  878.06], ["TopMetal1", 1492.60,  878.06],
  ["TopMetal1", 1568.20,  878.06], ["TopMetal1", 1643.80,  878.06], ["TopMetal1", 1719.40,  878.06], ["TopMetal1", 1795.00,  878.06], ["TopMetal1", 1870.60,  878.06],
]
sources.VSS = [
  ["TopMetal1",   18.40,    8.66], ["TopMetal1",   94.00,    8.66], ["TopMetal1",  169.60,    8.66], ["TopMetal1",  245.20,    8.66], ["TopMetal1",  320.80,    8.66],
  ["TopMetal1",  396.40,    8.66], ["TopMetal1",  472.00,    8.66], ["TopMetal1",  547.60,    8.66], ["TopMetal1",  623.20,    8.66], ["TopMetal1",  698.80,    8.66],
  ["TopMetal1",  774.40,    8.66], ["TopMetal1",  850.00,    8.66], ["TopMetal1",  925.60,    8.66], ["TopMetal1", 1001.20,    8.66], ["TopMetal1", 1076.80,    8.66],
  ["TopMetal1", 1152.40,    8.66], ["TopMetal1", 1228.00,    8.66], ["TopMetal1", 1303.60,    8.66], ["TopMetal1", 1379.20,    8.66], ["TopMetal1", 1454.80,    8.66],
  ["TopMetal1", 1530.40,    8.66], ["TopMetal1", 1606.00,    8.66], ["TopMetal1", 1681.60,    8.66], ["TopMetal1", 1757.20,    8.66], ["TopMetal1", 1832.80,    8.66],
  ["TopMetal1", 1908.40,    8.66], ["TopMetal1",   18.40,   84.26], ["TopMetal1",   94.00,   84.26], ["TopMetal1",  169.60,   84.26], ["TopMetal1",  245.20,   84.26],
  ["TopMetal1",  320.80,   84.26], ["TopMetal1",  396.40,   84.26], ["TopMetal1",  472.00,   84.26], ["TopMetal1",  547.60,   84.26], ["TopMetal1",  623.20,   84.26],
  ["TopMetal1",  698.80,   84.26], ["TopMetal1",  774.40,   84.26], ["TopMetal1",  850.00,   84.26], ["TopMetal1",  925.60,   84.26], ["TopMetal1", 1001.20,   84.26],
  ["TopMetal1", 1076.80,   84.26], ["TopMetal1", 1152.40,   84.26], ["TopMetal1", 1228.00,   84.26], ["TopMetal1", 1303.60,   84.26], ["TopMetal1", 1379.20,   84.26],
  ["TopMetal1", 1454.80,   84.26], ["TopMetal1", 1530.40,   84.26], ["TopMetal1", 1606.00,   84.26], ["TopMetal1", 1681.60,   84.26], ["TopMetal1", 1757.20,   84.26],
  ["TopMetal1", 1832.80,   84.26], ["TopMetal1", 1908.40,   84.26], ["TopMetal1",   18.40,  159.86], ["TopMetal1",   94.00,  159.86], ["TopMetal1",  169.60,  159.86],
  ["TopMetal1",  245.20,  159.86], ["TopMetal1",  320.80,  159.86], ["TopMetal1",  396.40,  159.86], ["TopMetal1",  472.00,  159.86], ["TopMetal1",  547.60,  159.86],
  ["TopMetal1",  623.20,  159.86], ["TopMetal1",  698.80,  159.86], ["TopMetal1",  774.40,  159.86], ["TopMetal1",  850.00,  159.86], ["TopMetal1",  925.60,  159.86],
  ["TopMetal1", 1001.20,  159.86], ["TopMetal1", 1076.80,  159.86], ["TopMetal1", 1152.40,  159.86], ["TopMetal1", 1228.00,  159.86], ["TopMetal1", 1303.60,  159.86],
  ["TopMetal1", 1379.20,  159.86], ["TopMetal1", 1454.80,  159.86], ["TopMetal1", 1530.40,  159.86], ["TopMetal1", 1606.00,  159.86], ["TopMetal1", 1681.60,  159.86],
  ["TopMetal1", 1757.20,  159.86], ["TopMetal1", 1832.80,  159.86], ["TopMetal1", 1908.40,  159.86], ["TopMetal1",   18.40,  235.46], ["TopMetal1",   94.00,  235.46],
  ["TopMetal1",  169.60,  235.46], ["TopMetal1",  245.20,  235.46], ["TopMetal1",  320.80,  235.46], ["TopMetal1",  396.40,  235.46], ["TopMetal1",  472.00,  235.46],
  ["TopMetal1",  547.60,  235.46], ["TopMetal1",  623.20,  235.46], ["TopMetal1",  698.80,  235.46], ["TopMetal1",  774.40,  235.46], ["TopMetal1",  850.00,  235.46],
  ["TopMetal1",  925.60,  235.46], ["TopMetal1", 1001.20,  235.46], ["TopMetal1", 1076.80,  235.46], ["TopMetal1", 1152.40,  235.46], ["TopMetal1", 1228.00,  235.46],
  ["TopMetal1", 1303.60,  235.46], ["TopMetal1", 1379.20,  235.46], ["TopMetal1", 1454.80,  235.46], ["TopMetal1", 1530.40,  235.46], ["TopMetal1", 1606.00,  235.46],
  ["TopMetal1", 1681.60,  235.46], ["TopMetal1", 1757.20,  235.46], ["TopMetal1", 1832.80,  235.46], ["TopMetal1", 1908.40,  235.46], ["TopMetal1",   18.40,  311.06],
  ["TopMetal1",   94.00,  311.06], ["TopMetal1",  169.60,  311.06], ["TopMetal1",  245.20,  311.06], ["TopMetal1",  320.80,  311.06], ["TopMetal1",  396.40,  311.06],
  ["TopMetal1",  472.00,  311.06], ["TopMetal1",  547.60,  311.06], ["TopMetal1",  623.20,  311.06], ["TopMetal1",  698.80,  311.06], ["TopMetal1",  774.40,  311.06],
  ["TopMetal1",  850.00,  311.06], ["TopMetal1",  925.60,  311.06], ["TopMetal1", 1001.20,  311.06], ["TopMetal1", 1076.80,  311.06], ["TopMetal1", 1152.40,  311.06],
  ["TopMetal1", 1228.00,  311.06], ["TopMetal1", 1303.60,  311.06], ["TopMetal1", 1379.20,  311.06], ["TopMetal1", 1454.80,  311.06], ["TopMetal1", 1530.40,  311.06],
  ["TopMetal1", 1606.00,  311.06], ["TopMetal1", 1681.60,  311.06], ["TopMetal1", 1757.20,  311.06], ["TopMetal1", 1832.80,  311.06], ["TopMetal1", 1908.40,  311.06],
  ["TopMetal1",   18.40,  386.66], ["TopMetal1",   94.00,  386.66], ["TopMetal1",  169.60,  386.66], ["TopMetal1",  245.20,  386.66], ["TopMetal1",  320.80,  386.66],
  ["TopMetal1",  396.40,  386.66], ["TopMetal1",  472.00,  386.66], ["TopMetal1",  547.60,  386.66], ["TopMetal1",  623.20,  386.66], ["TopMetal1",  698.80,  386.66],
  ["TopMetal1",  774.40,  386.66], ["TopMetal1",  850.00,  386.66], ["TopMetal1",  925.60,  386.66], ["TopMetal1", 1001.20,  386.66], ["TopMetal1", 1076.80,  386.66],
  ["TopMetal1", 1152.40,  386.66], ["TopMetal1", 1228.00,  386.66], ["TopMetal1", 1303.60,  386.66], ["TopMetal1", 1379.20,  386.66], ["TopMetal1", 1454.80,  386.66],
  ["TopMetal1", 1530.40,  386.66], ["TopMetal1", 1606.00,  386.66], ["TopMetal1", 1681.60,  386.66], ["TopMetal1", 1757.20,  386.66], ["TopMetal1", 1832.80,  386.66],
  ["TopMetal1", 1908.40,  386.66], ["TopMetal1",   18.40,  462.26], ["TopMetal1",   94.00,  462.26], ["TopMetal1",  169.60,  462.26], ["TopMetal1",  245.20,  462.26],
  ["TopMetal1",  320.80,  462.26], ["TopMetal1",  396.40,  462.26], ["TopMetal1",  472.00,  462.26], ["TopMetal1",  547.60,  462.26], ["TopMetal1",  623.20,  462.26],
  ["TopMetal1",  698.80,  462.26], ["TopMetal1",  774.40,  462.26], ["TopMetal1",  850.00,  462.26], ["TopMetal1",  925.60,  462.26], ["TopMetal1", 1001.20,  462.26],
  ["TopMetal1", 1076.80,  462.26], ["TopMetal1", 1152.40,  462.26], ["TopMetal1", 1228.00,  462.26], ["TopMetal1", 1303.60,  462.26], ["TopMetal1", 1379.20,  462.26],
  ["TopMetal1", 1454.80,  462.26], ["TopMetal1", 1530.40,  462.26], ["TopMetal1", 1606.00,  462.26], ["TopMetal1", 1681.60,  462.26], ["TopMetal1", 1757.20,  462.26],
  ["TopMetal1", 1832.80,  462.26], ["TopMetal1", 1908.40,  462.26], ["TopMetal1",   18.40,  537.86], ["TopMetal1",   94.00,  537.86], ["TopMetal1",  169.60,  537.86],
  ["TopMetal1",  245.20,  537.86], ["TopMetal1",  320.80,  537.86], ["TopMetal1",  396.40,  537.86], ["TopMetal1",  472.00,  537.86], ["TopMetal1",  547.60,  537.86],
  ["TopMetal1",  623.20,  537.86], ["TopMetal1",  698.80,  537.86], ["TopMetal1",  774.40,  537.86], ["TopMetal1",  850.00,  537.86], ["TopMetal1",  925.60,  537.86],
  ["TopMetal1", 1001.20,  537.86], ["TopMetal1", 1076.80,  537.86], ["TopMetal1", 1152.40,  537.86], ["TopMetal1", 1228.00,  537.86], ["TopMetal1", 1303.60,  537.86],
  ["TopMetal1", 1379.20,  537.86], ["TopMetal1", 1454.80,  537.86], ["TopMetal1", 1530.40,  537.86], ["TopMetal1", 1606.00,  537.86], ["TopMetal1", 1681.60,  537.86],
  ["TopMetal1", 1757.20,  537.86], ["TopMetal1", 1832.80,  537.86], ["TopMetal1", 1908.40,  537.86], ["TopMetal1",   18.40,  613.46], ["TopMetal1",   94.00,  613.46],
  ["TopMetal1",  169.60,  613.46], ["TopMetal1",  245.20,  613.46], ["TopMetal1",  320.80,  613.46], ["TopMetal1",  396.40,  613.46], ["TopMetal1",  472.00,  613.46],
  ["TopMetal1",  547.60,  613.46], ["TopMetal1",  623.20,  613.46], ["TopMetal1",  698.80,  613.46], ["TopMetal1",  774.40,  613.46], ["TopMetal1",  850.00,  613.46],
  ["TopMetal1",  925.60,  613.46], ["TopMetal1", 1001.20,  613.46], ["TopMetal1", 1076.80,  613.46], ["TopMetal1", 1152.40,  613.46], ["TopMetal1", 1228.00,  613.46],
  ["TopMetal1", 1303.60,  613.46], ["TopMetal1", 1379.20,  613.46], ["TopMetal1", 1454.80,  613.46], ["TopMetal1", 1530.40,  613.46], ["TopMetal1", 1606.00,  613.46],
  ["TopMetal1", 1681.60,  613.46], ["TopMetal1", 1757.20,  613.46], ["TopMetal1", 1832.80,  613.46], ["TopMetal1", 1908.40,  613.46], ["TopMetal1",   18.40,  689.06],
  ["TopMetal1",   94.00,  689.06], ["TopMetal1",  169.60,  689.06], ["TopMetal1",  245.20,  689.06], ["TopMetal1",  320.80,  689.06], ["TopMetal1",  396.40,  689.06],
  ["TopMetal1",  472.00,  689.06], ["TopMetal1",  547.60,  689.06], ["TopMetal1",  623.20,  689.06], ["TopMetal1",  698.80,  689.06], ["TopMetal1",  774.40,  689.06],
  ["TopMetal1",  850.00,  689.06], ["TopMetal1",  925.60,  689.06], ["TopMetal1", 1001.20,  689.06], ["TopMetal1", 1076.80,  689.06], ["TopMetal1", 1152.40,  689.06],
  ["TopMetal1", 1228.00,  689.06], ["TopMetal1", 1303.60,  689.06], ["TopMetal1", 1379.20,  689.06], ["TopMetal1", 1454.80,  689.06], ["TopMetal1", 1530.40,  689.06],
  ["TopMetal1", 1606.00,  689.06], ["TopMetal1", 1681.60,  689.06], ["TopMetal1", 1757.20,  689.06], ["TopMetal1", 1832.80,  689.06], ["TopMetal1", 1908.40,  689.06],
  ["TopMetal1",   18.40,  764.66], ["TopMetal1",   94.00,  764.66], ["TopMetal1",  169.60,  764.66], ["TopMetal1",  245.20,  764.66], ["TopMetal1",  320.80,  764.66],
  ["TopMetal1",  396.40,  764.66], ["TopMetal1",  472.00,  764.66], ["TopMetal1",  547.60,  764.66], ["TopMetal1",  623.20,  764.66], ["TopMetal1",  698.80,  764.66],
  ["TopMetal1",  774.40,  764.66], ["TopMetal1",  850.00,  764.66], ["TopMetal1",  925.60,  764.66], ["TopMetal1", 1001.20,  764.66], ["TopMetal1", 1076.80,  764.66],
  ["TopMetal1", 1152.40,  764.66], ["TopMetal1", 1228.00,  764.66], ["TopMetal1", 1303.60,  764.66], ["TopMetal1", 1379.20,  764.66], ["TopMetal1", 1454.80,  764.66],
  ["TopMetal1", 1530.40,  764.66], ["TopMetal1", 1606.00,  764.66], ["TopMetal1", 1681.60,  764.66], ["TopMetal1", 1757.20,  764.66], ["TopMetal1", 1832.80,  764.66],
  ["TopMetal1", 1908.40,  764.66], ["TopMetal1",   18.40,  840.26], ["TopMetal1",   94.00,  840.26], ["TopMetal1",  169.60,  840.26], ["TopMetal1",  245.20,  840.26],
  ["TopMetal1",  320.80,  840.26], ["TopMetal1",  396.40,  840.26], ["TopMetal1",  472.00,  840.26], ["TopMetal1",  547.60,  840.26], ["TopMetal1",  623.20,  840.26],
  ["TopMetal1",  698.80,  840.26], ["TopMetal1",  774.40,  840.26], ["TopMetal1",  850.00,  840.26], ["TopMetal1",  925.60,  840.26], ["TopMetal1", 1001.20,  840.26],
  ["TopMetal1", 1076.80,  840.26], ["TopMetal1", 1152.40,  840.26], ["TopMetal1", 1228.00,  840.26], ["TopMetal1", 1303.60,  840.26], ["TopMetal1", 1379.20,  840.26],
  ["TopMetal1", 1454.80,  840.26], ["TopMetal1", 1530.40,  840.26], ["TopMetal1", 1606.00,  840.26], ["TopMetal1", 1681.60,  840.26], ["TopMetal1", 1757.20,  840.26],
  ["TopMetal1", 1832.80,  840.26], ["TopMetal1", 1908.40,  840.26], ["TopMetal1",   18.40,  915.86], ["TopMetal1",   94.00,  915.86], ["TopMetal1",  169.60,  915.86],
  ["TopMetal1",  245.20,  915.86], ["TopMetal1",  320.80,  915.86], ["TopMetal1",  396.40,  915.86], ["TopMetal1",  472.00,  915.86], ["TopMetal1",  547.60,  915.86],
  ["TopMetal1",  623.20,  915.86], ["TopMetal1",  698.80,  915.86], ["TopMetal1",  774.40,  915.86], ["TopMetal1",  850.00,  915.86], ["TopMetal1",  925.60,  915.86],
  ["TopMetal1", 1001.20,  915.86], ["TopMetal1", 1076.80,  915.86], ["TopMetal1", 1152.40,  915.86], ["TopMetal1", 1228.00,  915.86], ["TopMetal1", 1303.60,  915.86],
  ["TopMetal1", 1379.20,  915.86], ["TopMetal1", 1454.80,  915.86], ["TopMetal1", 1530.40,  915.86], ["TopMetal1", 1606.00,  915.86], ["TopMetal1", 1681.60,  915.86],
  ["TopMetal1", 1757.20,  915.86], ["TopMetal1", 1832.80,  915.86], ["TopMetal1", 1908.40,  915.86],
]

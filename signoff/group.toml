# -----------------------------------------------------------------------------
# group.toml : sign-off configuration of the group partition
# -----------------------------------------------------------------------------

include = "signoff/group.limits.toml"
design  = "designs/group.json"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/group/synth/synth.v"
def   = "build/group/final.def"
gds   = "build/group/final.gds"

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

# Scan chains, idle in functional mode
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [-0.3, 5.5]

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
scheme = "other"
from   = ["smp_data", "smp_ovr"]
modes  = ["shift"]
reason = "in shift the capture flops take their scan inputs and ignore the sample pins"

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
# group stands 7.56 um above the strip's origin, which puts the first VDD
# crossing at 54.02 um and the first VSS crossing at 16.22 um.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1",   56.2,  54.02], ["TopMetal1",  131.8,  54.02], ["TopMetal1",  207.4,  54.02], ["TopMetal1",  283.0,  54.02], ["TopMetal1",  358.6,  54.02],
  ["TopMetal1",  434.2,  54.02], ["TopMetal1",  509.8,  54.02], ["TopMetal1",  585.4,  54.02], ["TopMetal1",  661.0,  54.02], ["TopMetal1",  736.6,  54.02],
  ["TopMetal1",  812.2,  54.02], ["TopMetal1",  887.8,  54.02], ["TopMetal1",  963.4,  54.02], ["TopMetal1", 1039.0,  54.02], ["TopMetal1", 1114.6,  54.02],
  ["TopMetal1", 1190.2,  54.02], ["TopMetal1", 1265.8,  54.02], ["TopMetal1", 1341.4,  54.02], ["TopMetal1", 1417.0,  54.02], ["TopMetal1", 1492.6,  54.02],
  ["TopMetal1", 1568.2,  54.02], ["TopMetal1", 1643.8,  54.02], ["TopMetal1", 1719.4,  54.02], ["TopMetal1", 1795.0,  54.02], ["TopMetal1", 1870.6,  54.02],
  ["TopMetal1",   56.2, 129.62], ["TopMetal1",  131.8, 129.62], ["TopMetal1",  207.4, 129.62], ["TopMetal1",  283.0, 129.62], ["TopMetal1",  358.6, 129.62],
  ["TopMetal1",  434.2, 129.62], ["TopMetal1",  509.8, 129.62], ["TopMetal1",  585.4, 129.62], ["TopMetal1",  661.0, 129.62], ["TopMetal1",  736.6, 129.62],
  ["TopMetal1",  812.2, 129.62], ["TopMetal1",  887.8, 129.62], ["TopMetal1",  963.4, 129.62], ["TopMetal1", 1039.0, 129.62], ["TopMetal1", 1114.6, 129.62],
  ["TopMetal1", 1190.2, 129.62], ["TopMetal1", 1265.8, 129.62], ["TopMetal1", 1341.4, 129.62], ["TopMetal1", 1417.0, 129.62], ["TopMetal1", 1492.6, 129.62],
  ["TopMetal1", 1568.2, 129.62], ["TopMetal1", 1643.8, 129.62], ["TopMetal1", 1719.4, 129.62], ["TopMetal1", 1795.0, 129.62], ["TopMetal1", 1870.6, 129.62],
  ["TopMetal1",   56.2, 205.22], ["TopMetal1",  131.8, 205.22], ["TopMetal1",  207.4, 205.22], ["TopMetal1",  283.0, 205.22], ["TopMetal1",  358.6, 205.22],
  ["TopMetal1",  434.2, 205.22], ["TopMetal1",  509.8, 205.22], ["TopMetal1",  585.4, 205.22], ["TopMetal1",  661.0, 205.22], ["TopMetal1",  736.6, 205.22],
  ["TopMetal1",  812.2, 205.22], ["TopMetal1",  887.8, 205.22], ["TopMetal1",  963.4, 205.22], ["TopMetal1", 1039.0, 205.22], ["TopMetal1", 1114.6, 205.22],
  ["TopMetal1", 1190.2, 205.22], ["TopMetal1", 1265.8, 205.22], ["TopMetal1", 1341.4, 205.22], ["TopMetal1", 1417.0, 205.22], ["TopMetal1", 1492.6, 205.22],
  ["TopMetal1", 1568.2, 205.22], ["TopMetal1", 1643.8, 205.22], ["TopMetal1", 1719.4, 205.22], ["TopMetal1", 1795.0, 205.22], ["TopMetal1", 1870.6, 205.22],
  ["TopMetal1",   56.2, 280.82], ["TopMetal1",  131.8, 280.82], ["TopMetal1",  207.4, 280.82], ["TopMetal1",  283.0, 280.82], ["TopMetal1",  358.6, 280.82],
  ["TopMetal1",  434.2, 280.82], ["TopMetal1",  509.8, 280.82], ["TopMetal1",  585.4, 280.82], ["TopMetal1",  661.0, 280.82], ["TopMetal1",  736.6, 280.82],
  ["TopMetal1",  812.2, 280.82], ["TopMetal1",  887.8, 280.82], ["TopMetal1",  963.4, 280.82], ["TopMetal1", 1039.0, 280.82], ["TopMetal1", 1114.6, 280.82],
  ["TopMetal1", 1190.2, 280.82], ["TopMetal1", 1265.8, 280.82], ["TopMetal1", 1341.4, 280.82], ["TopMetal1", 1417.0, 280.82], ["TopMetal1", 1492.6, 280.82],
  ["TopMetal1", 1568.2, 280.82], ["TopMetal1", 1643.8, 280.82], ["TopMetal1", 1719.4, 280.82], ["TopMetal1", 1795.0, 280.82], ["TopMetal1", 1870.6, 280.82],
  ["TopMetal1",   56.2, 356.42], ["TopMetal1",  131.8, 356.42], ["TopMetal1",  207.4, 356.42], ["TopMetal1",  283.0, 356.42], ["TopMetal1",  358.6, 356.42],
  ["TopMetal1",  434.2, 356.42], ["TopMetal1",  509.8, 356.42], ["TopMetal1",  585.4, 356.42], ["TopMetal1",  661.0, 356.42], ["TopMetal1",  736.6, 356.42],
  ["TopMetal1",  812.2, 356.42], ["TopMetal1",  887.8, 356.42], ["TopMetal1",  963.4, 356.42], ["TopMetal1", 1039.0, 356.42], ["TopMetal1", 1114.6, 356.42],
  ["TopMetal1", 1190.2, 356.42], ["TopMetal1", 1265.8, 356.42], ["TopMetal1", 1341.4, 356.42], ["TopMetal1", 1417.0, 356.42], ["TopMetal1", 1492.6, 356.42],
  ["TopMetal1", 1568.2, 356.42], ["TopMetal1", 1643.8, 356.42], ["TopMetal1", 1719.4, 356.42], ["TopMetal1", 1795.0, 356.42], ["TopMetal1", 1870.6, 356.42],
  ["TopMetal1",   56.2, 432.02], ["TopMetal1",  131.8, 432.02], ["TopMetal1",  207.4, 432.02], ["TopMetal1",  283.0, 432.02], ["TopMetal1",  358.6, 432.02],
  ["TopMetal1",  434.2, 432.02], ["TopMetal1",  509.8, 432.02], ["TopMetal1",  585.4, 432.02], ["TopMetal1",  661.0, 432.02], ["TopMetal1",  736.6, 432.02],
  ["TopMetal1",  812.2, 432.02], ["TopMetal1",  887.8, 432.02], ["TopMetal1",  963.4, 432.02], ["TopMetal1", 1039.0, 432.02], ["TopMetal1", 1114.6, 432.02],
  ["TopMetal1", 1190.2, 432.02], ["TopMetal1", 1265.8, 432.02], ["TopMetal1", 1341.4, 432.02], ["TopMetal1", 1417.0, 432.02], ["TopMetal1", 1492.6, 432.02],
  ["TopMetal1", 1568.2, 432.02], ["TopMetal1", 1643.8, 432.02], ["TopMetal1", 1719.4, 432.02], ["TopMetal1", 1795.0, 432.02], ["TopMetal1", 1870.6, 432.02],
  ["TopMetal1",   56.2, 507.62], ["TopMetal1",  131.8, 507.62], ["TopMetal1",  207.4, 507.62], ["TopMetal1",  283.0, 507.62], ["TopMetal1",  358.6, 507.62],
  ["TopMetal1",  434.2, 507.62], ["TopMetal1",  509.8, 507.62], ["TopMetal1",  585.4, 507.62], ["TopMetal1",  661.0, 507.62], ["TopMetal1",  736.6, 507.62],
  ["TopMetal1",  812.2, 507.62], ["TopMetal1",  887.8, 507.62], ["TopMetal1",  963.4, 507.62], ["TopMetal1", 1039.0, 507.62], ["TopMetal1", 1114.6, 507.62],
  ["TopMetal1", 1190.2, 507.62], ["TopMetal1", 1265.8, 507.62], ["TopMetal1", 1341.4, 507.62], ["TopMetal1", 1417.0, 507.62], ["TopMetal1", 1492.6, 507.62],
  ["TopMetal1", 1568.2, 507.62], ["TopMetal1", 1643.8, 507.62], ["TopMetal1", 1719.4, 507.62], ["TopMetal1", 1795.0, 507.62], ["TopMetal1", 1870.6, 507.62],
  ["TopMetal1",   56.2, 583.22], ["TopMetal1",  131.8, 583.22], ["TopMetal1",  207.4, 583.22], ["TopMetal1",  283.0, 583.22], ["TopMetal1",  358.6, 583.22],
  ["TopMetal1",  434.2, 583.22], ["TopMetal1",  509.8, 583.22], ["TopMetal1",  585.4, 583.22], ["TopMetal1",  661.0, 583.22], ["TopMetal1",  736.6, 583.22],
  ["TopMetal1",  812.2, 583.22], ["TopMetal1",  887.8, 583.22], ["TopMetal1",  963.4, 583.22], ["TopMetal1", 1039.0, 583.22], ["TopMetal1", 1114.6, 583.22],
  ["TopMetal1", 1190.2, 583.22], ["TopMetal1", 1265.8, 583.22], ["TopMetal1", 1341.4, 583.22], ["TopMetal1", 1417.0, 583.22], ["TopMetal1", 1492.6, 583.22],
  ["TopMetal1", 1568.2, 583.22], ["TopMetal1", 1643.8, 583.22], ["TopMetal1", 1719.4, 583.22], ["TopMetal1", 1795.0, 583.22], ["TopMetal1", 1870.6, 583.22],
  ["TopMetal1",   56.2, 658.82], ["TopMetal1",  131.8, 658.82], ["TopMetal1",  207.4, 658.82], ["TopMetal1",  283.0, 658.82], ["TopMetal1",  358.6, 658.82],
  ["TopMetal1",  434.2, 658.82], ["TopMetal1",  509.8, 658.82], ["TopMetal1",  585.4, 658.82], ["TopMetal1",  661.0, 658.82], ["TopMetal1",  736.6, 658.82],
  ["TopMetal1",  812.2, 658.82], ["TopMetal1",  887.8, 658.82], ["TopMetal1",  963.4, 658.82], ["TopMetal1", 1039.0, 658.82], ["TopMetal1", 1114.6, 658.82],
  ["TopMetal1", 1190.2, 658.82], ["TopMetal1", 1265.8, 658.82], ["TopMetal1", 1341.4, 658.82], ["TopMetal1", 1417.0, 658.82], ["TopMetal1", 1492.6, 658.82],
  ["TopMetal1", 1568.2, 658.82], ["TopMetal1", 1643.8, 658.82], ["TopMetal1", 1719.4, 658.82], ["TopMetal1", 1795.0, 658.82], ["TopMetal1", 1870.6, 658.82],
  ["TopMetal1",   56.2, 734.42], ["TopMetal1",  131.8, 734.42], ["TopMetal1",  207.4, 734.42], ["TopMetal1",  283.0, 734.42], ["TopMetal1",  358.6, 734.42],
  ["TopMetal1",  434.2, 734.42], ["TopMetal1",  509.8, 734.42], ["TopMetal1",  585.4, 734.42], ["TopMetal1",  661.0, 734.42], ["TopMetal1",  736.6, 734.42],
  ["TopMetal1",  812.2, 734.42], ["TopMetal1",  887.8, 734.42], ["TopMetal1",  963.4, 734.42], ["TopMetal1", 1039.0, 734.42], ["TopMetal1", 1114.6, 734.42],
  ["TopMetal1", 1190.2, 734.42], ["TopMetal1", 1265.8, 734.42], ["TopMetal1", 1341.4, 734.42], ["TopMetal1", 1417.0, 734.42], ["TopMetal1", 1492.6, 734.42],
  ["TopMetal1", 1568.2, 734.42], ["TopMetal1", 1643.8, 734.42], ["TopMetal1", 1719.4, 734.42], ["TopMetal1", 1795.0, 734.42], ["TopMetal1", 1870.6, 734.42],
  ["TopMetal1",   56.2, 810.02], ["TopMetal1",  131.8, 810.02], ["TopMetal1",  207.4, 810.02], ["TopMetal1",  283.0, 810.02], ["TopMetal1",  358.6, 810.02],
  ["TopMetal1",  434.2, 810.02], ["TopMetal1",  509.8, 810.02], ["TopMetal1",  585.4, 810.02], ["TopMetal1",  661.0, 810.02], ["TopMetal1",  736.6, 810.02],
  ["TopMetal1",  812.2, 810.02], ["TopMetal1",  887.8, 810.02], ["TopMetal1",  963.4, 810.02], ["TopMetal1", 1039.0, 810.02], ["TopMetal1", 1114.6, 810.02],
  ["TopMetal1", 1190.2, 810.02], ["TopMetal1", 1265.8, 810.02], ["TopMetal1", 1341.4, 810.02], ["TopMetal1", 1417.0, 810.02], ["TopMetal1", 1492.6, 810.02],
  ["TopMetal1", 1568.2, 810.02], ["TopMetal1", 1643.8, 810.02], ["TopMetal1", 1719.4, 810.02], ["TopMetal1", 1795.0, 810.02], ["TopMetal1", 1870.6, 810.02],
  ["TopMetal1",   56.2, 885.62], ["TopMetal1",  131.8, 885.62], ["TopMetal1",  207.4, 885.62], ["TopMetal1",  283.0, 885.62], ["TopMetal1",  358.6, 885.62],
  ["TopMetal1",  434.2, 885.62], ["TopMetal1",  509.8, 885.62], ["TopMetal1",  585.4, 885.62], ["TopMetal1",  661.0, 885.62], ["TopMetal1",  736.6, 885.62],
  ["TopMetal1",  812.2, 885.62], ["TopMetal1",  887.8, 885.62], ["TopMetal1",  963.4, 885.62], ["TopMetal1", 1039.0, 885.62], ["TopMetal1", 1114.6, 885.62],
  ["TopMetal1", 1190.2, 885.62], ["TopMetal1", 1265.8, 885.62], ["TopMetal1", 1341.4, 885.62], ["TopMetal1", 1417.0, 885.62], ["TopMetal1", 1492.6, 885.62],
  ["TopMetal1", 1568.2, 885.62], ["TopMetal1", 1643.8, 885.62], ["TopMetal1", 1719.4, 885.62], ["TopMetal1", 1795.0, 885.62], ["TopMetal1", 1870.6, 885.62],
]
sources.VSS = [
  ["TopMetal1",   18.4,  16.22], ["TopMetal1",   94.0,  16.22], ["TopMetal1",  169.6,  16.22], ["TopMetal1",  245.2,  16.22], ["TopMetal1",  320.8,  16.22],
  ["TopMetal1",  396.4,  16.22], ["TopMetal1",  472.0,  16.22], ["TopMetal1",  547.6,  16.22], ["TopMetal1",  623.2,  16.22], ["TopMetal1",  698.8,  16.22],
  ["TopMetal1",  774.4,  16.22], ["TopMetal1",  850.0,  16.22], ["TopMetal1",  925.6,  16.22], ["TopMetal1", 1001.2,  16.22], ["TopMetal1", 1076.8,  16.22],
  ["TopMetal1", 1152.4,  16.22], ["TopMetal1", 1228.0,  16.22], ["TopMetal1", 1303.6,  16.22], ["TopMetal1", 1379.2,  16.22], ["TopMetal1", 1454.8,  16.22],
  ["TopMetal1", 1530.4,  16.22], ["TopMetal1", 1606.0,  16.22], ["TopMetal1", 1681.6,  16.22], ["TopMetal1", 1757.2,  16.22], ["TopMetal1", 1832.8,  16.22],
  ["TopMetal1", 1908.4,  16.22], ["TopMetal1",   18.4,  91.82], ["TopMetal1",   94.0,  91.82], ["TopMetal1",  169.6,  91.82], ["TopMetal1",  245.2,  91.82],
  ["TopMetal1",  320.8,  91.82], ["TopMetal1",  396.4,  91.82], ["TopMetal1",  472.0,  91.82], ["TopMetal1",  547.6,  91.82], ["TopMetal1",  623.2,  91.82],
  ["TopMetal1",  698.8,  91.82], ["TopMetal1",  774.4,  91.82], ["TopMetal1",  850.0,  91.82], ["TopMetal1",  925.6,  91.82], ["TopMetal1", 1001.2,  91.82],
  ["TopMetal1", 1076.8,  91.82], ["TopMetal1", 1152.4,  91.82], ["TopMetal1", 1228.0,  91.82], ["TopMetal1", 1303.6,  91.82], ["TopMetal1", 1379.2,  91.82],
  ["TopMetal1", 1454.8,  91.82], ["TopMetal1", 1530.4,  91.82], ["TopMetal1", 1606.0,  91.82], ["TopMetal1", 1681.6,  91.82], ["TopMetal1", 1757.2,  91.82],
  ["TopMetal1", 1832.8,  91.82], ["TopMetal1", 1908.4,  91.82], ["TopMetal1",   18.4, 167.42], ["TopMetal1",   94.0, 167.42], ["TopMetal1",  169.6, 167.42],
  ["TopMetal1",  245.2, 167.42], ["TopMetal1",  320.8, 167.42], ["TopMetal1",  396.4, 167.42], ["TopMetal1",  472.0, 167.42], ["TopMetal1",  547.6, 167.42],
  ["TopMetal1",  623.2, 167.42], ["TopMetal1",  698.8, 167.42], ["TopMetal1",  774.4, 167.42], ["TopMetal1",  850.0, 167.42], ["TopMetal1",  925.6, 167.42],
  ["TopMetal1", 1001.2, 167.42], ["TopMetal1", 1076.8, 167.42], ["TopMetal1", 1152.4, 167.42], ["TopMetal1", 1228.0, 167.42], ["TopMetal1", 1303.6, 167.42],
  ["TopMetal1", 1379.2, 167.42], ["TopMetal1", 1454.8, 167.42], ["TopMetal1", 1530.4, 167.42], ["TopMetal1", 1606.0, 167.42], ["TopMetal1", 1681.6, 167.42],
  ["TopMetal1", 1757.2, 167.42], ["TopMetal1", 1832.8, 167.42], ["TopMetal1", 1908.4, 167.42], ["TopMetal1",   18.4, 243.02], ["TopMetal1",   94.0, 243.02],
  ["TopMetal1",  169.6, 243.02], ["TopMetal1",  245.2, 243.02], ["TopMetal1",  320.8, 243.02], ["TopMetal1",  396.4, 243.02], ["TopMetal1",  472.0, 243.02],
  ["TopMetal1",  547.6, 243.02], ["TopMetal1",  623.2, 243.02], ["TopMetal1",  698.8, 243.02], ["TopMetal1",  774.4, 243.02], ["TopMetal1",  850.0, 243.02],
  ["TopMetal1",  925.6, 243.02], ["TopMetal1", 1001.2, 243.02], ["TopMetal1", 1076.8, 243.02], ["TopMetal1", 1152.4, 243.02], ["TopMetal1", 1228.0, 243.02],
  ["TopMetal1", 1303.6, 243.02], ["TopMetal1", 1379.2, 243.02], ["TopMetal1", 1454.8, 243.02], ["TopMetal1", 1530.4, 243.02], ["TopMetal1", 1606.0, 243.02],
  ["TopMetal1", 1681.6, 243.02], ["TopMetal1", 1757.2, 243.02], ["TopMetal1", 1832.8, 243.02], ["TopMetal1", 1908.4, 243.02], ["TopMetal1",   18.4, 318.62],
  ["TopMetal1",   94.0, 318.62], ["TopMetal1",  169.6, 318.62], ["TopMetal1",  245.2, 318.62], ["TopMetal1",  320.8, 318.62], ["TopMetal1",  396.4, 318.62],
  ["TopMetal1",  472.0, 318.62], ["TopMetal1",  547.6, 318.62], ["TopMetal1",  623.2, 318.62], ["TopMetal1",  698.8, 318.62], ["TopMetal1",  774.4, 318.62],
  ["TopMetal1",  850.0, 318.62], ["TopMetal1",  925.6, 318.62], ["TopMetal1", 1001.2, 318.62], ["TopMetal1", 1076.8, 318.62], ["TopMetal1", 1152.4, 318.62],
  ["TopMetal1", 1228.0, 318.62], ["TopMetal1", 1303.6, 318.62], ["TopMetal1", 1379.2, 318.62], ["TopMetal1", 1454.8, 318.62], ["TopMetal1", 1530.4, 318.62],
  ["TopMetal1", 1606.0, 318.62], ["TopMetal1", 1681.6, 318.62], ["TopMetal1", 1757.2, 318.62], ["TopMetal1", 1832.8, 318.62], ["TopMetal1", 1908.4, 318.62],
  ["TopMetal1",   18.4, 394.22], ["TopMetal1",   94.0, 394.22], ["TopMetal1",  169.6, 394.22], ["TopMetal1",  245.2, 394.22], ["TopMetal1",  320.8, 394.22],
  ["TopMetal1",  396.4, 394.22], ["TopMetal1",  472.0, 394.22], ["TopMetal1",  547.6, 394.22], ["TopMetal1",  623.2, 394.22], ["TopMetal1",  698.8, 394.22],
  ["TopMetal1",  774.4, 394.22], ["TopMetal1",  850.0, 394.22], ["TopMetal1",  925.6, 394.22], ["TopMetal1", 1001.2, 394.22], ["TopMetal1", 1076.8, 394.22],
  ["TopMetal1", 1152.4, 394.22], ["TopMetal1", 1228.0, 394.22], ["TopMetal1", 1303.6, 394.22], ["TopMetal1", 1379.2, 394.22], ["TopMetal1", 1454.8, 394.22],
  ["TopMetal1", 1530.4, 394.22], ["TopMetal1", 1606.0, 394.22], ["TopMetal1", 1681.6, 394.22], ["TopMetal1", 1757.2, 394.22], ["TopMetal1", 1832.8, 394.22],
  ["TopMetal1", 1908.4, 394.22], ["TopMetal1",   18.4, 469.82], ["TopMetal1",   94.0, 469.82], ["TopMetal1",  169.6, 469.82], ["TopMetal1",  245.2, 469.82],
  ["TopMetal1",  320.8, 469.82], ["TopMetal1",  396.4, 469.82], ["TopMetal1",  472.0, 469.82], ["TopMetal1",  547.6, 469.82], ["TopMetal1",  623.2, 469.82],
  ["TopMetal1",  698.8, 469.82], ["TopMetal1",  774.4, 469.82], ["TopMetal1",  850.0, 469.82], ["TopMetal1",  925.6, 469.82], ["TopMetal1", 1001.2, 469.82],
  ["TopMetal1", 1076.8, 469.82], ["TopMetal1", 1152.4, 469.82], ["TopMetal1", 1228.0, 469.82], ["TopMetal1", 1303.6, 469.82], ["TopMetal1", 1379.2, 469.82],
  ["TopMetal1", 1454.8, 469.82], ["TopMetal1", 1530.4, 469.82], ["TopMetal1", 1606.0, 469.82], ["TopMetal1", 1681.6, 469.82], ["TopMetal1", 1757.2, 469.82],
  ["TopMetal1", 1832.8, 469.82], ["TopMetal1", 1908.4, 469.82], ["TopMetal1",   18.4, 545.42], ["TopMetal1",   94.0, 545.42], ["TopMetal1",  169.6, 545.42],
  ["TopMetal1",  245.2, 545.42], ["TopMetal1",  320.8, 545.42], ["TopMetal1",  396.4, 545.42], ["TopMetal1",  472.0, 545.42], ["TopMetal1",  547.6, 545.42],
  ["TopMetal1",  623.2, 545.42], ["TopMetal1",  698.8, 545.42], ["TopMetal1",  774.4, 545.42], ["TopMetal1",  850.0, 545.42], ["TopMetal1",  925.6, 545.42],
  ["TopMetal1", 1001.2, 545.42], ["TopMetal1", 1076.8, 545.42], ["TopMetal1", 1152.4, 545.42], ["TopMetal1", 1228.0, 545.42], ["TopMetal1", 1303.6, 545.42],
  ["TopMetal1", 1379.2, 545.42], ["TopMetal1", 1454.8, 545.42], ["TopMetal1", 1530.4, 545.42], ["TopMetal1", 1606.0, 545.42], ["TopMetal1", 1681.6, 545.42],
  ["TopMetal1", 1757.2, 545.42], ["TopMetal1", 1832.8, 545.42], ["TopMetal1", 1908.4, 545.42], ["TopMetal1",   18.4, 621.02], ["TopMetal1",   94.0, 621.02],
  ["TopMetal1",  169.6, 621.02], ["TopMetal1",  245.2, 621.02], ["TopMetal1",  320.8, 621.02], ["TopMetal1",  396.4, 621.02], ["TopMetal1",  472.0, 621.02],
  ["TopMetal1",  547.6, 621.02], ["TopMetal1",  623.2, 621.02], ["TopMetal1",  698.8, 621.02], ["TopMetal1",  774.4, 621.02], ["TopMetal1",  850.0, 621.02],
  ["TopMetal1",  925.6, 621.02], ["TopMetal1", 1001.2, 621.02], ["TopMetal1", 1076.8, 621.02], ["TopMetal1", 1152.4, 621.02], ["TopMetal1", 1228.0, 621.02],
  ["TopMetal1", 1303.6, 621.02], ["TopMetal1", 1379.2, 621.02], ["TopMetal1", 1454.8, 621.02], ["TopMetal1", 1530.4, 621.02], ["TopMetal1", 1606.0, 621.02],
  ["TopMetal1", 1681.6, 621.02], ["TopMetal1", 1757.2, 621.02], ["TopMetal1", 1832.8, 621.02], ["TopMetal1", 1908.4, 621.02], ["TopMetal1",   18.4, 696.62],
  ["TopMetal1",   94.0, 696.62], ["TopMetal1",  169.6, 696.62], ["TopMetal1",  245.2, 696.62], ["TopMetal1",  320.8, 696.62], ["TopMetal1",  396.4, 696.62],
  ["TopMetal1",  472.0, 696.62], ["TopMetal1",  547.6, 696.62], ["TopMetal1",  623.2, 696.62], ["TopMetal1",  698.8, 696.62], ["TopMetal1",  774.4, 696.62],
  ["TopMetal1",  850.0, 696.62], ["TopMetal1",  925.6, 696.62], ["TopMetal1", 1001.2, 696.62], ["TopMetal1", 1076.8, 696.62], ["TopMetal1", 1152.4, 696.62],
  ["TopMetal1", 1228.0, 696.62], ["TopMetal1", 1303.6, 696.62], ["TopMetal1", 1379.2, 696.62], ["TopMetal1", 1454.8, 696.62], ["TopMetal1", 1530.4, 696.62],
  ["TopMetal1", 1606.0, 696.62], ["TopMetal1", 1681.6, 696.62], ["TopMetal1", 1757.2, 696.62], ["TopMetal1", 1832.8, 696.62], ["TopMetal1", 1908.4, 696.62],
  ["TopMetal1",   18.4, 772.22], ["TopMetal1",   94.0, 772.22], ["TopMetal1",  169.6, 772.22], ["TopMetal1",  245.2, 772.22], ["TopMetal1",  320.8, 772.22],
  ["TopMetal1",  396.4, 772.22], ["TopMetal1",  472.0, 772.22], ["TopMetal1",  547.6, 772.22], ["TopMetal1",  623.2, 772.22], ["TopMetal1",  698.8, 772.22],
  ["TopMetal1",  774.4, 772.22], ["TopMetal1",  850.0, 772.22], ["TopMetal1",  925.6, 772.22], ["TopMetal1", 1001.2, 772.22], ["TopMetal1", 1076.8, 772.22],
  ["TopMetal1", 1152.4, 772.22], ["TopMetal1", 1228.0, 772.22], ["TopMetal1", 1303.6, 772.22], ["TopMetal1", 1379.2, 772.22], ["TopMetal1", 1454.8, 772.22],
  ["TopMetal1", 1530.4, 772.22], ["TopMetal1", 1606.0, 772.22], ["TopMetal1", 1681.6, 772.22], ["TopMetal1", 1757.2, 772.22], ["TopMetal1", 1832.8, 772.22],
  ["TopMetal1", 1908.4, 772.22], ["TopMetal1",   18.4, 847.82], ["TopMetal1",   94.0, 847.82], ["TopMetal1",  169.6, 847.82], ["TopMetal1",  245.2, 847.82],
  ["TopMetal1",  320.8, 847.82], ["TopMetal1",  396.4, 847.82], ["TopMetal1",  472.0, 847.82], ["TopMetal1",  547.6, 847.82], ["TopMetal1",  623.2, 847.82],
  ["TopMetal1",  698.8, 847.82], ["TopMetal1",  774.4, 847.82], ["TopMetal1",  850.0, 847.82], ["TopMetal1",  925.6, 847.82], ["TopMetal1", 1001.2, 847.82],
  ["TopMetal1", 1076.8, 847.82], ["TopMetal1", 1152.4, 847.82], ["TopMetal1", 1228.0, 847.82], ["TopMetal1", 1303.6, 847.82], ["TopMetal1", 1379.2, 847.82],
  ["TopMetal1", 1454.8, 847.82], ["TopMetal1", 1530.4, 847.82], ["TopMetal1", 1606.0, 847.82], ["TopMetal1", 1681.6, 847.82], ["TopMetal1", 1757.2, 847.82],
  ["TopMetal1", 1832.8, 847.82], ["TopMetal1", 1908.4, 847.82],
]

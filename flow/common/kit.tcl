# -----------------------------------------------------------------------------
# kit.tcl : IHP SG13G2 files used by every level
# -----------------------------------------------------------------------------

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram)     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(macros)   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set kit(tech_lef)    $kit(platform)/lef/sg13g2_tech.lef
set kit(stdcell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(rc)          $kit(platform)/setRC.tcl
set kit(site)        CoreSite
set kit(row_height)  3.78
set kit(site_width)  0.48

# The libraries allow a fanout of 8, clock nets included
set kit(max_fanout)  8

# Liberty by corner. The SRAMs' fast views are at -55 C, the cells' at -40 C.
set kit(lib,slow)    [list $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set kit(lib,typical) [list $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set kit(lib,fast)    [list $kit(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set kit(macro_lef) {}
set kit(macro_gds) {}
foreach sram $kit(macros) {
  lappend kit(macro_lef)    $kit(sram)/lef/$sram.lef
  lappend kit(macro_gds)    $kit(sram)/gds/$sram.gds
  lappend kit(lib,slow)     $kit(sram)/lib/${sram}_slow_1p08V_125C.lib
  lappend kit(lib,typical)  $kit(sram)/lib/${sram}_typ_1p20V_25C.lib
  lappend kit(lib,fast)     $kit(sram)/lib/${sram}_fast_1p32V_m55C.lib
}

# Flops and their scan twins
set kit(scan_map) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Clock gate with its test enable, and the ends of scan chains
set kit(clock_gate)   sg13g2_slgcp_1
set kit(lockup_latch) sg13g2_dllrq_1
set kit(tie_high)     sg13g2_tiehi
set kit(tie_cells)    {sg13g2_tiehi sg13g2_tielo}
set kit(port_buffer)  sg13g2_buf_4

# Antenna diode and the fill cells, without decaps, which break rule M1.b
set kit(antenna_cell) sg13g2_antennanp
set kit(fill_cells)   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit(rcx_rules)     $kit(platform)/rcx_patterns.rules

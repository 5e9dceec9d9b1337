# -----------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# -----------------------------------------------------------------------------

# Each flop is rebuilt as its scan twin under the same name and nets, with
# SCE on scan_en. SCD holds the flop's own output until the chains are
# stitched after the first placement, so the function is unchanged while
# scan_en is 0.

set db       [ord::get_db]
set design   [ord::get_db_block]
set scan_net [[$design findBTerm scan_en] getNet]

foreach {plain scan} $kit(scan_map) {
  set twin($plain) [$db findMaster $scan]
}

set swapped 0
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if { ![info exists twin($master)] } { continue }

  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set hold_net [dict get $nets [expr { [dict exists $nets Q] ? "Q" : "Q_N" }]]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $design $twin($master) $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_net
  [$inst findITerm SCD] connect $hold_net
  incr swapped
}

set plain_left 0
foreach inst [$design getInsts] {
  if { [info exists twin([[$inst getMaster] getName])] } { incr plain_left }
}
puts "scan: $swapped flops swapped for their scan twins, $plain_left plain flops left"
if { $plain_left > 0 } {
  error "scan: $plain_left flops have no scan twin"
}

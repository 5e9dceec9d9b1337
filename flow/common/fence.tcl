# -----------------------------------------------------------------------------
# fence.tcl : placement fences drawn from the data flow
# -----------------------------------------------------------------------------

# Registers that a clock of the constraints reaches
proc clocked_by { clock } {
  set registers {}
  foreach inst [all_registers -clock [get_clocks $clock] -cells] {
    lappend registers [sta::sta_to_db_inst $inst]
  }
  return $registers
}

# Registers whose name, without the escapes that the database keeps before
# brackets, matches a regular expression
proc registers_named { pattern } {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] isSequential] && [regexp $pattern $name] } {
      lappend registers $inst
    }
  }
  return $registers
}

# Gives each register of the array owner its fence, and each gate the fence
# of the registers that it feeds. A gate that feeds two fences, a macro, a
# port or a register without a fence belongs to none. Registers that drive
# a macro pin stay free too, so that they can stand at the macro. Returns a
# dict from fence to instances.
proc fence_members { owner_name } {
  upvar 1 $owner_name owner
  set design [ord::get_db_block]

  set driver [dict create]
  foreach inst [$design getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict set driver [$iterm getNet] $inst
      }
    }
  }

  # Starting points of the walk back, each with its label
  set labels [dict create]
  set starts {}
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend starts $inst free
    } elseif { [$master isSequential] } {
      set label free
      if { [info exists owner($inst)] } { set label $owner($inst) }
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
        foreach load [[$iterm getNet] getITerms] {
          if { [[[$load getInst] getMaster] isBlock] } { set label free }
        }
      }
      dict set labels $inst [list $label]
      lappend starts $inst $label
    }
  }
  foreach bterm [$design getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } { continue }
    if { [dict exists $driver [$bterm getNet]] } {
      set inst [dict get $driver [$bterm getNet]]
      if { ![[$inst getMaster] isSequential] } { lappend starts $inst free }
    }
  }

  # Walk back through the gates, once for each label
  foreach {start label} $starts {
    set queue [list $start]
    for { set next 0 } { $next < [llength $queue] } { incr next } {
      set inst [lindex $queue $next]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL" } { continue }
        set net [$iterm getNet]
        if { ![dict exists $driver $net] } { continue }
        set source [dict get $driver $net]
        set master [$source getMaster]
        if { [$master isSequential] || [$master isBlock] } { continue }
        if { [dict exists $labels $source] && $label in [dict get $labels $source] } { continue }
        dict lappend labels $source $label
        lappend queue $source
      }
    }
  }

  set members [dict create]
  dict for {inst label} $labels {
    if { [llength $label] == 1 && $label ne "free" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} } {
      dict lappend members $label $inst
    }
  }
  return $members
}

proc cell_area { insts } {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

# An exclusive region of one or more boxes: its members stay inside, and
# no other cell enters
proc make_fence { name boxes insts } {
  set design [ord::get_db_block]
  set dbu [$design getDefUnits]
  set region [odb::dbRegion_create $design $name]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
      [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]
    set box_area [expr { $box_area + ($ux - $lx) * ($uy - $ly) }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [cell_area $insts]
  lassign [lindex $boxes 0] lx ly ux uy
  puts [format "fence: %-10s %6d cells %9.0f um2 in %d box(es) from %7.1f %6.1f, %4.1f %%" \
    $name [llength $insts] $area [llength $boxes] $lx $ly [expr { 100.0 * $area / $box_area }]]
}

# Box of the macro that a wrapper instance holds, in microns
proc macro_box { wrapper } {
  set design [ord::get_db_block]
  set dbu [$design getDefUnits]
  foreach inst [$design getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]] } {
      set box [$inst getBBox]
      return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  error "no macro found in $wrapper"
}

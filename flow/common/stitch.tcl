# -----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------

# Orders the flops of one chain by location. Flops west of the ports run
# north to south and those east of them south to north, each half in an
# even number of stripes that alternate direction, so the chain leaves and
# returns at the ports.
proc chain_order { flops middle } {
  set dbu [[ord::get_db_block] getDefUnits]
  set ly 1e12
  set uy -1e12
  set lx 1e12
  set ux -1e12
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lappend points [list $flop $x $y]
    set lx [expr { min($lx, $x) }]
    set ux [expr { max($ux, $x) }]
    set ly [expr { min($ly, $y) }]
    set uy [expr { max($uy, $y) }]
  }

  set height [expr { max($uy - $ly, 1.0) }]
  set pitch  [expr { sqrt(($ux - $lx + 1.0) * $height / [llength $flops]) }]
  set stripes [expr { max(2, 2 * int(ceil($height / $pitch / 2.0))) }]
  set pitch  [expr { $height / $stripes }]

  set west {}
  set east {}
  foreach point $points {
    lassign $point flop x y
    if { $x < $middle } {
      set stripe [expr { min($stripes - 1, int(($uy - $y) / $pitch)) }]
      set along [expr { $stripe % 2 == 0 ? -$x : $x }]
      lappend west [list $flop [expr { $stripe * 1e6 + $along }]]
    } else {
      set stripe [expr { min($stripes - 1, int(($y - $ly) / $pitch)) }]
      set along [expr { $stripe % 2 == 0 ? $x : -$x }]
      lappend east [list $flop [expr { $stripe * 1e6 + $along }]]
    }
  }
  set order {}
  foreach entry [concat [lsort -real -index 1 $west] [lsort -real -index 1 $east]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Net on an instance pin, made and named if the pin is open
proc pin_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Net of a port, made if the port has none
proc port_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that drive a net, and the cells behind them that drive
# nothing else, such as the buffer and tie cell of a port tied low. A block
# is only disconnected.
proc remove_drivers { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      $iterm disconnect
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } { lappend inputs [$pin getNet] }
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if { [$pin isInputSignal] } { incr loads }
      }
      if { $loads == 0 && [llength [$input getBTerms]] == 0 } {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# An output port is driven from the net of the chain's last cell through a
# buffer of its own, and its former drivers, such as a tie cell, are removed
proc connect_output { bterm net } {
  global kit
  set design [ord::get_db_block]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    remove_drivers $old
    $bterm disconnect
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $kit(port_buffer)] "${name}_buffer"]
  set port_net [odb::dbNet_create $design "${name}_net"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [$bterm getFirstPinLocation] placed x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Net that an input port drives through a buffer of its own, made beside
# the port
proc buffered_input { bterm } {
  global kit
  set design [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $kit(port_buffer)] "${name}_buffer"]
  set net [odb::dbNet_create $design "${name}_buffered"]
  [$buffer findITerm A] connect [port_net $bterm]
  [$buffer findITerm X] connect $net
  lassign [$bterm getFirstPinLocation] placed x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

# A new cell of the chains beside a placed pin, in its fence if it has one
proc place_beside { inst iterm } {
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set fence [[$iterm getInst] getGroup]
  if { $fence ne "NULL" } { $fence addInst $inst }
}

# A tie cell that holds a reset pin high
proc tie_high { name } {
  global kit
  set design [ord::get_db_block]
  set tie [odb::dbInst_create $design [[ord::get_db] findMaster $kit(tie_high)] $name]
  set net [odb::dbNet_create $design "${name}_high"]
  [$tie findITerm L_HI] connect $net
  return [list $tie $net]
}

# A lockup latch of the tree of clock_net, open while its clock is low, so
# that the next tree takes the bit half a period later
proc lockup_latch { name data clock_net } {
  global kit
  set design [ord::get_db_block]
  set latch [odb::dbInst_create $design [[ord::get_db] findMaster $kit(lockup_latch)] $name]
  lassign [tie_high ${name}_tie] tie high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $high
  return [list $latch $tie]
}

# The one cell of a link instance whose name, without the escapes that the
# database keeps, is the given part or the part with a synthesis suffix
proc link_cell { link part } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string equal $name $link.$part] || [string match "$link.$part\$*" $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "stitch: [llength $found] cells named $link.$part"
  }
  return [lindex $found 0]
}

set design [ord::get_db_block]
set dbu    [$design getDefUnits]

set scan_masters {}
foreach {plain scan} $kit(scan_map) {
  lappend scan_masters $scan
}

file mkdir $build_dir/reports
set chain_report [open $build_dir/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-12s %-12s %-18s %6s %6s  %s" chain input output clocks flops inside last]
set stitched {}

# =============================================================================
# Chains through hardened blocks
# =============================================================================

# A block's chain is reached through a head register of this level's tree
# and its lockup latch, and left through a tail register, which takes the
# bit from the block's own last latch. These are RTL cells of the link
# instance, found by name and kept out of this level's own chains. The
# lengths of the block's chains come from the block's own chain report.
if { [info exists block(block_chains)] } {
  set inside [dict create]
  set block_report [open $::env(FLOW_BLOCK_CHAINS)]
  foreach line [split [read $block_report] \n] {
    if { [regexp {^\s*[0-9]+\s+(\S+)\s+(\S+)\s+\S+\s+([0-9]+)} $line -> block_in block_out flops] } {
      dict set inside $block_in $flops
    }
  }
  close $block_report

  foreach entry $block(block_chains) {
    lassign $entry in_port out_port inst_name block_in block_out link fence_name
    regexp {\[([0-9]+)\]} $in_port -> chain
    set inst [$design findInst $inst_name]
    if { $inst eq "NULL" } { error "stitch: no block $inst_name" }
    if { ![dict exists $inside $block_in] } { error "stitch: $inst_name has no chain at $block_in" }

    set head  [link_cell $link head]
    set tail  [link_cell $link tail]
    set latch [link_cell $link u_lockup.u_latch]
    foreach flop [list $head $tail] {
      if { [[$flop getMaster] getName] ni $scan_masters } {
        error "stitch: [$flop getName] is not a scan flop"
      }
    }

    # The link must reach the block's pins as the RTL has it
    set block_input  [$inst findITerm [string map {\\ {}} $block_in]]
    set block_output [$inst findITerm [string map {\\ {}} $block_out]]
    if { [$block_input getNet] ne [[$latch findITerm Q] getNet] } {
      error "stitch: $inst_name/$block_in is not driven by [$latch getName]"
    }
    if { [$block_output getNet] eq "NULL" } {
      error "stitch: $inst_name/$block_out is open"
    }

    # The RTL selects the chain bit on D while scan_en is high, and holds
    # the register otherwise, so the scan input takes the net on D.
    foreach flop [list $head $tail] {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect [[$flop findITerm D] getNet]
      dict set stitched $flop $chain
    }

    # The head, its latch and the tail stand above the block's pins
    set fence [$design findGroup $fence_name]
    if { $fence eq "NULL" } { error "stitch: no fence $fence_name" }
    foreach cell [list $head $latch $tail] {
      $fence addInst $cell
    }

    set flops [expr { 2 + [dict get $inside $block_in] }]
    puts $chain_report [format "%-6d %-12s %-12s %-18s %6d %6d  %s" $chain $in_port $out_port \
      "via:$inst_name" $flops [dict get $inside $block_in] [string map {\\ {}} [$tail getName]]]
    puts [format "stitch: chain %d from %s to %s through %s, %d flops" $chain $in_port $out_port $inst_name $flops]
  }
}

# =============================================================================
# Chains of this level's own flops
# =============================================================================

# Each chain runs through the flops of its clocks in turn, with a lockup
# latch wherever it passes to the next tree, and optionally a last one at
# its output.
foreach entry $block(chains) {
  lassign $entry in_port out_port clocks end_latch
  regexp {\[([0-9]+)\]} $in_port -> chain
  set in_bterm  [$design findBTerm $in_port]
  set out_bterm [$design findBTerm $out_port]
  if { $in_bterm eq "NULL" || $out_bterm eq "NULL" } {
    error "stitch: no port $in_port or $out_port"
  }
  lassign [$in_bterm getFirstPinLocation] placed in_x in_y
  lassign [$out_bterm getFirstPinLocation] placed out_x out_y

  set previous [buffered_input $in_bterm]
  set length 0
  set segment 0
  foreach clock $clocks {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $register]
      if { [[$inst getMaster] getName] in $scan_masters && ![dict exists $stitched $inst] } {
        lappend flops $inst
        dict set stitched $inst $chain
      }
    }
    if { [llength $flops] == 0 } {
      error "stitch: chain $chain has no scan flops on $clock"
    }
    set order [chain_order $flops [expr { ($in_x + $out_x) / 2.0 / $dbu }]]

    # No segment ends on the first stage of a synchronizer, whose output
    # may be metastable: the last flop that is not one moves to the end.
    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      set name [string map {\\ {}} [[lindex $order $last] getName]]
      if { ![regexp $block(sync_first_stage) $name] } { break }
    }
    if { $last < 0 } { error "stitch: chain $chain holds only synchronizer stages on $clock" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    foreach flop $order {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [pin_net $flop Q "scan_chain${chain}_$length"]
      incr length
    }

    # A latch of this tree where the chain passes to the next, or ends
    set last_flop [lindex $order end]
    if { $segment < [llength $clocks] - 1 || $end_latch } {
      set clock_net [[$last_flop findITerm CLK] getNet]
      lassign [lockup_latch "scan_lockup${chain}_$segment" $previous $clock_net] latch tie
      place_beside $latch [$last_flop findITerm Q]
      place_beside $tie [$last_flop findITerm Q]
      set previous [pin_net $latch Q "scan_lockup${chain}_${segment}_q"]
    }
    incr segment
  }

  set driver [expr { $end_latch ? [$latch getName] : [$last_flop getName] }]
  connect_output $out_bterm $previous

  puts $chain_report [format "%-6d %-12s %-12s %-18s %6d %6d  %s" $chain $in_port $out_port \
    [join $clocks ,] $length 0 [string map {\\ {}} $driver]]
  puts [format "stitch: chain %d from %s to %s on %s, %d flops" $chain $in_port $out_port [join $clocks ", "] $length]
}

close $chain_report

# Every scan flop stands in a chain
set loose 0
foreach inst [$design getInsts] {
  if { [[$inst getMaster] getName] in $scan_masters && ![dict exists $stitched $inst] } {
    puts "stitch: [$inst getName] is in no chain"
    incr loose
  }
}
if { $loose > 0 } {
  error "stitch: $loose scan flops are in no chain"
}

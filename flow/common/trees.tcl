# -----------------------------------------------------------------------------
# trees.tcl : clock gate copies and buffer trees of wide nets
# -----------------------------------------------------------------------------

# Splits a list of pins into groups of at most size pins, halving along the
# longer side of their box each time, so each group is compact.
proc split_by_location { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set lx 1e12
  set ux -1e12
  set ly 1e12
  set uy -1e12
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $pin $x $y]
    set lx [expr { min($lx, $x) }]
    set ux [expr { max($ux, $x) }]
    set ly [expr { min($ly, $y) }]
    set uy [expr { max($uy, $y) }]
  }
  set axis [expr { $ux - $lx >= $uy - $ly ? 1 : 2 }]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  # The first part takes the larger half of the groups, all of them full
  set groups [expr { int(ceil([llength $sorted] / double($size))) }]
  set half [expr { int(ceil($groups / 2.0)) * $size }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}

# The library's clock gate is a weak cell. Where the tree builder hung a
# whole bank of registers on one, it stood near the root with sparse levels
# below it, and its registers were clocked 0.7 ns after the rest. Each gate
# is therefore copied until every copy drives at most size pins that lie
# together, and each copy drives them through one buffer beside it, so the
# copies stand at the leaves of the tree with sharp edges.
proc split_clock_gates { master size buffer } {
  set design [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set copies 0
  foreach inst [$design getInsts] {
    if { [[$inst getMaster] getName] ne $master } { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated eq "NULL" } { continue }
    set loads {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } { lappend loads $iterm }
    }
    if { [llength $loads] == 0 } { continue }

    set index 0
    foreach group [split_by_location $loads $size] {
      if { $index == 0 } {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $design [$inst getMaster] "[$inst getName]_copy$index"]
        foreach pin {CLK GATE SCE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $design "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach load $group {
          $load disconnect
          $load connect $net
        }
        incr copies
      }

      # The buffer takes the registers over from the gate
      set gated_net [[$gate findITerm GCLK] getNet]
      set driver [odb::dbInst_create $design $buffer_master "[$gate getName]_drive"]
      set net [odb::dbNet_create $design "[$gated_net getName]_drive"]
      $net setSigType CLOCK
      [$driver findITerm A] connect $gated_net
      [$driver findITerm X] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }

      # Gate and buffer stand among the registers, in their fence if any
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set fence [[[lindex $group 0] getInst] getGroup]
      foreach cell [list $gate $driver] {
        $cell setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
        $cell setPlacementStatus PLACED
        if { $fence ne "NULL" && [$cell getGroup] ne $fence } {
          if { [$cell getGroup] ne "NULL" } { [$cell getGroup] removeInst $cell }
          $fence addInst $cell
        }
      }
      incr index
    }
  }
  puts "gates: $copies copies of $master"
  return $copies
}

# Moves a load pin to another net. A cell kept from repair can't have its
# pins moved, so the mark is lifted for the move and put back.
proc move_load { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Builds a buffer tree under a net of many loads, from the leaves up: each
# buffer drives at most size pins that lie together, the leaves through the
# leaf cell and the levels above through the branch cell, until the net's
# own driver sees at most size loads. Its cells are kept from repair, which
# in one run of eight threads took a tree apart and strung a reset out as a
# chain of 67 slew buffers (-1.49 ns of recovery slack).
proc buffer_tree { net size leaf branch } {
  set design [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  set master [[ord::get_db] findMaster $leaf]
  set name [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]
  set level 0
  set count 0
  set built {}
  while { [llength $loads] > $size } {
    set next {}
    set index 0
    foreach group [split_by_location $loads $size] {
      set cell [odb::dbInst_create $design $master "tree_${name}_${level}_$index"]
      set wire [odb::dbNet_create $design "tree_${name}_${level}_${index}_net"]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $wire
      lappend built $cell
      set sum_x 0
      set sum_y 0
      set fences {}
      foreach load $group {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend fences [[$load getInst] getGroup]
        move_load $load $wire
      }
      $cell setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $cell setPlacementStatus PLACED
      set fences [lsort -unique $fences]
      if { [llength $fences] == 1 && $fences ne "NULL" } { $fences addInst $cell }
      lappend next [$cell findITerm A]
      incr index
      incr count
    }
    set loads $next
    set master [[ord::get_db] findMaster $branch]
    incr level
  }
  lappend ::tree_cells {*}$built
  return $count
}

# Exclusive region that holds a point, or NULL
proc region_at { x y } {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return $region
      }
    }
  }
  return NULL
}

# A trunk of repeaters from a net's driver through its loads, nearest
# first, with a repeater every span um along the way. Each load hangs on
# the last repeater before it, so no wire is much longer than span. A net
# driven by a port gets its first repeater at the pin.
proc build_trunk { net span cell } {
  set design [ord::get_db_block]
  set dbu [$design getDefUnits]
  set master [[ord::get_db] findMaster $cell]
  set name [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]

  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    } elseif { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver ne "" } {
    lassign [$driver getAvgXY] found x0 y0
    set at_port 0
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x0 y0
    set at_port 1
  }

  # Loads in order along the way
  set path {}
  set x $x0
  set y $y0
  while { [llength $loads] > 0 } {
    set best 0
    set best_distance 1e30
    for { set index 0 } { $index < [llength $loads] } { incr index } {
      lassign [lindex $loads $index] iterm load_x load_y
      set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    lappend path [lindex $loads $best]
    lassign [lindex $loads $best] iterm x y
    set loads [lreplace $loads $best $best]
  }

  # Repeater sites along the way, in database units from the driver
  set step [expr { $span * $dbu }]
  set sites {}
  if { $at_port } { lappend sites [list 0 $x0 $y0] }
  set walked 0.0
  set next $step
  set x $x0
  set y $y0
  set order 0
  foreach entry $path {
    lassign $entry iterm load_x load_y
    set length [expr { abs($load_x - $x) + abs($load_y - $y) }]
    while { $walked + $length >= $next && $length > 0 } {
      set share [expr { ($next - $walked) / $length }]
      lappend sites [list $order [expr { round($x + $share * ($load_x - $x)) }] [expr { round($y + $share * ($load_y - $y)) }]]
      set next [expr { $next + $step }]
    }
    set walked [expr { $walked + $length }]
    set x $load_x
    set y $load_y
    incr order
  }

  # Each repeater takes the loads from its site to the next one's
  set count 0
  set feed $net
  foreach site $sites {
    lassign $site order x y
    set repeater [odb::dbInst_create $design $master "trunk_${name}_$count"]
    set wire [odb::dbNet_create $design "trunk_${name}_${count}_net"]
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $wire
    foreach entry [lrange $path $order end] {
      move_load [lindex $entry 0] $wire
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    set region [region_at $x $y]
    if { $region ne "NULL" } { [lindex [$region getGroups] 0] addInst $repeater }
    set feed $wire
    incr count
  }
  return $count
}

# The net behind a clock port's own buffer, marked as a clock net and
# kept from repair, which would buffer it as data
proc clock_port_net { port } {
  set design [ord::get_db_block]
  set net [[$design findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
      set net [[$buffer findITerm X] getNet]
    }
  }
  $net setSigType CLOCK
  $net setDoNotTouch 1
  return $net
}

# A trunk of repeaters from a clock port to the pins that it feeds, such
# as the muxes and blocks that scan_clk reaches. Its nets are clock nets
# and kept from repair.
proc clock_port_trunk { port span cell } {
  set design [ord::get_db_block]
  set net [clock_port_net $port]
  $net setDoNotTouch 0
  set count [build_trunk $net $span $cell]
  set name [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]
  set nets [list $net]
  for { set index 0 } { $index < $count } { incr index } {
    lappend nets [$design findNet "trunk_${name}_${index}_net"]
  }
  foreach trunk $nets {
    $trunk setSigType CLOCK
    $trunk setDoNotTouch 1
  }
  puts "trees: $port on a trunk of $count repeaters"
}

# Trunks for the nets that buffer_wide_nets marked. Run after global
# placement, which would otherwise gather the repeaters at one end.
proc build_trunks { } {
  if { ![info exists ::trunk_nets] } { return }
  set repeaters 0
  foreach entry $::trunk_nets {
    lassign $entry net span cell
    incr repeaters [build_trunk $net $span $cell]
  }
  puts "trees: [llength $::trunk_nets] trunks, $repeaters repeaters"
  set ::trunk_nets {}
}

# Nets that the constraints hold at a constant through the given ports,
# such as those behind the scan enable, keep the wires that placement gives
# them, since repair times nothing on them. Each that reaches farther than
# span gets a trunk, so that no wire of it is much longer than span.
proc trunk_constant_nets { ports span cell } {
  global kit
  set design [ord::get_db_block]
  set dbu [$design getDefUnits]

  # Other ports held still in this mode, such as a clock of another mode,
  # are let go for the search, because their nets are not constant in all
  # modes
  set lifted {}
  foreach port [all_inputs] {
    if { [get_full_name $port] in $ports } { continue }
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if { $value in {0 1} } { lappend lifted [list $port $value] }
  }
  foreach entry $lifted {
    unset_case_analysis [lindex $entry 0]
  }

  set long {}
  foreach net [$design getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } { continue }
    set box [$net getTermBBox]
    if { [$box dx] + [$box dy] <= $span * $dbu } { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver ne "" } {
      set inst [$driver getInst]
      if { [[$inst getMaster] getName] in $kit(tie_cells) || [string match trunk_* [$inst getName]] } { continue }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/[[$driver getMTerm] getName]]
    } elseif { [llength [$net getBTerms]] > 0 } {
      set pin [sta::get_port_pin [get_ports [[lindex [$net getBTerms] 0] getName]]]
    } else {
      continue
    }
    if { $pin eq "" || [sta::pin_sim_logic_value $pin] ni {0 1} } { continue }
    lappend long $net
  }
  foreach entry $lifted {
    set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }

  set repeaters 0
  foreach net $long {
    incr repeaters [build_trunk $net $span $cell]
  }
  puts "trees: [llength $long] constant nets, $repeaters repeaters"
}

# Buffer trees under every signal net with more than limit loads, leaving
# out the clock networks, whose trees are built later, and the outputs of
# tie cells, which repair copies instead. Where span is over 0, each net is
# marked for a trunk of repeaters from its driver to its tree, which
# build_trunks adds once the trees are placed.
proc buffer_wide_nets { limit size leaf branch span } {
  global kit
  set design [ord::get_db_block]
  set wide {}
  foreach net [$design getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } { continue }
    set loads 0
    set skip 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $kit(tie_cells) } { set skip 1 }
      if { ![$iterm isInputSignal] } { continue }
      incr loads
      if { [$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" } { set skip 1 }
    }
    if { $loads > $limit && !$skip } { lappend wide $net }
  }
  set buffers 0
  set ::tree_cells {}
  set ::trunk_nets {}
  foreach net $wide {
    incr buffers [buffer_tree $net $size $leaf $branch]
    if { $span > 0 } { lappend ::trunk_nets [list $net $span $branch] }
    puts "trees: [$net getName] gets a buffer tree"
  }
  foreach cell $::tree_cells {
    $cell setDoNotTouch 1
  }
  puts "trees: [llength $wide] wide nets, $buffers buffers"
}

# The buffers that stand alone between a port and the logic are kept from
# repair, which took some of them out again
proc keep_port_buffers { } {
  set design [ord::get_db_block]
  set kept 0
  foreach bterm [$design getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} } { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_buf_* $master] } { continue }
      if { ([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
           ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]) } {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "trees: $kept port buffers kept"
}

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
        $load disconnect
        $load connect $wire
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

# Repeaters in a row on the straight way from a net's driver to the middle
# of its loads, one every span um. Repair leaves alone the nets of ports
# that the constraints hold at a constant, such as the scan enable, whose
# tree then hung at the end of a 4 mm wire.
proc repeat_wire { net span cell } {
  if { $span <= 0 } { return 0 }
  set design [ord::get_db_block]
  set dbu [$design getDefUnits]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm } elseif { [$iterm isOutputSignal] } { set driver $iterm }
  }
  if { $driver ne "" } {
    lassign [$driver getAvgXY] found x0 y0
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x0 y0
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x1 [expr { $sum_x / double([llength $loads]) }]
  set y1 [expr { $sum_y / double([llength $loads]) }]
  set count [expr { int(hypot($x1 - $x0, $y1 - $y0) / ($span * $dbu)) }]
  set master [[ord::get_db] findMaster $cell]
  set name [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]
  for { set index $count } { $index >= 1 } { incr index -1 } {
    set repeater [odb::dbInst_create $design $master "repeat_${name}_$index"]
    set wire [odb::dbNet_create $design "repeat_${name}_${index}_net"]
    foreach load $loads {
      $load disconnect
      $load connect $wire
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $wire
    set share [expr { double($index) / ($count + 1) }]
    $repeater setLocation [expr { round($x0 + $share * ($x1 - $x0)) }] [expr { round($y0 + $share * ($y1 - $y0)) }]
    $repeater setPlacementStatus PLACED
    lappend ::tree_cells $repeater
    set loads [list [$repeater findITerm A]]
  }
  return $count
}

# Buffer trees under every signal net with more than limit loads, leaving
# out the clock networks, whose trees are built later, and the outputs of
# tie cells, which repair copies instead. The wire from each net's driver
# to its tree gets a repeater every span um (none where span is 0).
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
  foreach net $wide {
    incr buffers [buffer_tree $net $size $leaf $branch]
    incr buffers [repeat_wire $net $span $branch]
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

# -----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone constraints of one level and mode
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set folder  $::env(HANDOFF_FOLDER)
set top     brambling_$level
set source_sdc constraints/${level}_$mode.sdc
if { $level ni {group strip} || $mode ni {func shift} } {
  error "handoff_sdc: no level $level or mode $mode"
}

# =============================================================================
# Reference registers, one session for each corner
# =============================================================================

# The committed constraints place each budget on the register whose clock
# arrival lies nearest the mean, which may be another register at each
# corner. Sign-off finds it in a session of each corner alone, so this
# script runs again for each corner and prints the register of each clock.
if { [info exists ::env(HANDOFF_CORNER)] } {
  set corner $::env(HANDOFF_CORNER)
  define_corners $corner
  set libs $kit(lib,$corner)
  if { $level eq "strip" } {
    lappend libs $folder/group/brambling_group_$corner.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }

  # The SRAMs and the group are told apart from registers by their LEF class
  read_lef $kit(tech_lef)
  read_lef $kit(stdcell_lef)
  foreach lef $kit(macro_lef) {
    read_lef $lef
  }
  if { $level eq "strip" } {
    read_lef $folder/group/brambling_group.lef
  }
  read_verilog $folder/$level/$top.v
  link_design $top
  read_spef -corner $corner $folder/$level/${top}_$corner.spef

  set references {}

  proc record_reference { command code result operation } {
    set clock [lindex $command 1]
    set at [lsearch -exact $result -reference_pin]
    if { $at < 0 } {
      error "handoff_sdc: $clock has no reference register, so its clock is not propagated"
    }
    set pin [get_full_name [lindex $result $at+1]]
    if { [dict exists $::references $clock] && [dict get $::references $clock] ne $pin } {
      error "handoff_sdc: $clock refers to [dict get $::references $clock] and to $pin"
    }
    dict set ::references $clock $pin
  }

  proc follow_references { command code result operation } {
    if { [info procs ::at_mean_arrival] eq "" } {
      return
    }
    foreach entry [trace info execution ::at_mean_arrival] {
      if { [lindex $entry 1] eq "record_reference" } {
        return
      }
    }
    trace add execution ::at_mean_arrival leave record_reference
  }

  trace add execution source leave follow_references
  set ::clock_tree_built 1
  set ::env(FLOW_SDC) $root/$source_sdc
  source $root/flow/common/constraints.tcl
  trace remove execution source leave follow_references

  dict for {clock pin} $references {
    puts "handoff_reference: $clock $pin"
  }
  exit 0
}

# The three corners run side by side, one thread each
set corners {slow typical fast}
set sessions {}
foreach corner $corners {
  set ::env(HANDOFF_CORNER) $corner
  dict set sessions $corner [open "|[list [info nameofexecutable] -exit -no_init -threads 1 [info script]] 2>@1"]
}
unset ::env(HANDOFF_CORNER)

set references {}
set clocks {}
dict for {corner channel} $sessions {
  set text [read $channel]
  if { [catch { close $channel } message] } {
    puts $text
    error "handoff_sdc: the $corner session failed: $message"
  }
  foreach line [split $text \n] {
    if { [regexp {^handoff_reference: (\S+) (\S+)$} $line -> clock pin] } {
      dict set references $clock $corner $pin
      lappend clocks $clock
      puts "handoff_sdc: $level $mode $corner $clock budgets count from $pin"
    }
  }
}
set clocks [lsort -unique $clocks]
if { [llength $clocks] == 0 } {
  error "handoff_sdc: $source_sdc places no budget on a mean arrival"
}
foreach clock $clocks {
  if { [dict size [dict get $references $clock]] != [llength $corners] } {
    error "handoff_sdc: $clock has a reference register at [dict keys [dict get $references $clock]] only"
  }
}

# =============================================================================
# Constraints written out
# =============================================================================

# The committed files are copied line by line, common.tcl in place of its
# source line. The conditions for views and unbuilt trees are dropped, since
# the hand-off is the routed layout. Every other use of the sign-off helper
# stops the script.
set unwrapped {
  {![info exists ::env(NO_PORT_DRIVERS)]}
  {[info exists ::clock_tree_built] && $::clock_tree_built}
}

# A file sourced right under a section title goes ahead of that title, so
# that the title keeps the lines that follow it.
proc title_above { lines } {
  set at [llength $lines]
  while { $at > 0 && [lindex $lines $at-1] eq "" } {
    incr at -1
  }
  if { $at >= 3 && [regexp {^# =+$} [lindex $lines $at-1]] && [regexp {^# =+$} [lindex $lines $at-3]] } {
    return [expr { $at - 3 }]
  }
  return [llength $lines]
}

# The speed grade's periods and budgets as plain settings, with the values
# of the grade that this session reads
proc grade_values { path } {
  set child [interp create]
  set before [$child eval {info globals}]
  $child eval [list source $path]
  set lines {}
  foreach name [lsort [$child eval {info globals}]] {
    if { $name in $before || $name eq "grade" } {
      continue
    }
    lappend lines [format "set %-23s %s" $name [$child eval [list set ::$name]]]
  }
  interp delete $child
  return $lines
}

proc copy_lines { file } {
  global root references unwrapped corners
  set channel [open $root/$file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  if { ![regexp {^# -+$} [lindex $lines 0]] || ![regexp {^# \S+ : } [lindex $lines 1]]
       || ![regexp {^# -+$} [lindex $lines 2]] } {
    error "handoff_sdc: $file does not begin with its banner"
  }
  set out {}
  set inside ""
  foreach line [lrange $lines 3 end] {
    if { $inside ne "" } {
      if { $line eq "\}" } {
        set inside ""
      } elseif { [string range $line 0 1] eq "  " } {
        lappend out [string range $line 2 end]
      } else {
        error "handoff_sdc: $file: unexpected line in the block of $inside: $line"
      }
      continue
    }
    if { [regexp {^source \[file join \[file dirname \[info script\]\] grade.tcl\]$} $line] } {
      lappend out {*}[grade_values $root/[file dirname $file]/grade.tcl]
      continue
    }
    if { [regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name] } {
      set included [copy_lines [file dirname $file]/$name]
      while { [lindex $included 0] eq "" } {
        set included [lrange $included 1 end]
      }
      set title [title_above $out]
      set out [concat [lrange $out 0 $title-1] $included [list ""] [lrange $out $title end]]
      continue
    }
    if { $line eq "source /opt/signoff/sdc.tcl" } {
      continue
    }
    if { [regexp {^if \{(.*)\} \{$} $line -> condition] && $condition in $unwrapped } {
      set inside $condition
      continue
    }
    if { [regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]$} $line -> indent name clock] } {
      if { ![dict exists $references $clock] } {
        error "handoff_sdc: $file: no reference register was recorded for $clock"
      }
      if { [string match "*#*" [lindex $out end]] } {
        lappend out ""
      }
      lappend out "$indent# $clock budgets count from the register that the routed layout clocks"
      lappend out "$indent# nearest the mean $clock arrival at the session's corner."
      lappend out "${indent}set $name \[list -clock $clock -reference_pin \[reference_register \{"
      foreach corner $corners {
        set tag [dict get {slow slow typical typ fast fast} $corner]
        lappend out [format "%s  %-4s {%s}" $indent $tag [dict get $references $clock $corner]]
      }
      lappend out "${indent}\}\]\]"
      continue
    }
    if { [regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|::env\(|::clock_tree_built} $line] } {
      error "handoff_sdc: $file: line left to the sign-off helper or the flow: $line"
    }
    lappend out $line
  }
  if { $inside ne "" } {
    error "handoff_sdc: $file: the block of $inside does not end"
  }
  return $out
}

set channel [open $root/$source_sdc]
gets $channel
regexp {^# \S+ : (.*)$} [gets $channel] -> description
close $channel

set target $folder/$level/${top}_$mode.sdc
set rule "# [string repeat - 77]"
set out [open $target w]
puts $out $rule
puts $out "# [file tail $target] : $description, stand-alone"
puts $out $rule
puts $out ""
puts $out "# Written by scripts/handoff_sdc.tcl from $source_sdc and"
puts $out "# constraints/common.tcl, with the reference registers of the port budgets"
puts $out "# found on the routed layout. Change those files, not this one."
puts $out {
# =============================================================================
# Reference registers
# =============================================================================

# Each port budget counts from the register that the routed layout clocks
# nearest the mean arrival of its clock, and that register differs by corner.
# The corner is taken from the standard-cell library that the session has
# read, so a session must hold exactly one corner.
proc reference_register { registers } {
  set found {}
  foreach cell [get_lib_cells */sg13g2_inv_1] {
    set library [get_name [get_property $cell library]]
    dict for {corner name} $registers {
      if { [string match sg13g2_stdcell_${corner}_* $library] } {
        lappend found $name
      }
    }
  }
  if { [llength $found] != 1 } {
    error "reference_register: the session holds [llength $found] corners of the standard cells, not one"
  }
  set pin [get_pins [lindex $found 0]]
  if { [llength $pin] != 1 } {
    error "reference_register: [lindex $found 0] names [llength $pin] pins"
  }
  return $pin
}}
set previous "header"
foreach line [copy_lines $source_sdc] {
  if { $line ne "" || $previous ne "" } {
    puts $out $line
  }
  set previous $line
}
close $out
puts "handoff_sdc: wrote $target"

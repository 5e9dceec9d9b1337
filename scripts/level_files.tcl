# -----------------------------------------------------------------------------
# level_files.tcl : routed files of a level and their parasitics
# -----------------------------------------------------------------------------

# A sign-off run folder holds the exported netlist and layout and one
# extraction per corner. The flow's build folder holds one extraction for
# every corner. Returns the netlist, the layout and the extraction.
proc level_files { folder corner } {
  set prefix [dict get {slow slow typical typ fast fast} $corner]
  if { [file exists $folder/layout/final.v] } {
    set spef [glob -nocomplain $folder/parasitics/${prefix}_*.spef]
    if { [llength $spef] != 1 } {
      error "level_files: $folder holds no single $corner extraction"
    }
    set files [list $folder/layout/final.v $folder/layout/final.def [lindex $spef 0]]
  } else {
    set files [list $folder/final.v $folder/final.def $folder/final.spef]
  }
  foreach file $files {
    if { ![file exists $file] || [file size $file] == 0 } {
      error "level_files: $file is missing or empty"
    }
  }
  return $files
}

# Every driver with a load must be annotated. The open read ports of the
# two-port SRAMs drive nets without loads and are let pass.
proc check_annotation { } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } { continue }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1 } {
      lappend unannotated $name
    }
  }
  if { [llength $unannotated] > 0 } {
    error "[llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0]"
  }
}

# Design load

# Read the slow corner's views, the netlist and the layout of the stage before
proc load_design {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {[string match *.odb $::env(INPUT)]} {
    read_db $::env(INPUT)
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(INPUT)
    link_design $::env(LEVEL)
  }
}

# Read the constraints and stop on any warning, so that a constraint that matches nothing fails the stage
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages]

  # Leave out the library warnings of the first timing update, which a constraint can set off
  set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122|STA-1140}]
  foreach warning $warnings {
    puts "constraints: $warning"
  }
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings in $::env(SDC_FILE)"
  }
}

# Stop on a register or port that no constraint times
proc check_constraints {} {
  tee -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    error "check_setup: constraints incomplete"
  }
}

# Write the stage's netlist, DEF and database
proc save_stage {} {
  write_verilog $::env(RESULTS)/$::env(STAGE).v
  write_def $::env(RESULTS)/$::env(STAGE).def
  write_db $::env(RESULTS)/$::env(STAGE).odb
}

# Read the slow and fast corners' views, then the layout of the stage before; the slow corner comes first, so that
# reports without a corner name it
proc load_design_corners {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(INPUT)
}

# Leave the test controls free, so that repair times shift paths and buffers the scan enable; the sign-off modes
# hold them by case analysis
proc free_test_controls {ports} {
  unset_case_analysis [get_ports $ports]
}

# Source the router's own settings, where the flow names a file of them; it may add options to the tree builder
proc apply_tool_settings {} {
  set ::tool_cts_options {}
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_SETTINGS)]
  }
}

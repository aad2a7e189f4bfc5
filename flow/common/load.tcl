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

# Hand-off view of one level: a timing view, or the constraints of one mode

source flow/common/load.tcl
load_design
set ::clock_tree_built 1

# Leave out the driving cell for a timing view, which would count it into every arc; the chip gives its own drivers
set sdc_file $::env(SDC_FILE)
if {$::env(VIEW) eq "lib"} {
  set channel [open $sdc_file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
  close $channel
  set sdc_file $::env(HANDOFF_DIR)/$::env(LEVEL)_views.sdc
  set channel [open $sdc_file w]
  puts $channel [join $lines \n]
  close $channel
}

# Read the constraints and stop on any warning but the timing update's own notes; a slice's timing view cannot know
# that pins on one net switch together (STA-3792)
tee -variable messages [list read_sdc $sdc_file]
set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages]
set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122|STA-1140|STA-3792}]
foreach warning $warnings {
  puts "handoff: $warning"
}
if {[llength $warnings]} {
  error "handoff: [llength $warnings] warnings in $sdc_file"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

# Write the constraints with every port delay resolved against this layout's mean clock arrival, so that they need
# no helper outside the block
if {$::env(VIEW) eq "sdc"} {
  write_sdc $::env(OUTPUT)
  puts [format "handoff: %s, mean clock arrival %.1f ps" $::env(OUTPUT) [mean_clock_arrival clk]]
} else {
  write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(OUTPUT)
  puts "handoff: $::env(OUTPUT)"
}

# Write the abstract with the timing view of the slow corner
if {[info exists ::env(LEF_OUTPUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUTPUT)
  puts "handoff: $::env(LEF_OUTPUT)"
}

# Hold repair probe

# Replay the top's clock-tree stage on its placed database up to its timing repair, then report the hold paths into
# one capture pin in every scene before the setup repair, after it and after the hold repair, so that the scene and
# the start that call for each hold buffer can be read. The hold repair runs as the stage runs it, or in one pass
# without the setup reserve where PROBE_ONE_PASS is 1.
set stage_file [open $::env(FLOW_DIR)/cts.tcl]
set stage [read $stage_file]
close $stage_file
set cut [string first "\nrepair_timing -setup" $stage]
if {$cut < 0} {
  error "hold repair probe: no setup repair in $::env(FLOW_DIR)/cts.tcl"
}
eval [string range $stage 0 $cut]

set capture [get_pins $::env(PROBE_PIN)]
if {[llength $capture] != 1} {
  error "hold repair probe: $::env(PROBE_PIN) names [llength $capture] pins"
}
set scenes {slow fast shift_slow shift_fast}

# Report the worst hold path into the pin from each start in every scene, and the worst setup path at SS
proc report_capture {label} {
  puts "hold repair probe: $label"
  foreach scene $::scenes {
    puts "hold repair probe: $label, scene $scene"
    report_checks -path_delay min -to $::capture -scene $scene -group_path_count 20 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -format end
    report_checks -path_delay min -to $::capture -scene $scene -format full_clock_expanded
  }
  report_checks -path_delay max -to $::capture -scene slow -format full_clock_expanded
}

report_capture "before the setup repair"
repair_timing -setup -setup_margin $setup_margin
report_capture "after the setup repair"
if {[info exists ::env(PROBE_ONE_PASS)] && $::env(PROBE_ONE_PASS)} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_reserve
  repair_timing -hold -hold_margin $hold_margin
}
report_capture "after the hold repair"
puts "hold repair probe: [llength [get_cells -quiet -regexp {hold[0-9]+}]] hold buffers"

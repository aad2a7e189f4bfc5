# Sign-off path probe

# Report the hold and setup paths from PROBE_FROM to PROBE_TO on a sign-off run's own timing inputs: the Liberty
# files, database and parasitics that the run's sta.tcl (SIGNOFF_STA) names, and the project's constraints
namespace eval ::so {}
set channel [open $::env(SIGNOFF_STA)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef} {
  if {![info exists ::so::$name]} {
    error "sign-off path probe: $::env(SIGNOFF_STA) names no $name"
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
read_spef $::so::spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

set from [get_ports $::env(PROBE_FROM)]
set to [get_pins $::env(PROBE_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "sign-off path probe: $::env(PROBE_FROM) or $::env(PROBE_TO) names no single pin"
}
report_checks -path_delay min -from $from -to $to -format full_clock_expanded
report_checks -path_delay max -from $from -to $to -format full_clock_expanded

# Top synthesis script, hardened slices as black boxes

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries, slow corner, the slice's timing view last
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_BLOCK_LIBS)] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Barred cells
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written, stored uninverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables, at most 96 bits a gate
# The tree builder buffers the branch behind every gate, and the top holds each clock net above the leaf level to
# M6 and M7, where the arm buses run. Left to itself synthesis split the sets into 734 gates of about six bits, whose
# 894 upper nets crowded the arms' mouths until detailed routing stopped with 3,427 violations.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -max_bits 96

# Design with the hardened blocks left as instances
set box_options [concat {*}[lmap block $::env(SYNTH_BLACKBOXES) { list -blackbox $block }]]
read_rtl -top $top -unit_per_file {*}$box_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Reset bypass cells as instantiated
# Keep the select of each reset synchronizer a cell of its own, so that a raw reset reaches only that
# cell and the first flop, and test_mode low blocks it there.
set_dont_touch [get_cells {u_reset_sync_*.u_test_mode_inverter u_reset_sync_*.u_bypass_select}]

# Build
synthesize -stages $out/stages
write_verilog $out/$top.v
write_hints $out/hints

# Reports
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt

# Cell count and threshold mix, blocks left out
set cells [lmap cell [get_cells *] { expr {[get_property $cell ref_name] in $::env(SYNTH_BLACKBOXES) ? [continue] : $cell} }]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_SL]]
set file [open $out/summary.rpt w]
puts $file "Cell count: [llength $cells]"
puts $file "SLVT share: [format %.1f [expr {100.0 * $slvt / [llength $cells]}]]%"
close $file

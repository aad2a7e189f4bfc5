# Top clock tree and timing repair

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source $::env(FLOW_DIR)/constraints.tcl
set started [clock seconds]

load_design_corners
set_mode func
read_constraints
set_thread_count $::env(THREADS)
apply_tool_settings
free_test_controls $case_ports
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

pad_masters $padding_least_signal_pins $padding_sites
estimate_parasitics -placement

# Read the slice's insertion delay from its timing view: midway between its shortest and longest clock tree path, at
# the smallest input slew, at each corner
proc slice_insertion {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "cts: no ${kind}_clock_tree_path in $lib_file"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}
set insertion {}
foreach {master_name slow_view fast_view} [list $slice_master $::env(SLICE_LIB_SLOW) $::env(SLICE_LIB_FAST) \
    $east_slice_master $::env(EAST_SLICE_LIB_SLOW) $::env(EAST_SLICE_LIB_FAST)] {
    dict set insertion $master_name [dict create slow [slice_insertion $slow_view] fast [slice_insertion $fast_view]]
    puts [format "cts: %s insertion delay %.1f ps (slow), %.1f ps (fast)" $master_name \
        [dict get $insertion $master_name slow] [dict get $insertion $master_name fast]]
}

# Build the tree; the slices' clock pins are sinks with their insertion delay from their view
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_inverters -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report where the tree puts the slices' clock pins against the top's registers: a slice's registers lie one insertion
# delay behind its pin, and the top's registers should meet them there
set ::clock_tree_built 1
proc slice_pin_arrivals {corner {insertion {}}} {
    set pins {}
    foreach master_name $::slice_masters {
        set delay [expr {$insertion eq {} ? 0 : [dict get $insertion $master_name $corner]}]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master_name"] -filter "name == clk"] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend pins [expr {($early + $late) / 2 + $delay}]
            }
        }
    }
    return $pins
}
proc slice_register_arrival {corner insertion} {
    set registers [slice_pin_arrivals $corner $insertion]
    return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
}
proc report_tree_balance {insertion} {
    set lines {}
    foreach corner {slow fast} {
        set pins [slice_pin_arrivals $corner]
        set slice_registers [slice_register_arrival $corner $insertion]
        set top_registers [mean_clock_arrival clk $corner]
        lappend lines [format "cts: %s: slice clock pins %.1f to %.1f ps, slice registers about %.1f ps, top registers %.1f ps (mean), offset %.1f ps" \
            $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $slice_registers $top_registers [expr {$top_registers - $slice_registers}]]
    }
    return [join $lines \n]
}

# Time port budgets from the tree's mean arrival, as sign-off does
read_top_constraints
free_test_controls $case_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [report_tree_balance $insertion]

# Delay every slice's clock pin by one buffer where the tree leaves the top's registers later than the slices' by
# more than half a buffer's delay; the tree builder balances the slices' insertion delay only coarsely
set offset [expr {[mean_clock_arrival clk slow] - [slice_register_arrival slow $insertion]}]
if {$offset > $slice_clock_delay_least} {
    foreach pin [slice_clock_pins] {
        set name [get_name [$pin instance]]
        insert_buffer -buffer_cell $slice_clock_delay_cell -load_pins [list $pin] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock
    }
    detailed_placement
    global_connect
    estimate_parasitics -placement
    puts [format "cts: one %s before each slice clock pin, for an offset of %.1f ps" $slice_clock_delay_cell $offset]
    puts [report_tree_balance $insertion]
}
report_stage_timing cts_built $timing_corners clk

# Time the shift mode too, and keep a margin at the slice pins
add_shift_mode
margin_slice_pins $slice_pin_hold_margin
estimate_parasitics -placement
puts [report_corner_slack {shift_slow shift_fast}]

# Repair setup at the slow corner and hold at both, in both modes, with no crosstalk buffering
repair_timing -setup -setup_margin $setup_margin

# Repair hold first where setup has room, so that a hold path gets its delay on its own branch and not on a segment
# that it shares with a setup-critical path (a sibling input of the same gate); then mend the ends left over
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_reserve
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
puts [report_tree_balance $insertion]
report_stage_timing cts $timing_corners clk
puts [report_corner_slack {shift_slow shift_fast}]
puts "cts: done in [expr {[clock seconds] - $started}] s"

save_stage

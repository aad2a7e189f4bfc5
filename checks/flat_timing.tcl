# Flat timing across the hierarchy

set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set slices $::env(FLAT_SLICES)
set east_slices $::env(FLAT_EAST_SLICES)
file mkdir $out_dir
puts "flat timing: mode $mode, corner $corner"

# Stop on a missing input before reading any
foreach name {FLAT_SLICE_NETLIST FLAT_EAST_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SDC FLAT_TOP_SPEF FLAT_SLICE_SPEF
    FLAT_EAST_SLICE_SPEF} {
    if {![file isfile $::env($name)]} {
        error "flat timing: no file $::env($name)"
    }
}

# Read the corner's libraries and the netlists of the top and both slice layouts, and link the top from Liberty alone
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_EAST_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pwp_top
foreach {master_name instances} [list pwp_slice $slices pwp_slice_east $east_slices] {
    foreach slice $instances {
        set cell [get_cells $slice]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master_name} {
            error "flat timing: $slice is no instance of $master_name"
        }
    }
}
puts "flat timing: linked pwp_top with [llength $slices] pwp_slice and [llength $east_slices] pwp_slice_east instances, [llength [get_cells -hierarchical *]] cells"

# Read the parasitics of the top, then of each slice under its instance from its own layout's extraction, ahead of the
# constraints, as sign-off does: the port budgets' reference register is chosen from the arrivals at reading
read_spef $::env(FLAT_TOP_SPEF)
foreach {instances spef} [list $slices $::env(FLAT_SLICE_SPEF) $east_slices $::env(FLAT_EAST_SLICE_SPEF)] {
    foreach slice $instances {
        read_spef -path $slice $spef
        puts "flat timing: parasitics of $slice read from $spef"
    }
}

# Read the mode's constraints with the clock tree built, so that port budgets count from the registers' arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the register files further, because their library is typical only
set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
puts "flat timing: [llength $register_files] register files derated by 10%"

# Count the drivers that the parasitics leave out, and list them
report_parasitic_annotation -report_unannotated > $out_dir/unannotated.rpt
with_output_to_variable annotation {report_parasitic_annotation}
puts "flat timing: annotation: [join [lmap line [split [string trim $annotation] \n] {string trim $line}] { }]"
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat timing: no count of unannotated drivers"
}

# Report the worst paths, then slack and totals
set report $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]

# Time each synchronized reset from its last stage as an ordinary path, in the functional mode only, because the
# shift mode selects the raw reset ports
set reset_figures {}
if {$mode eq "func"} {
    foreach cell [get_cells u_reset_sync_*] {
        if {![regexp {^(u_reset_sync_\w+)\.stage\[1\]} [get_full_name $cell] -> sync]} {
            continue
        }
        set clock_pin {}
        foreach pin [get_pins -of_objects $cell] {
            if {[string match */CLK [get_full_name $pin]]} {
                set clock_pin $pin
            }
        }
        set setup_path [find_timing_paths -from $clock_pin -path_delay max]
        set hold_path [find_timing_paths -from $clock_pin -path_delay min]
        if {[llength $setup_path] == 0 || [llength $hold_path] == 0} {
            error "flat timing: no timed path from $sync"
        }
        set setup_slack 1e9
        foreach path $setup_path {
            if {[get_property $path slack] < $setup_slack} {
                set setup_slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        set hold_slack [tcl::mathfunc::min {*}[lmap path $hold_path {get_property $path slack}]]
        puts [format "flat timing: reset %s setup slack %.1f ps to %s, hold slack %.1f ps" $sync $setup_slack \
            $endpoint $hold_slack]
        lappend reset_figures [format "reset %s %.3f %.3f" $sync $setup_slack $hold_slack]
    }
    if {[llength $reset_figures] != 3} {
        error "flat timing: [llength $reset_figures] reset synchronizers found, expected 3"
    }
}

# Record the clock arrival at every rising-edge register clock pin of the core clock and the clocks made from it,
# midway between early and late; register files are listed apart
set arrivals [open $out_dir/clock_arrivals.txt w]
set registers 0
set rise [lindex [[get_clocks clk] waveform] 0]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set macro [expr {[get_property $cell ref_name] in $::env(FLAT_MACROS)}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "flat timing: no rising clock arrival at [get_full_name $pin]"
    }
    puts $arrivals [format "%s %s %.3f" [expr {$macro ? "macro" : $clock}] [get_full_name $pin] \
        [expr {($early + $late) / 2 - $rise}]]
    incr registers [expr {!$macro}]
    if {$registers % 10000 == 0} {
        puts "flat timing: $registers register clock arrivals"
    }
}
close $arrivals
puts "flat timing: $registers register clock arrivals written"

# Write the figures for the targets check
set summary [open $out_dir/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "top_spef $::env(FLAT_TOP_SPEF)"
puts $summary [format "setup_wns %.3f" $setup_wns]
puts $summary [format "setup_tns %.3f" $setup_tns]
puts $summary [format "hold_wns %.3f" $hold_wns]
puts $summary [format "hold_tns %.3f" $hold_tns]
puts $summary "registers $registers"
puts $summary "unannotated $unannotated"
foreach line $reset_figures {
    puts $summary $line
}
close $summary
puts "flat timing: done in [expr {[clock seconds] - $started}] s"

# Flat hold at an output port

# Time the block as the flat check does, with its inputs and its outputs in FLAT_OUT
source [file join [file dirname [info script]] flat_timing.tcl]
set probe_started [clock seconds]
set figures [open $out_dir/probe.txt w]
set report_file $out_dir/probe.rpt
file delete $report_file
puts "flat hold probe: mode $mode, corner $corner"

# Write a figure to the log and to probe.txt
proc figure {name value} {
    puts $::figures "$name $value"
    puts "flat hold probe: $name $value"
}

# Split a full_clock_expanded report of one hold path into launch clock, data and capture clock pins, with times
proc read_path {text} {
    set part launch
    set path [dict create launch {} data {} capture {} crpr 0.0 arrival {} required {} slack {}]
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?} $line -> delay time pin cell]} {
            dict lappend path $part [list $pin $cell $time]
            if {$part eq "launch" && [string match {*/CLK} $pin] && ![string match ICG* $cell]} {
                set part data
            }
        } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
            if {[dict get $path arrival] eq ""} {
                dict set path arrival $time
            }
            set part capture
        } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set path crpr $delay
        } elseif {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
            if {[dict get $path required] eq ""} {
                dict set path required $time
            }
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> time]} {
            dict set path slack $time
        }
    }
    foreach part {launch capture} {
        if {[llength [dict get $path $part]] < 2} {
            error "flat hold probe: no $part clock path in the report"
        }
    }
    if {[dict get $path slack] eq "" || [dict get $path arrival] eq ""} {
        error "flat hold probe: no slack or arrival in the report"
    }
    return $path
}

# Report one hold path with both clock paths expanded, and read it back
proc hold_path {from to label} {
    with_output_to_variable text {
        report_checks -path_delay min -from $from -to $to -format full_clock_expanded -digits 3
    }
    set channel [open $::report_file a]
    puts $channel "== $label\n$text"
    close $channel
    return [read_path $text]
}

# Take the last pin of a clock path, with its time
proc clock_end {path part} {
    return [lindex [dict get $path $part] end]
}

# Find the last pin that both clock paths share
proc common_point {path} {
    set common {}
    foreach launch [dict get $path launch] capture [dict get $path capture] {
        if {[lindex $launch 0] ne [lindex $capture 0]} {
            break
        }
        set common [lindex $launch 0]
    }
    return $common
}

# List the clock gate pins on a clock path, with their times
proc gate_on {path part} {
    set found {}
    foreach step [dict get $path $part] {
        if {[string match ICG* [lindex $step 1]]} {
            lappend found $step
        }
    }
    return $found
}

# Find the worst hold path to an output port, and the path named by FLAT_PROBE_PORT
set worst_output [lindex [find_timing_paths -path_delay min -to [all_outputs] -sort_by_slack] 0]
if {$worst_output eq ""} {
    error "flat hold probe: no hold path to an output"
}
set worst_port [get_full_name [get_property $worst_output endpoint]]
set worst_start [get_full_name [get_property $worst_output startpoint]]
figure worst_output_port $worst_port
figure worst_output_start $worst_start
figure worst_output_slack [format %.3f [get_property $worst_output slack]]
set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
figure hold_wns [format %.3f [get_property $worst slack]]
figure hold_worst_start [get_full_name [get_property $worst startpoint]]
figure hold_worst_end [get_full_name [get_property $worst endpoint]]
set port [expr {[info exists ::env(FLAT_PROBE_PORT)] ? $::env(FLAT_PROBE_PORT) : $worst_port}]
set probe_path [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
set start_pin [get_property $probe_path startpoint]
set start [get_full_name $start_pin]
figure port $port
figure start $start
if {[get_property $start_pin direction] ne "input" && ![string match */CLK $start]} {
    set start_pin [get_pins -of_objects [$start_pin instance] -filter "name == CLK"]
}

# Read the path with the constraints' derates
set derated [hold_path $start_pin [get_ports $port] "derated, as the flat check times it"]
lassign [clock_end $derated launch] launch_pin launch_cell launch_early
lassign [clock_end $derated capture] reference_pin reference_cell reference_late
figure reference_pin $reference_pin
figure slack_derated [dict get $derated slack]
figure launch_early $launch_early
figure reference_late $reference_late
figure crpr [format %.3f [expr {-[dict get $derated crpr]}]]
figure data_early [format %.3f [expr {[dict get $derated arrival] - $launch_early}]]
figure common_point [common_point $derated]
foreach step [gate_on $derated launch] {
    figure launch_gate_step "[lindex $step 0] [lindex $step 2]"
}
foreach step [gate_on $derated capture] {
    figure reference_gate_step "[lindex $step 0] [lindex $step 2]"
}

# List the hold slack of every output port, with its launch clock, clock to output, logic and required time
set port_slacks {}
set ports [open $out_dir/probe_ports.txt w]
puts $ports "port slack start clock_early clock_to_output logic required"
foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack] {
    set slack [get_property $path slack]
    lappend port_slacks $slack
    set port_start [get_property $path startpoint]
    set points [get_property $path points]
    set output_time [get_property [lindex $points 0] arrival]
    set clock_time $output_time
    if {[get_property $port_start direction] eq "output"} {
        set clock_pin [get_pins -of_objects [$port_start instance] -filter "is_clock == 1"]
        with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
            set clock_time $early
        }
    }
    puts $ports [format "%s %.3f %s %.3f %.3f %.3f %.3f" [get_full_name [get_property $path endpoint]] $slack \
        [get_full_name $port_start] $clock_time [expr {$output_time - $clock_time}] \
        [expr {[get_property $path arrival] - $output_time}] [get_property $path required]]
}
close $ports
set port_slacks [lsort -real $port_slacks]
figure output_ports [llength $port_slacks]
figure output_slack_median [format %.3f [lindex $port_slacks [expr {[llength $port_slacks] / 2}]]]
figure output_slack_below_10 [llength [lmap slack $port_slacks {expr {$slack < 10 ? $slack : [continue]}}]]
figure output_slack_below_20 [llength [lmap slack $port_slacks {expr {$slack < 20 ? $slack : [continue]}}]]

# Read the probed path again without the on-chip variation, the register files' own derate kept
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
set nominal [hold_path $start_pin [get_ports $port] "without on-chip variation"]
lassign [clock_end $nominal launch] - - launch_nominal
lassign [clock_end $nominal capture] nominal_reference - reference_nominal
if {$nominal_reference ne $reference_pin} {
    error "flat hold probe: reference $nominal_reference without derates, $reference_pin with them"
}
figure slack_nominal [dict get $nominal slack]
figure launch_nominal $launch_nominal
figure reference_nominal $reference_nominal
figure crpr_nominal [format %.3f [expr {-[dict get $nominal crpr]}]]
figure data_nominal [format %.3f [expr {[dict get $nominal arrival] - $launch_nominal}]]
foreach step [gate_on $nominal launch] {
    figure launch_gate_step_nominal "[lindex $step 0] [lindex $step 2]"
}
foreach step [gate_on $nominal capture] {
    figure reference_gate_step_nominal "[lindex $step 0] [lindex $step 2]"
}

# Split the loss to on-chip variation by where it falls
figure ocv_launch_clock [format %.3f [expr {$launch_nominal - $launch_early}]]
figure ocv_reference_clock [format %.3f [expr {$reference_late - $reference_nominal}]]
figure ocv_data [format %.3f [expr {[dict get $nominal arrival] - $launch_nominal - [dict get $derated arrival] + $launch_early}]]
figure ocv_total [format %.3f [expr {[dict get $nominal slack] - [dict get $derated slack]}]]

# Collect the clock sinks below a pin through buffers and inverters, as register clock pins
proc clock_sinks {pin} {
    set sinks {}
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set sinks [concat $sinks [clock_sinks [get_pins -of_objects $cell -filter "direction == output"]]]
        } elseif {[get_property $load is_clock]} {
            lappend sinks $load
        }
    }
    return $sinks
}

# Measure a register's clock arrival midway between early and late, as the flat check does
proc nominal_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}
# Record every register clock arrival without variation, by slice and for the top
set arrivals [open $out_dir/probe_arrivals.txt w]
set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::env(FLAT_MACROS)} {
        continue
    }
    set time [nominal_arrival $pin]
    if {$time eq ""} {
        continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_slice[0-9])/} $name -> slice] ? $slice : "top"}]
    dict lappend groups $group $time
    dict lappend groups all $time
    puts $arrivals [format "%s %s %.3f" $group $name $time]
}
close $arrivals

# Give the count, earliest, mean and latest of a group
proc spread {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%d %.3f %.3f %.3f" [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
dict for {group times} $groups {
    figure "arrivals_$group" [spread $times]
}
set slice_times {}
dict for {group times} $groups {
    if {[string match u_slice* $group]} {
        set slice_times [concat $slice_times $times]
    }
}
figure arrivals_slices [spread $slice_times]

# Give the arrivals below each clock gate of the top, the launch register's gate marked
set launch_gate {}
foreach step [gate_on $nominal launch] {
    if {[string match */GCLK [lindex $step 0]]} {
        set launch_gate [lindex $step 0]
    }
}
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set output_name [get_full_name $output]
    set times [lmap sink [clock_sinks $output] {nominal_arrival $sink}]
    set times [lsearch -all -inline -not $times {}]
    if {![llength $times]} {
        continue
    }
    set label [expr {$output_name eq $launch_gate ? "launch_branch" : "top_gate"}]
    figure $label "$output_name [spread $times]"
}
figure top_gates [llength $gates]
close $figures
puts "flat hold probe: done in [expr {[clock seconds] - $probe_started}] s"

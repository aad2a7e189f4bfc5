# Top constraint reading

# Read the constraints and stop on any warning, as read_constraints does, but pass by the note that a slice's timing
# view cannot know that pins on one net switch together (STA-3792); the first timing update with the tree prints it,
# and it is no fault of the constraints
proc read_top_constraints {} {
    tee -variable messages [list read_sdc $::env(SDC_FILE)]
    set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122|STA-1140|STA-3792}]
    foreach warning $warnings {
        puts "constraints: $warning"
    }
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings in $::env(SDC_FILE)"
    }
}

# Time the shift mode beside the functional one at both corners, so that hold repair sees the raw resets into their
# synchronizers and the chains; the functional mode stays the mode of commands
proc add_shift_mode {} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Clock pins of the slices of both layouts
proc slice_clock_pins {} {
    set pins {}
    foreach master_name $::slice_masters {
        lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $master_name"] -filter "name == clk"]
    }
    return $pins
}

# Add a hold margin at the slices' clock pins in both modes, over the SDC's hold uncertainty
proc margin_slice_pins {margin} {
    set channel [open $::env(SDC_FILE)]
    set text [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> uncertainty]} {
        error "constraints: no hold uncertainty in $::env(SDC_FILE)"
    }
    foreach mode {func shift} {
        set_mode $mode
        set pins [slice_clock_pins]
        set_clock_uncertainty -hold [expr {$uncertainty + $margin}] $pins
    }
    set_mode func
    puts [format "constraints: hold uncertainty %.1f ps at %d slice clock pins" [expr {$uncertainty + $margin}] [llength $pins]]
}

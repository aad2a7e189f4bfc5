# Repeaters of the arm buses

# Nets that run from a slice beyond the first of its arm to the corner: one pin on that slice's corner edge, and no
# pin on any other slice. Returns {net slice_pin offset slice_index} with the pin's offset along the corner edge.
proc arm_bus_nets {block slices axis clock_nets} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst $slices {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getName] in $clock_nets} continue
            if {[string match tbuf_* [[$iterm getMTerm] getName]]} continue
            set on_slices [lsearch -all -inline -exact [lmap other [$net getITerms] { [[$other getInst] getMaster] isBlock }] 1]
            if {[llength $on_slices] != 1} continue
            set box [$iterm getBBox]
            set offset [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            regexp {(\d+)$} [$inst getName] -> index
            lappend found [list $net $iterm $offset $index]
        }
    }
    return $found
}

# Free tracks of a layer across a span: neither reserved nor under a pad of the supply mesh's stacks
proc free_bus_tracks {block layer_name every low high} {
    set tech [$block getTech]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                set center [expr {$horizontal ? ([$wire yMin] + [$wire yMax]) / 2 : ([$wire xMin] + [$wire xMax]) / 2}]
                dict set taken $center 1
            }
        }
    }
    set tracks {}
    for {set k 0} {$k < $count} {incr k} {
        set position [expr {$origin + $k * $step}]
        if {$k % $every == 0 || $position < $low || $position > $high || [dict exists $taken $position]} continue
        lappend tracks $position
    }
    return $tracks
}

# Put one repeater on each bus net of an arm in the channel next to the arm's first slice, on a track of its own
# over that slice. The tracks are dealt out in the order of the pins along the slices' corner edge, evenly over the
# whole width of the arm, so that the slices' pins, which crowd part of the edge, do not crowd the same part of the
# first slice, and the router has no cause to detour the nets. Neighbouring repeaters step across the channel in turn
# over so many rows, so that each finds its place and its pins room beside its own track. Returns the number of
# repeaters.
proc plan_arm_repeaters {block arm_slices first_slice layer_name every repeater_cell clock_nets rows} {
    set dbu [$block getDbUnitsPerMicron]
    set first_box [$first_slice getBBox]
    set horizontal [expr {[[[$block getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set axis [expr {$horizontal ? "y" : "x"}]

    # Channel between the first slice and the next
    set next_box [[lindex [lsort -command [list compare_along $axis] $arm_slices] 0] getBBox]
    set site [[lindex [$block getRows] 0] getSite]
    set margin [expr {2 * [$site getHeight]}]
    if {$horizontal} {
        set channel [list [expr {[$first_box xMax] + $margin}] [expr {[$next_box xMin] - $margin}]]
        set tracks [free_bus_tracks $block $layer_name $every [$first_box yMin] [$first_box yMax]]
    } else {
        set channel [list [expr {[$first_box yMax] + $margin}] [expr {[$next_box yMin] - $margin}]]
        set tracks [free_bus_tracks $block $layer_name $every [$first_box xMin] [$first_box xMax]]
    }

    # Deal the tracks out in pin order, nets of the nearer slice first where pins line up
    set nets [lsort -integer -index 3 [arm_bus_nets $block $arm_slices $axis $clock_nets]]
    set nets [lsort -integer -index 2 $nets]
    set count [llength $nets]
    if {$count > [llength $tracks]} {
        error "repeaters: $count bus nets over [$first_slice getName] and [llength $tracks] free $layer_name tracks"
    }
    set placed 0
    set repeaters 0
    foreach bus_net $nets {
        lassign $bus_net net iterm offset index
        set track [lindex $tracks [expr {int(($placed + 0.5) * [llength $tracks] / $count)}]]
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set name [string map {/ _ [ _ ] _} "bus_repeater_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]

        # Drive the corner's loads from the repeater where the slice drives the net, else the slice pin. Keep repairs
        # off the repeater, and off the corner's loads that it drives across the first slice, since a buffer there
        # would take a track of its own; the driver of a slice input stays free for repair to size.
        if {[$iterm isOutputSignal]} {
            set loads [lmap other [$net getITerms] {
                expr {$other ne $iterm && [$other isInputSignal] ? [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]] : [continue]}
            }]
            if {![llength $loads]} continue
        } else {
            set loads $pin
        }
        set repeater [insert_bus_repeater $block $repeater_cell $loads $channel $track $horizontal $placed $rows $name]
        $repeater setDoNotTouch 1
        if {[$iterm isOutputSignal]} {
            [[$repeater findITerm Y] getNet] setDoNotTouch 1
        }
        incr repeaters
        incr placed
    }
    return $repeaters
}

# Insert one repeater before the loads, on its track, stepped across the span between low and high by its turn
proc insert_bus_repeater {block cell loads span track horizontal turn rows name} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $span low high
    set across [expr {$low + ($turn % $rows) * ($high - $low) / ($rows - 1)}]
    set location [expr {$horizontal ? [list $across $track] : [list $track $across]}]
    set location [lmap value $location { expr {$value / double($dbu)} }]
    set repeater [insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name $name \
        -net_name ${name}_net]
    return [$block findInst [get_full_name $repeater]]
}

proc compare_along {axis a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {$axis eq "y" ? [$box_a xMin] - [$box_b xMin] : [$box_a yMin] - [$box_b yMin]}]
}

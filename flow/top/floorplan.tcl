# Top floorplan

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
set started [clock seconds]

# Read the design, the slice by its abstract and timing view
load_design
read_constraints
set_thread_count $::env(THREADS)

# Make the L outline with rows inside it
# The rows under the notch end one row short of it, because the grid draws no rail along the notch's lower edge
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set row_height [$site getHeight]
lassign $die_outline x0 y0 x1 y1 x2 y2 x3 y3 x4 y4 x5 y5
set notch_floor [expr {$y2 - $row_height / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core_outline [list $x0 $y0 $x1 $y1 $x2 $notch_floor $x3 $notch_floor $x4 $y4 $x5 $y5]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Describe the outline, tracks, slice and ports for the planner
proc json_string {text} { return "\"$text\"" }
proc json_array {args} { return "\[[join $args ,]\]" }
proc json_object {args} { return "{[join [lmap {key value} $args { format {"%s":%s} $key $value }] ,]}" }
puts "floorplan: describing the design for the planner"
set outline [lmap point [[$block getDieAreaPolygon] getPoints] { json_array {*}$point }]
set tracks {}
foreach layer_name {M4 M5 M6 M7} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    lappend tracks $layer_name [json_object \
        direction [json_string [[$tech findLayer $layer_name] getDirection]] \
        x [json_array $x_origin $x_count $x_step] y [json_array $y_origin $y_count $y_step]]
}
set site_master [[lindex [$block getRows] 0] getSite]
set layer_widths [concat {*}[lmap layer_name $reserved_layers { list $layer_name [[$tech findLayer $layer_name] getWidth] }]]

# Describe each slice layout's outline and pins
proc describe_master {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "floorplan: no abstract of $master_name" }
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [json_array [json_string [[$box getTechLayer] getName]] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [$mterm getName] [json_object \
            direction [json_string [$mterm getIoType]] use [json_string [$mterm getSigType]] \
            shapes [json_array {*}$shapes]]
    }
    return [json_object size [json_array [$master getWidth] [$master getHeight]] pins [json_object {*}$pins]]
}
set masters [concat {*}[lmap name $slice_masters { list $name [describe_master $name] }]]

# Follow a port's net through buffers to the slice pins it reaches
proc slice_pins_of_net {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] in $::slice_masters} {
            lappend found [json_array [json_string [$inst getName]] [json_string [[$iterm getMTerm] getName]]]
            continue
        }
        if {$depth == 0 || [$master isBlock]} continue
        set signal [lmap other [$inst getITerms] { expr {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" ? $other : [continue]} }]
        if {[llength $signal] != 2} continue
        foreach other $signal {
            if {$other ne $iterm} { lappend found {*}[slice_pins_of_net [$other getNet] [expr {$depth - 1}]] }
        }
    }
    return $found
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set reached [expr {$net eq "NULL" ? {} : [slice_pins_of_net $net 2]}]
    lappend ports [$bterm getName] [json_object \
        direction [json_string [$bterm getIoType]] slice_pins [json_array {*}$reached]]
}

set slices [concat {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $slice_masters ? [list [$inst getName] [json_string [[$inst getMaster] getName]]] : [continue]}
}]]

set description [json_object \
    dbu $dbu outline [json_array {*}$outline] tracks [json_object {*}$tracks] \
    layer_widths [json_object {*}$layer_widths] reserved_every $reserved_every \
    site [json_array [$site_master getWidth] [$site_master getHeight]] \
    north_master [json_string $slice_master] east_master [json_string $east_slice_master] \
    masters [json_object {*}$masters] slices [json_object {*}$slices] ports [json_object {*}$ports]]
set channel [open $::env(RESULTS)/floorplan.json w]
puts $channel $description
close $channel

# Plan slice positions, pins and reserved tracks
puts "floorplan: planning"
puts [exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py $::env(RESULTS)/floorplan.json $::env(RESULTS) 2>@1]
source $::env(RESULTS)/floorplan_plan.tcl

# Place the slices
foreach {name x y orientation} $slice_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Confirm that each slice's tbuf_ edge faces the notch and its clock edge faces the corner
proc pin_sides {inst pin_name} {
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set inst_box [$inst getBBox]
    set sides {}
    if {[$pin_box xMax] == [$inst_box xMax]} { lappend sides east }
    if {[$pin_box xMin] == [$inst_box xMin]} { lappend sides west }
    if {[$pin_box yMax] == [$inst_box yMax]} { lappend sides north }
    if {[$pin_box yMin] == [$inst_box yMin]} { lappend sides south }
    return $sides
}
foreach {name tbuf_side clock_side} $slice_sides {
    set inst [$block findInst $name]
    set seen_tbuf [pin_sides $inst tbuf_req_valid]
    set seen_clock [pin_sides $inst clk]
    if {$tbuf_side ni $seen_tbuf || $clock_side ni $seen_clock} {
        error "floorplan: $name ([$inst getOrient]) has its tbuf_ pins on its $seen_tbuf edge and its clock on its $seen_clock edge"
    }
    set box [$inst getBBox]
    puts "floorplan: $name [$inst getOrient] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]), tbuf_ pins on its $tbuf_side edge, clock on its $clock_side edge"
}

# Remove rows under the slices, then add taps
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Reserve every fourth M6 and M7 track for chip routing
foreach {layer_name rects} $reserved_tracks {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects { odb::dbObstruction_create $block $layer {*}$rect }
    puts "floorplan: [llength $rects] reserved shapes on $layer_name"
}

# Place the pins
foreach {name layer x y width height} $pin_places {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND} ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "floorplan: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]" }

# Save
save_stage
puts "floorplan: done in [expr {[clock seconds] - $started}] s"

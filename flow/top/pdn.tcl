# Top power grid

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
set started [clock seconds]

load_design
read_constraints
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the top's M5 straps up with the northern slices' straps, so that stacks in the channels share their M7 tracks
set anchor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master || [$inst getOrient] ne "R0"} continue
    set strap [lindex [[lindex [[[$inst getMaster] findMTerm VDD] getMPins] 0] getGeometry] 0]
    lappend anchor [expr {[lindex [$inst getLocation] 0] + ([$strap xMin] + [$strap xMax]) / 2}]
}
set pitch_dbu [expr {round($m5_strap_pitch * $dbu)}]
set m5_strap_offset [expr {([lindex $anchor 0] % $pitch_dbu) / double($dbu)}]
puts "pdn: the top's first M5 strap is centred at $m5_strap_offset um, in line with the northern slices' straps"

# Own grid for the top's cells: rails, and M5 straps in the corner, channels and strips, which stop at the slices
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset \
    -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Join each rail that a strap stops short of, under the ports along the die's edges, to the next rail of its net
# that the strap reaches: an M3 jumper as wide as the strap's M3 pad, with the stack's V2 via on the rail
set reach [expr {round($edge_jumper_reach * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set pads {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via ne "NULL" && [string match VIA23* [$via getName]]} {
                    dict set vias "[expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]" $via
                }
                continue
            }
            set layer_name [[$wire getTechLayer] getName]
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {$layer_name eq "M2" && [$wire getDX] > [$wire getDY]} { lappend rails $box }
            if {$layer_name eq "M5" && [$wire getDY] > [$wire getDX]} { lappend straps $box }
            if {$layer_name eq "M3"} { lappend pads $box }
        }
    }
    set jumper_wire [odb::dbSWire_create $net ROUTED]
    set jumpers 0
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x [expr {($sx0 + $sx1) / 2}]
        set crossing [lsort -integer [lmap rail $rails {
            lassign $rail rx0 ry0 rx1 ry1
            expr {$rx0 <= $x && $x <= $rx1 ? ($ry0 + $ry1) / 2 : [continue]}
        }]]
        set inside [lmap y $crossing { expr {$y >= $sy0 && $y <= $sy1 ? $y : [continue]} }]
        if {![llength $inside]} continue
        foreach {outer target} [list \
            [lindex [lmap y $crossing { expr {$y < $sy0 && $sy0 - $y <= $reach ? $y : [continue]} }] 0] [lindex $inside 0] \
            [lindex [lmap y $crossing { expr {$y > $sy1 && $y - $sy1 <= $reach ? $y : [continue]} }] end] [lindex $inside end]] {
            if {$outer eq "" || ![dict exists $vias "$x $target"]} continue
            set pad [lindex [lmap box $pads {
                lassign $box px0 py0 px1 py1
                expr {$px0 <= $x && $x <= $px1 && $py0 <= $target && $target <= $py1 ? $box : [continue]}
            }] 0]
            if {$pad eq ""} continue
            lassign $pad px0 py0 px1 py1
            set half [expr {($py1 - $py0) / 2}]
            set low [expr {min($outer, $target) - $half}]
            set high [expr {max($outer, $target) + $half}]
            odb::dbSBox_create $jumper_wire [$tech findLayer M3] $px0 $low $px1 $high STRIPE
            odb::dbSBox_create $jumper_wire [dict get $vias "$x $target"] $x $outer STRIPE
            incr jumpers
        }
    }
    puts "pdn: $jumpers $net_name rails joined under the edge ports by M3 jumpers"
}

# Describe the top's straps, the tracks and the stack vias for the planner
proc json_string {text} { return "\"$text\"" }
proc json_array {args} { return "\[[join $args ,]\]" }
proc json_object {args} { return "{[join [lmap {key value} $args { format {"%s":%s} $key $value }] ,]}" }

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            lappend straps [json_array [json_string $net_name] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set tracks {}
foreach layer_name $reserved_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set pattern [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    lappend tracks $layer_name [json_array {*}$pattern]
}
set vias {}
foreach via_name {VIA56 VIA67 VIA78 VIA89} {
    set shapes [lmap box [[$tech findVia $via_name] getBoxes] {
        json_array [json_string [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend vias $via_name [json_array {*}$shapes]
}

# Read each slice layout's stack record, each in a namespace of its own, since both set the same names
set records {}
foreach {master_name stack_file} [list $slice_master $::env(SLICE_STACKS) $east_slice_master $::env(EAST_SLICE_STACKS)] {
    namespace eval ::record_$master_name [list source $stack_file]
    set record {}
    foreach net_name {VDD VSS} {
        set variable ::record_${master_name}::slice_stacks_[string tolower $net_name]
        set points [expr {[info exists $variable] ? [set $variable] : {}}]
        lappend record $net_name [json_array {*}[lmap point $points { json_array {*}[lmap value $point { expr {round($value * $dbu)} }] }]]
    }
    set rows [set ::record_${master_name}::slice_stack_rows]
    set strap_centers {}
    foreach net_name {VDD VSS} {
        set centers [set ::record_${master_name}::slice_straps_[string tolower $net_name]]
        lappend strap_centers $net_name [json_array {*}[lmap center $centers { expr {round($center * $dbu)} }]]
    }
    lappend records $master_name [json_object stacks [json_object {*}$record] \
        rows [json_array {*}[lmap row $rows { expr {round($row * $dbu)} }]] \
        straps [json_object {*}$strap_centers] \
        strap_width [expr {round([set ::record_${master_name}::slice_strap_width] * $dbu)}]]
}
set description [json_object \
    straps [json_array {*}$straps] tracks [json_object {*}$tracks] reserved_every $reserved_every \
    records [json_object {*}$records] vias [json_object {*}$vias] \
    stack [json_object v5_cuts $stack_v5_cuts v7_cuts $stack_v7_cuts \
        tracks [json_object $slice_master $stack_tracks_north $east_slice_master $stack_tracks_east]] \
    mesh [json_object width [expr {round($mesh_width * $dbu)}] spacing [expr {round($mesh_spacing * $dbu)}] \
        pitch [expr {round($mesh_pitch * $dbu)}] strip_width [expr {round($strip_mesh_width * $dbu)}] \
        cut [expr {round($mesh_cut * $dbu)}] cut_pitch [expr {round($mesh_cut_pitch * $dbu)}]]]
set channel [open $::env(RESULTS)/pdn.json w]
puts $channel $description
close $channel

# Plan the M8 and M9 mesh and the via stacks
puts [exec $::env(PYTHON) $::env(FLOW_DIR)/pdn.py $::env(RESULTS) 2>@1]
source $::env(RESULTS)/pdn_plan.tcl

# Draw the mesh, the stack pads and the stacks' single vias as special wiring
set swires [dict create]
foreach net_name {VDD VSS} {
    dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach shape $mesh_shapes {
    lassign $shape net_name layer_name x0 y0 x1 y1
    odb::dbSBox_create [dict get $swires $net_name] [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
}
foreach via $stack_vias {
    lassign $via net_name via_name x y
    odb::dbSBox_create [dict get $swires $net_name] [$tech findVia $via_name] $x $y STRIPE
}

# Join M8 and M9 where nets cross, with one cut array for each crossing size
set cut_layer [$tech findLayer V8]
set cut [expr {round($mesh_cut * $dbu)}]
set cut_spacing [expr {round(($mesh_cut_pitch - $mesh_cut) * $dbu)}]
foreach crossing $mesh_crossings {
    lassign $crossing net_name x0 y0 x1 y1 rows columns
    set name "mesh_v8_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer M8]
        $params setCutLayer $cut_layer
        $params setTopLayer [$tech findLayer M9]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $cut_spacing
        $params setYCutSpacing $cut_spacing
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    odb::dbSBox_create [dict get $swires $net_name] $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Give the top's supply pins on every M9 strap
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach shape $mesh_shapes {
        lassign $shape shape_net layer_name x0 y0 x1 y1
        if {$shape_net ne $net_name || $layer_name ne "M9"} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer M9] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
}
puts "pdn: [llength $mesh_shapes] mesh and pad shapes, [llength $stack_vias] stack vias, [llength $mesh_crossings] M8-M9 cut arrays"

# Check that every cell and slice reaches the grid
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

puts "pdn: done in [expr {[clock seconds] - $started}] s"
save_stage

# Strips between the slices and the notch

# Boxes of the two strips in database units: from the slices' inner edges to the notch, along each arm
proc strip_boxes {block slice_master} {
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            lassign $point notch_x notch_y
        }
    }
    set north {}
    set east {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $slice_master} { lappend north [$inst getBBox] }
        if {$master_name eq $::east_slice_master} { lappend east [$inst getBBox] }
    }
    return [list \
        [list [tcl::mathfunc::max {*}[lmap box $north {$box xMax}]] [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]] \
            $notch_x [$die yMax]] \
        [list [tcl::mathfunc::min {*}[lmap box $east {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $east {$box yMax}]] \
            [$die xMax] $notch_y]]
}

# Fence the strips for the given cells alone, so that the placer and the legalizer put every other cell elsewhere
proc fence_strips {block slice_master members} {
    set strips [odb::dbRegion_create $block port_strips]
    $strips setRegionType EXCLUSIVE
    foreach box [strip_boxes $block $slice_master] {
        odb::dbBox_create $strips {*}$box
    }
    set group [odb::dbGroup_create $strips port_strips]
    foreach inst $members {
        $group addInst $inst
    }
    return [llength [$group getInsts]]
}

# Cells placed in the strips
proc strip_cells {block slice_master} {
    set boxes [strip_boxes $block $slice_master]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# Keep cells out of each strip between the notch corner and the first tile-buffer pin along it, less a margin, where
# the pins leave such a mouth: the placer otherwise fills that mouth with the packer's color select, and every bus
# and port net that leaves the strip then has to pass over it or over the slice beside it. The blockage is soft
# because the rows' taps stand in it.
proc block_strip_mouths {block slice_master margin} {
    set north_pins {}
    set east_pins {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $::slice_masters} continue
        foreach iterm [$inst getITerms] {
            if {![string match tbuf_* [[$iterm getMTerm] getName]]} continue
            if {$master_name eq $slice_master} {
                lappend north_pins [[$iterm getBBox] yMin]
            } else {
                lappend east_pins [[$iterm getBBox] xMin]
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($margin * $dbu)}]
    lassign [strip_boxes $block $slice_master] north east
    lset north 3 [expr {[tcl::mathfunc::min {*}$north_pins] - $reach}]
    lset east 2 [expr {[tcl::mathfunc::min {*}$east_pins] - $reach}]
    set mouths {}
    foreach mouth [list $north $east] {
        lassign $mouth x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        [odb::dbBlockage_create $block {*}$mouth] setSoft
        lappend mouths [lmap coordinate $mouth { expr {$coordinate / double($dbu)} }]
    }
    return $mouths
}

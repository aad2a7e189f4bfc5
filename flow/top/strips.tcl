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
        if {[[$inst getMaster] getName] ne $slice_master} continue
        if {[$inst getOrient] eq "R0"} { lappend north [$inst getBBox] } else { lappend east [$inst getBBox] }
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

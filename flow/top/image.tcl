# Top layout pictures

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Show the signal and clock wires where asked, and then hide the supply mesh, which would cover the slices
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set options {}
foreach {kind shown} [list Signal $wires Clock $wires Power [expr {!$wires}] Ground [expr {!$wires}]] {
    lappend options -display_option [list Nets/$kind [expr {$shown ? "true" : "false"}]]
}

# Draw the whole outline
set image [file normalize $::env(IMAGE)]
save_image -resolution 0.25 {*}$options $image

# Draw the notch corner closely, where reserved tracks, pins and slice edges meet
set detail [file rootname $image]_corner.png
save_image -area {148 148 170 170} -resolution 0.01 {*}$options $detail
puts "image: wrote $image and $detail"

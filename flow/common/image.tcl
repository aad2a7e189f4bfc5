# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros and pins, and the wires only where asked
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set options {}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$kind [expr {$wires ? "true" : "false"}]]
}
save_image -resolution 0.1 {*}$options [file normalize $::env(IMAGE)]

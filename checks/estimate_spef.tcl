# Estimated parasitics of a top database

# Read the slow corner's libraries and the database
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from the global routes where the database has them, else from the placement
if {[catch {estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)} message]} {
    puts "estimate: no global routes ($message), estimating from the placement"
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
} else {
    puts "estimate: estimated from the global routes"
}
if {![file exists $::env(ESTIMATE_SPEF)]} {
    error "estimate: no SPEF written"
}
puts "estimate: wrote $::env(ESTIMATE_SPEF) from [file tail $::env(ESTIMATE_DB)]"

# Top placement

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
set started [clock seconds]

load_design
read_constraints
set_thread_count $::env(THREADS)
apply_tool_settings
free_test_controls $case_ports
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Swap in scan flops and chain them in name order, so that every chain port has its load before the ports are buffered
source $::env(FLOW_DIR)/scan.tcl
source flow/common/chains.tcl
set scan_flops [lsort -dictionary [swap_scan_flops $scan_port_enable $scan_exclude_patterns]]
connect_gate_test_enables $scan_port_enable
set share [expr {int(ceil([llength $scan_flops] / double($scan_chain_count)))}]
set chains {}
for {set c 0} {$c < $scan_chain_count} {incr c} {
    lappend chains [lrange $scan_flops [expr {$c * $share}] [expr {($c + 1) * $share - 1}]]
}
connect_top_chains $chains $scan_first_port
global_connect

# Pad flops and cells with five or more signal pins by one site on each side, every library master that the rule
# names, since repair sizes cells and swaps their threshold
set block [ord::get_db_block]
set padded [pad_masters $padding_least_signal_pins $padding_sites]
puts "place: padding [llength $padded] masters by $padding_sites site"

# Buffer the ports, so that each port sees one cell beside its pin
buffer_ports

# Keep the strips for the tile-buffer ports' buffers where asked
source $::env(FLOW_DIR)/strips.tcl
if {$strip_fence_stage eq "place"} {
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        if {![string match tbuf_* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { lappend port_buffers [$iterm getInst] }
        }
    }
    puts "place: [fence_strips $block $slice_master $port_buffers] tile-buffer port buffers alone in the strips"
}

# Keep the strips' mouths at the notch corner free of cells
puts "place: strip mouths kept free of cells: [block_strip_mouths $block $slice_master $strip_mouth_margin]"

# Place
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains again by location and write their order
set chains [order_chains_by_location $scan_flops $scan_chain_count $scan_band_height]
connect_top_chains $chains $scan_first_port
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $slice_masters ? [$inst getName] : [continue]} }]
check_top_chains $chains $scan_exclude_patterns [lsort -dictionary $slices] $slice_chain_count
write_top_chains $chains $scan_first_port [lsort -dictionary $slices] $slice_chain_count $::env(RESULTS)/scan_chains.txt

# Give each bus net of an arm a repeater in the channel next to the arm's first slice, on a track of its own over it
source $::env(FLOW_DIR)/repeaters.tcl
set clock_nets [list [[[$block findBTerm clk] getNet] getName]]
foreach {master_name layer_name} [list $slice_master $north_bus_layer $east_slice_master $east_bus_layer] {
    set arm [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]} }]
    set arm [lsort -command [list compare_along [expr {$master_name eq $slice_master ? "x" : "y"}]] $arm]
    set repeaters [plan_arm_repeaters $block [lrange $arm 1 end] [lindex $arm 0] $layer_name $reserved_every \
        $bus_repeater_cell $clock_nets $bus_repeater_rows]
    puts "place: $repeaters bus repeaters beside [[lindex $arm 0] getName] on $layer_name"
}

# Repair with the scan enable free, so that it gets a buffer tree
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Confirm the scan enable's tree: its port drives one buffer, and count the tree's buffers and inverters and its largest fanout
set enable_loads [llength [[[$block findBTerm $scan_port_enable] getNet] getITerms]]
if {$enable_loads != 1} {
    error "place: the scan enable port drives $enable_loads pins"
}
set tree_nets [list [[$block findBTerm $scan_port_enable] getNet]]
set tree_buffers 0
set largest_fanout 0
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr tree_buffers
            lappend tree_nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "place: scan enable tree of $tree_buffers buffers and inverters, largest fanout $largest_fanout"

# Report with the test controls held as the functional mode holds them
set_case_analysis 0 [get_ports $case_ports]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
puts "place: done in [expr {[clock seconds] - $started}] s"

save_stage

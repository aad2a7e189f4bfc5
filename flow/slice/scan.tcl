# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_port_enable] getNet]

# Swap every flop but the synchronizers' for its scan twin; the kit's scan flop stores D through QN as the plain
# flop does, so data pins map one to one
set scan_flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $name
}

# Put the clock gates' test enable on scan enable, so that shift clocks every gated register
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  incr gates
}

puts "scan: [llength $scan_flops] flops swapped, [llength $kept] synchronizer flops kept, $gates clock gates on $scan_port_enable"
foreach name $kept {
  puts "scan: kept $name"
}

# Connect the chains in name order for now, so that every scan input is timed; they are stitched again by location
# after global placement
source flow/common/chains.tcl
set scan_flops [lsort -dictionary $scan_flops]
set chain_length [expr {int(ceil([llength $scan_flops] / double($scan_chain_count)))}]
set chains {}
for {set c 0} {$c < $scan_chain_count} {incr c} {
  lappend chains [lrange $scan_flops [expr {$c * $chain_length}] [expr {($c + 1) * $chain_length - 1}]]
}
connect_chains $chains $scan_out_buffer

# Scan chain connection

# Connect each chain, a list of scan flop names, from scan_in[c] through SI and QN to a buffer that drives scan_out[c];
# a second call replaces the order of the first
proc connect_chains {chains buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain 0
  foreach flops $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $flops {
      set flop [$block findInst $name]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
      }
      set previous [$output getNet]
    }

    # Drive the chain output through a buffer in place of the constant that the source ties it to
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [lsearch -all -not [lmap other [$driver getITerms] {$other getNet}] NULL]] == 0} {
          odb::dbInst_destroy $driver
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
  }
}

# Order scan flops into chains by placement: equal shares in strips from west to east, each strip walked in bands
# from south to north and back and forth along each band, so that every chain starts near the south edge
proc order_chains_by_location {flops chain_count band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach name $flops {
    set box [[$block findInst $name] getBBox]
    lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set placed [lsort -real -index 1 $placed]
  set share [expr {int(ceil([llength $placed] / double($chain_count)))}]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set strip [lrange $placed [expr {$c * $share}] [expr {($c + 1) * $share - 1}]]
    set bands [dict create]
    foreach entry $strip {
      dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap entry $row {lindex $entry 0}]
      set forward [expr {!$forward}]
    }
    lappend chains $order
  }
  return $chains
}

# Write the chains in shift order, one flop a line under a header per chain, for the shift simulation
proc write_chains {chains file_name} {
  set channel [open $file_name w]
  puts $channel "# Scan chains in shift order from scan_in to scan_out; every stage is an SDFH whose QN drives the next SI,"
  puts $channel "# so the data inverts once per stage; the scan_out buffer does not invert"
  set c 0
  foreach flops $chains {
    puts $channel "chain $c scan_in\[$c\] scan_out\[$c\] [llength $flops]"
    foreach name $flops {
      puts $channel "  $name"
    }
    incr c
  }
  close $channel
}

# Follow the chains through the netlist from each scan input, across buffers, to its scan output, and return them
proc trace_chains {chain_count} {
  set block [ord::get_db_block]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    while {1} {
      set next [next_chain_stage $net 0]
      if {$next eq ""} {
        error "scan trace: chain $c breaks after [llength $flops] flops at net [$net getName]"
      }
      if {$next eq "END"} break
      lappend flops [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# The scan flop whose SI a net reaches through buffers and pairs of inverters alone, END at the chain's scan output,
# or nothing; repair may have split the chain's nets with either
proc next_chain_stage {net depth {inverted 0}} {
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return END
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {!$inverted && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master] && $depth < 16} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [next_chain_stage [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ [string match INV* $master]}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Stop where the netlist's chains differ from the written order
proc check_chains {file_name chain_count} {
  set written {}
  set channel [open $file_name]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+)} $line -> c]} {
      dict set written $c {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend written $c $name
    }
  }
  close $channel
  set c 0
  foreach flops [trace_chains $chain_count] {
    if {![dict exists $written $c] || [dict get $written $c] ne $flops} {
      error "scan check: chain $c in the netlist differs from $file_name"
    }
    puts "scan check: chain $c has [llength $flops] flops in the written order"
    incr c
  }
}

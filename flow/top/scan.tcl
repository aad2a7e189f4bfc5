# Top scan chains

# Swap every flop but the reset synchronizers' for its scan twin, with the scan enable on its SE pin; the kit's scan
# flop stores D through QN as the plain flop does, so data pins map one to one
proc swap_scan_flops {enable_port exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $enable_port] getNet]
  set swapped {}
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set name [$inst getName]
    if {[llength [lmap pattern $exclude_patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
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
    lappend swapped $name
  }
  puts "scan: [llength $swapped] flops swapped, [llength $kept] synchronizer flops kept: [join $kept {, }]"
  return $swapped
}

# Put the test enable of every clock gate that synthesis inferred, whose test pin it tied low, on the scan enable, so
# that shift clocks every gated register; a gate that the source instantiates keeps its own test connection
proc connect_gate_test_enables {enable_port} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $enable_port] getNet]
  set moved 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    set tied 0
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend kept "[$inst getName] ([expr {$tie eq "NULL" ? "open" : [$tie getName]}])"
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    incr moved
  }
  puts "scan: $moved clock gates on $enable_port, [llength $kept] kept: [join $kept {, }]"
  return $moved
}

# The net that feeds a chain from its input port, past the port's buffer once there is one
proc chain_head_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Drive a chain's output port from a net: through the port's buffer once there is one, else straight, in place of
# the constant that the source ties the port to
proc connect_chain_tail {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        return
      }
    }
    $bterm disconnect
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  $bterm connect $net
}

# Connect chain c from scan_in[first + c] through each flop's SI and QN to scan_out[first + c]; a later call
# replaces the order of an earlier one
proc connect_top_chains {chains first_port} {
  set block [ord::get_db_block]
  set heads {}
  for {set c 0} {$c < [llength $chains]} {incr c} {
    lappend heads [chain_head_net "scan_in\[[expr {$first_port + $c}]\]"]
  }
  foreach flops $chains {
    foreach name $flops {
      [[$block findInst $name] findITerm SI] disconnect
    }
  }
  set c 0
  foreach flops $chains head $heads {
    set previous $head
    foreach name $flops {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_chain_tail "scan_out\[[expr {$first_port + $c}]\]" $previous
    incr c
  }
}

# Write every chain in shift order for the shift simulation: the top's own with their flops, and each slice's,
# which pass straight through the top, by instance and the slice's own chain index
proc write_top_chains {chains first_port slices slice_chain_count file_name} {
  set channel [open $file_name w]
  puts $channel "# Scan chains of pwp_top in shift order from scan_in to scan_out, written by the placement stage"
  puts $channel "# chain PORT_INDEX scan_in\[i\] scan_out\[i\] FLOP_COUNT, then one flop a line: an SDFH whose QN drives the"
  puts $channel "# next SI, so the data inverts once per stage; the port buffers do not invert"
  puts $channel "# slice_chain PORT_INDEX scan_in\[i\] scan_out\[i\] INSTANCE SLICE_CHAIN: that slice's own chain, listed in"
  puts $channel "# the slice's chain file"
  foreach inst $slices {
    regexp {(\d+)$} $inst -> s
    for {set c 0} {$c < $slice_chain_count} {incr c} {
      set i [expr {$slice_chain_count * $s + $c}]
      puts $channel "slice_chain $i scan_in\[$i\] scan_out\[$i\] $inst $c"
    }
  }
  set c 0
  foreach flops $chains {
    set i [expr {$first_port + $c}]
    puts $channel "chain $i scan_in\[$i\] scan_out\[$i\] [llength $flops]"
    foreach name $flops {
      puts $channel "  $name"
    }
    incr c
  }
  close $channel
}

# Stop on a chain that holds a synchronizer flop, or on a slice chain port that does not reach its slice pin directly
# or through buffers and pairs of inverters
proc check_top_chains {chains exclude_patterns slices slice_chain_count} {
  foreach flops $chains {
    foreach pattern $exclude_patterns {
      if {[llength [lsearch -all -glob $flops $pattern]]} {
        error "scan: a chain holds a synchronizer flop ($pattern)"
      }
    }
  }
  set block [ord::get_db_block]
  foreach inst_name $slices {
    regexp {(\d+)$} $inst_name -> s
    set inst [$block findInst $inst_name]
    for {set c 0} {$c < $slice_chain_count} {incr c} {
      set i [expr {$slice_chain_count * $s + $c}]
      foreach {port pin} [list "scan_in\[$i\]" "scan_in\[$c\]" "scan_out\[$i\]" "scan_out\[$c\]"] {
        set net [[$inst findITerm $pin] getNet]
        set previous $inst
        set inversions 0
        for {set step 0} {$step < 16 && [llength [$net getBTerms]] == 0} {incr step} {
          set next NULL
          foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {$cell eq $previous || ![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName] -> kind]} continue
            incr inversions [string match *INV $kind]
            set other [expr {[$iterm isInputSignal] ? [$cell findITerm Y] : [$cell findITerm A]}]
            set next [$other getNet]
            set previous $cell
            break
          }
          if {$next eq "NULL"} break
          set net $next
        }
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] < 0 || $inversions % 2} {
          error "scan: $inst_name/$pin does not reach $port ([$net getName] [lmap bterm [$net getBTerms] {$bterm getName}])"
        }
      }
    }
  }
  puts "scan: [llength $chains] top chains free of synchronizer flops, [expr {[llength $slices] * $slice_chain_count}] slice chains reach their ports"
}

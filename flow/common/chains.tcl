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

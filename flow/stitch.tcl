# Scan chain stitching by place

set block [ord::get_db_block]

# Group the scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_source $inst] [list $x $y $inst]
  }
}

# Cut a clock's flops into columns of equal count, one chain each, and order each column by height
# The port buffer that tied scan_out low is kept and now drives the port from the chain's last flop.
proc stitch {block flops chains first_chain} {
  set count [llength $flops]
  set by_x [lsort -integer -index 0 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set column [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set order [lmap entry [lsort -integer -index 1 $column] { lindex $entry 2 }]
    while {[string match $::sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${port}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    set buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$port\]"] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "scan_out\[$port\] has no port buffer to take the chain"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    puts "scan: chain $port has [llength $order] flops"
  }
}
stitch $block [dict get $flops clk] $clk_chains 0
stitch $block [dict get $flops pclk] $pclk_chains $clk_chains

# ================================================================
#  scan_stitch.tcl  Stitch the scan chains by placement
# ================================================================

source flow/lib/common.tcl

read_views
read_db $build_dir/4_1_global_place.odb

set block [ord::get_db_block]
set scan_masters [dict values $scan_cells]

# ----------------------------------------------------------------
#  Clock domains
# ----------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to
# its port, and returns the port and whether the edge is inverted
proc clock_source {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    switch -glob $cell {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_buf_*                   { set input A }
      sg13g2_inv_*                   { set input A; set inverted [expr {!$inverted}] }
      default { error "clock net [$net getName] is driven by $cell [$inst getName]" }
    }
    set net [[$inst findITerm $input] getNet]
  }
}

# ----------------------------------------------------------------
#  Crossing flops
# ----------------------------------------------------------------

# A flop fed straight by a tie or a port, or with a flop of the other
# clock in its data cone, may be a synchronizer's first stage. No chain
# ends on one. A cone too large to follow counts as crossing.
proc crossing_flop {inst domain_of} {
  set clock [dict get $domain_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  set direct 1
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      return 1
    }
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {$direct} {
        return 1
      }
      continue
    }
    set cell [[$driver getMaster] getName]
    if {$direct && [string match sg13g2_tie* $cell]} {
      return 1
    }
    if {[dict exists $domain_of [$driver getName]]} {
      if {[dict get $domain_of [$driver getName]] ne $clock} {
        return 1
      }
      continue
    }
    if {![string match sg13g2_buf_* $cell]} {
      set direct 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------
#  Flops by clock
# ----------------------------------------------------------------

set domain_of [dict create]
set flops_of  [dict create pclk {} hclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  if {$inverted} {
    error "[$inst getName] takes the falling edge of $clock"
  }
  if {![dict exists $flops_of $clock]} {
    error "[$inst getName] is clocked by $clock"
  }
  dict set domain_of [$inst getName] $clock
  dict lappend flops_of $clock $inst
}

# ----------------------------------------------------------------
#  Chain order
# ----------------------------------------------------------------

# Serpentine order over bands of the core, so that neighbours in a chain
# are neighbours on the die
set band [expr {round(50.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set pixel_flops [serpentine [dict get $flops_of pclk] $band]
set pixel_chains [expr {$scan_chains - 1}]
set chains {}
set total [llength $pixel_flops]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set first [expr {$chain * $total / $pixel_chains}]
  set last  [expr {($chain + 1) * $total / $pixel_chains - 1}]
  lappend chains [lrange $pixel_flops $first $last]
}
set chains [linsert $chains $scan_hclk_chain [serpentine [dict get $flops_of hclk] $band]]

# Bring the nearest flop that takes no crossing to the end
set ordered {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![crossing_flop [lindex $chain $index] $domain_of]} break
  }
  if {$index < 0} {
    error "every flop of a chain takes a crossing"
  }
  set tail [lindex $chain $index]
  lappend ordered [concat [lreplace $chain $index $index] [list $tail]]
}

# ----------------------------------------------------------------
#  Stitch
# ----------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-5s %6s  %-48s %s" chain clock flops first last]
foreach chain $ordered index [lsearch -all $ordered *] {
  set scan_in  [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

  # scan_out is test_mode AND scan_in in the netlist, a gate behind
  # buffers or inverters; its scan_in input moves to the chain's last flop
  set gate_input ""
  set net $scan_out
  while {$gate_input eq ""} {
    set gate [driver_of $net]
    if {$gate eq ""} break
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $scan_in} {
        set gate_input $iterm
      }
    }
    if {![string match sg13g2_buf_* [[$gate getMaster] getName]] &&
        ![string match sg13g2_inv_* [[$gate getMaster] getName]]} break
    set net [[$gate findITerm A] getNet]
  }
  if {$gate_input eq ""} {
    error "scan_out\[$index\] is not gated from scan_in\[$index\]"
  }

  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  $gate_input disconnect
  $gate_input connect $previous

  set clock [dict get $domain_of [[lindex $chain 0] getName]]
  puts $report [format "%-5d %-5s %6d  %-48s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [read [set channel [open $report_dir/scan_chains.txt]]]
close $channel

save_stage 4_2_scan_stitch

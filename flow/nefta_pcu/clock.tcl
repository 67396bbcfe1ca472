# ================================================================
#  clock.tcl  Clock trees of nefta_pcu
# ================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own. Their
# clock pins leave the net here and join the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------
#  Trees
# ----------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, hence clusters of 8
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
#  SRAM branch
# ----------------------------------------------------------------

# Each SRAM clock pin joins the nearest tree net whose arrival is closest
# to 0.4 ns before the mean register arrival. The early clock leaves the
# read path more time and covers the macros' input hold.
set sram_lead 0.4
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock pclk] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}

set tree_nets {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] eq "TIMING" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend tree_nets [$output getNet]
    }
  }
}

set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
foreach {iterm net} $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach tree_net $tree_nets {
    set driver [lindex [lmap term [$tree_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    lassign [$driver getAvgXY] found dx dy
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
    set cost [expr {abs($arrival - ($mean - $sram_lead)) + $distance * 0.001}]
    if {$cost < $best_cost} {
      set best $tree_net
      set best_cost $cost
    }
  }
  $iterm connect [expr {$best eq "" ? $net : $best}]
}

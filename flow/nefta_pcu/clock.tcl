# ================================================================
#  clock.tcl  Clock trees of nefta_pcu
# ================================================================

set block [ord::get_db_block]

# Clock nets are routed on Metal4 and Metal5 and estimated as Metal4
set_routing_layers -signal $signal_min-$signal_max -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# ----------------------------------------------------------------
#  SRAM clock pins
# ----------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own. Their
# clock pins leave the net here and join the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------
#  Trees
# ----------------------------------------------------------------

# pclk enters at the middle of the west edge. The root buffer lands at the
# centre of the sinks in the middle band, so the root wire and the balancing
# buffers on it form the trunk east along that band. Buffers 400 um apart
# gave the lowest insertion delay and skew of the spacings tried (runs/).
# The kit's fanout limit of 8 binds clock nets too, hence clusters of 8.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -repair_clock_nets

# ----------------------------------------------------------------
#  Gated nets
# ----------------------------------------------------------------

# A clock gate (sg13g2_slgcp_1) drives like a size-1 cell, so the tree
# buffer that it feeds is moved next to it and drives the long wire itself
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}

# The tree builder leaves a single buffer on some gated nets of 16 and 32
# sinks spread over up to 570 um, which breaks the kit's fanout limit of 8
# and leaves slow edges at the far sinks. Their sinks are split by location
# into groups of at most 8 within 120 um, each behind an sg13g2_buf_8, and
# the group buffers are split again while more than 8 remain on one net.
proc split_by_location {iterms span_limit} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= 8 && $width + $height <= $span_limit)} {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms x $xs y $ys {list [expr {$width >= $height ? $x : $y}] $iterm}]
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_by_location [lrange $ordered 0 $half-1] $span_limit] \
                 [split_by_location [lrange $ordered $half end] $span_limit]]
}

proc split_net {net span_limit} {
  global block split_master split_count
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  foreach group [split_by_location $sinks $span_limit] {
    set name clksplit_$split_count
    set buffer [odb::dbInst_create $block $split_master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}

set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
set split_span  [expr {120 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 9} continue
  split_net $net $split_span
  while {[llength [$net getITerms]] > 9} {
    split_net $net 1e12
  }
}
puts "clock nets split: $split_count buffers added"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
#  SRAM branch
# ----------------------------------------------------------------

# Each SRAM clock pin joins a net of the ungated pclk tree, the one whose
# arrival is nearest to 0.4 ns before the mean register arrival, nearer nets
# winning ties. The early clock leaves the read path more time and covers
# the macros' input hold. Only nets with a spare fanout slot are taken.
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock pclk] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_arrival [expr {$mean_arrival - 0.4}]

set tree_drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)_.*_pclk(_regs)?$} [$inst getName]]} {
    lappend tree_drivers $inst
  }
}

foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach driver $tree_drivers {
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
    lassign [$driver getLocation] driver_x driver_y
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    set distance_mm [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1.0e6}]
    set cost [expr {abs($arrival - $sram_arrival) + 0.2 * $distance_mm}]
    if {$cost < $best_cost} {
      set best $net
      set best_arrival $arrival
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no pclk tree net can take [[$iterm getInst] getName]/A_CLK"
  }
  $iterm connect $best
  puts [format "SRAM clock %-50s on %-24s arrival %.3f ns, registers %.3f ns" [[$iterm getInst] getName] \
    [$best getName] $best_arrival $mean_arrival]
}

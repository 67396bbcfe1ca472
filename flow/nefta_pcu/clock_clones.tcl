# ================================================================
#  clock_clones.tcl  Clock trees of nefta_pcu with cloned gates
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
#  Clock gate clones
# ----------------------------------------------------------------

# A pclk gate drives 10 to 238 registers spread over up to 1,600 um. The
# tree builder gave each gate a subtree of its own, balanced only against
# the insertion delay it guessed for it, and the gated branches set both
# ends of the register skew. Each gate is cloned by location instead, one
# clone for each group of at most eight registers within 80 um, so that a
# clone and its leaf buffer stand where a leaf buffer stands for ungated
# registers. Clones share the gate's enable and test enable nets.
set clone_sinks 8
set clone_span  80.0

proc group_by_location {iterms size_limit span_limit} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $size_limit && $width + $height <= $span_limit)} {
    return [list $iterms]
  }

  # Cut across the longer side, leaving whole groups on the first part
  set keyed [lmap iterm $iterms x $xs y $ys {list [expr {$width >= $height ? $x : $y}] $iterm}]
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set count [llength $ordered]
  set half [expr {$count > $size_limit ? $size_limit * int(ceil($count / (2.0 * $size_limit))) : $count / 2}]
  return [concat [group_by_location [lrange $ordered 0 $half-1] $size_limit $span_limit] \
                 [group_by_location [lrange $ordered $half end] $size_limit $span_limit]]
}

proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clock_net   [[$block findBTerm pclk] getNet]
set span_units  [expr {$clone_span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set clone_groups {}
set gate_count  0
set clone_count 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  if {[[$gate findITerm CLK] getNet] ne $clock_net} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set groups [group_by_location $sinks $clone_sinks $span_units]
  place_at_centre $gate [lindex $groups 0]
  lappend clone_groups $gated_net [lindex $groups 0]
  set index 1
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
    set clone_net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
    $clone_net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_centre $clone $group
    lappend clone_groups $clone_net $group
    incr index
    incr clone_count
  }
  incr gate_count
}
puts "clock gates cloned: $gate_count pclk gates, $clone_count clones added"

# The tree builder puts two or three buffers under every clone that keeps
# two registers or more. The registers leave the clone nets while the tree
# is built, so the clones' clock pins are sinks of the tree like registers.
foreach {gated_net group} $clone_groups {
  foreach iterm $group {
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
# The kit's fanout limit of 8 binds clock nets too, hence clusters of 8,
# for the clones as for the registers. An sg13g2_buf_8 drives a cluster
# with slews under 60 ps, and buf_16 trees took 20% more area.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -repair_clock_nets

# Each clone drives its registers through one sg13g2_buf_4 at their centre,
# so every clone sees the same small load and the same delay. Driven by the
# clone directly, four registers already took its slew over 150 ps at the
# slow corner, and one clone for every three registers would not fit the
# frozen outline.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach {gated_net group} $clone_groups {
  set gate [[$gated_net getFirstOutput] getInst]
  set leaf [odb::dbInst_create $block $leaf_master [$gate getName]_leaf]
  set leaf_net [odb::dbNet_create $block [$gated_net getName]_leaf]
  $leaf_net setSigType CLOCK
  foreach iterm $group {
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $gated_net
  [$leaf findITerm X] connect $leaf_net
  place_at_centre $leaf $group
}

# ----------------------------------------------------------------
#  hclk gated nets
# ----------------------------------------------------------------

# An hclk gate (sg13g2_slgcp_1) drives like a size-1 cell, so the tree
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

# ----------------------------------------------------------------
#  Legal positions
# ----------------------------------------------------------------

# Clones and leaf buffers are legalized before anything is measured. Where
# the rows around a group are full, the two can land far apart, and the
# clone, which drives like a size-1 cell, would drive the long wire. Such a
# leaf buffer is moved next to its clone and drives the wire itself.
set leaf_reach [expr {20.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc inst_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

detailed_placement
set moved_leaves 0
foreach {gated_net group} $clone_groups {
  set gate [[$gated_net getFirstOutput] getInst]
  set leaf [$block findInst [$gate getName]_leaf]
  if {[inst_distance $gate $leaf] > $leaf_reach} {
    lassign [$gate getLocation] x y
    $leaf setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    incr moved_leaves
  }
}
detailed_placement
puts "leaf buffers moved next to their clones: $moved_leaves"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
#  Leaf balancing
# ----------------------------------------------------------------

# The tree builder sees a clone with its registers held off as a sink of
# no delay, so it balances the clones' clock pins against the ungated
# registers' and leaves those 0.3 to 0.4 ns early, with a spread of their
# own. The ungated tree first gets a common delay at its root, as far as
# its latest leaf allows. Every leaf whose registers still arrive over
# 50 ps before the clones' median then gets sg13g2_buf_2 pads at its clock
# input, one a pass, since a pad's delay depends on what it drives.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Mean register arrival of each leaf, and which leaves are clones. A clone
# is reached through its leaf buffer. Ungated registers form a leaf by the
# net they hang on; where that net also feeds tree buffers, the leaf is
# the net itself rather than its driver.
proc leaf_arrivals {} {
  global gate_master
  set sums {}
  foreach pin [all_registers -clock_pins -clock pclk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set leaf [[$net getFirstOutput] getInst]
    set input [$leaf findITerm A]
    if {$input ne "NULL"} {
      set upper [[$input getNet] getFirstOutput]
      if {$upper ne "NULL" && [[$upper getInst] getMaster] eq $gate_master} {
        set leaf [$upper getInst]
      }
    }
    if {[$leaf getMaster] ne $gate_master && ![registers_only $net]} {
      set leaf $net
    }
    dict lappend sums $leaf [get_property $pin arrival_max_rise]
  }
  set arrivals {}
  dict for {leaf values} $sums {
    dict set arrivals $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $arrivals
}

# Register clock pins of a net, the tree builder's dummy loads aside
proc register_sinks {net} {
  global gate_master
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getMaster] eq $gate_master || [$inst findITerm A] ne "NULL"} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc registers_only {net} {
  global gate_master
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[$inst getMaster] eq $gate_master} {
      return 0
    }
    # a buffer or gate that drives something is part of the tree
    foreach output {X Y GCLK} {
      set pin [$inst findITerm $output]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  return [expr {$input ne "NULL" ? $input : [$inst findITerm CLK]}]
}

# A buffer in front of a leaf's clock input, placed beside it. A leaf net
# that also feeds tree buffers has its register pins moved behind the new
# sg13g2_buf_8 instead, which is then their leaf.
proc insert_in_front {leaf master name} {
  global block root_master
  if {[string match *dbNet* $leaf]} {
    set master $root_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[string match *dbNet* $leaf]} {
    set sinks [register_sinks $leaf]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $leaf
    set anchor [[lindex $sinks 0] getInst]
  } else {
    set input [clock_input $leaf]
    set upper [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upper
    set anchor $leaf
  }
  [$buffer findITerm X] connect $net
  lassign [$anchor getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $x $y]
}

# Takes a buffer from insert_in_front out again
proc remove_in_front {buffer} {
  set upper [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $upper
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc leaf_report {label} {
  global gate_master
  set clones {}
  set ungated {}
  dict for {leaf arrival} [leaf_arrivals] {
    if {![string match *dbNet* $leaf] && [$leaf getMaster] eq $gate_master} {
      lappend clones $arrival
    } else {
      lappend ungated $arrival
    }
  }
  puts [format "leaves %-14s clones %4d %.3f to %.3f ns (median %.3f), ungated %3d %.3f to %.3f ns" $label \
    [llength $clones] [tcl::mathfunc::min {*}$clones] [tcl::mathfunc::max {*}$clones] [median $clones] \
    [llength $ungated] [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated]]
  return [list [median $clones] [tcl::mathfunc::max {*}$ungated]]
}

set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set pad_master  [[ord::get_db] findMaster sg13g2_buf_2]
set root_step   0.10
set pad_window  0.05
set root [$block findInst clkbuf_regs_0_pclk]
if {$root eq "NULL"} {
  error "the tree builder left no root buffer clkbuf_regs_0_pclk for the ungated registers"
}

set root_count 0
while {1} {
  lassign [leaf_report "root $root_count"] target latest
  if {$latest + $root_step > $target + 0.03} break
  insert_in_front $root $root_master regs_delay_$root_count
  incr root_count
  estimate_parasitics -placement
}

# Pads are legalized after each pass. Where the rows around a leaf are
# full (the frame-bus stages at the die edge), the legalizer can move a pad
# 70 to 110 um, which adds that wire to the branch: two such pads on one
# frame-bus leaf of run X made it 0.26 ns late when routed. Such a pad is
# placed again at the driver of its input net, and taken out, with no more
# pads for its leaf, if it cannot stay within 20 um there either.
set pad_reach  [expr {20.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set pad_count  0
set pads_taken 0
set unpadded   {}

proc pad_moved {buffer x y} {
  lassign [$buffer getLocation] legal_x legal_y
  return [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
}

for {set pass 1} {$pass <= 8} {incr pass} {
  set inserted {}
  dict for {leaf arrival} [leaf_arrivals] {
    if {$arrival < $target - $pad_window && $leaf ni $unpadded} {
      lappend inserted $leaf [insert_in_front $leaf $pad_master clkpad_$pad_count]
      incr pad_count
    }
  }
  if {![llength $inserted]} break
  detailed_placement

  set replaced {}
  foreach {leaf pad} $inserted {
    lassign $pad buffer x y
    if {[pad_moved $buffer $x $y] > $pad_reach} {
      set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      lappend replaced $leaf [list $buffer $x $y]
    }
  }
  if {[llength $replaced]} {
    detailed_placement
  }
  foreach {leaf pad} $replaced {
    lassign $pad buffer x y
    set moved [pad_moved $buffer $x $y]
    if {$moved > $pad_reach} {
      puts [format "pad %s moved %.1f um from its driver, taken out" [$buffer getName] [expr {$moved / 1000.0}]]
      remove_in_front $buffer
      lappend unpadded $leaf
      incr pads_taken
    } else {
      puts [format "pad %s placed at its driver, %.1f um off" [$buffer getName] [expr {$moved / 1000.0}]]
    }
  }
  estimate_parasitics -placement
  leaf_report "pass $pass"
}
puts "leaf balancing: $root_count root delay buffers, [expr {$pad_count - $pads_taken}] pads, $pads_taken taken out again"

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

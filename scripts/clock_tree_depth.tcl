# ================================================================
#  clock_tree_depth.tcl  pclk register depth, arrival and gate
# ================================================================

source flow/lib/common.tcl

set database $::env(DEPTH_DB)
set out      $::env(DEPTH_OUT)
set corners  [dict create slow [dict get $corners slow]]

read_views
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
if {[info exists ::env(DEPTH_SPEF)]} {
  read_spef -corner slow $::env(DEPTH_SPEF)
  set parasitics "from $::env(DEPTH_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------
#  Walk from each clock pin back to the pclk port
# ----------------------------------------------------------------

# Input pin through which a tree cell passes the clock
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc unit_of {name} {
  if {[regexp {^(u_lane[01])\.(u_[a-z_]+)\.} $name all lane part]} {
    return $lane.$part
  }
  if {[regexp {^(u_[a-z_]+)\.} $name all unit]} {
    return $unit
  }
  return top_level
}

set rows {}
set slews {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks pclk] -edge_triggered] {
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$db_inst getMaster] isBlock]} continue
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  lappend slews [get_property $pin slew_max]
  set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
  set depth 0
  set gate -
  set gate_net -
  set root ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set root unconnected
      break
    }
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set cell [$driver getInst]
    incr depth
    if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" && $gate eq "-"} {
      set gate [$cell getName]
      set gate_net [$net getName]
    }
    set iterm [clock_input $cell]
    if {$iterm eq "NULL"} {
      set root [$cell getName]
      break
    }
  }
  lassign [$db_inst getLocation] x y
  lappend rows [list [$db_inst getName] $depth $arrival [unit_of [$db_inst getName]] $gate $root \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------

proc spread {values} {
  set first [tcl::mathfunc::min {*}$values]
  set last  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%6d  %7.3f  %7.3f  %7.3f  %7.3f" [llength $values] $first $mean $last [expr {$last - $first}]]
}

set channel [open $out.registers.txt w]
puts $channel [format "%-70s %5s %8s  %-22s %-40s %9s %9s" register depth arrival unit gate x_um y_um]
foreach row [lsort -real -index 2 $rows] {
  lassign $row name depth arrival unit gate root x y
  puts $channel [format "%-70s %5d %8.3f  %-22s %-40s %9.1f %9.1f" $name $depth $arrival $unit $gate $x $y]
}
close $channel

set channel [open $out.summary.txt w]
puts $channel "database $database, slow corner, parasitics $parasitics"
puts $channel "arrival: rising edge at each register clock pin, midway between early and late latency (ns)"
puts $channel "depth: cells between the pclk port and the clock pin"
set roots [lsort -unique [lmap row $rows {lindex $row 5}]]
puts $channel "roots: $roots"
set slews [lsort -real $slews]
puts $channel [format "register clock pin slew: median %.3f ns, 99%% %.3f ns, worst %.3f ns" \
  [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews [expr {int(0.99 * [llength $slews])}]] [lindex $slews end]]
puts $channel ""
puts $channel [format "%-26s %6s  %7s  %7s  %7s  %7s" "" count min mean max spread]
puts $channel [format "%-26s %s" "all registers" [spread [lmap row $rows {lindex $row 2}]]]
foreach kind {ungated gated} {
  set values [lmap row $rows {expr {([lindex $row 4] eq "-") == ($kind eq "ungated") ? [lindex $row 2] : [continue]}}]
  if {[llength $values]} {
    puts $channel [format "%-26s %s" $kind [spread $values]]
  }
}
puts $channel ""
puts $channel "by depth"
foreach depth [lsort -integer -unique [lmap row $rows {lindex $row 1}]] {
  foreach kind {ungated gated} {
    set values [lmap row $rows {expr {[lindex $row 1] == $depth && ([lindex $row 4] eq "-") == ($kind eq "ungated") ? [lindex $row 2] : [continue]}}]
    if {[llength $values]} {
      puts $channel [format "%-26s %s" "depth $depth $kind" [spread $values]]
    }
  }
}
puts $channel ""
puts $channel "by unit"
foreach unit [lsort -unique [lmap row $rows {lindex $row 3}]] {
  set values [lmap row $rows {expr {[lindex $row 3] eq $unit ? [lindex $row 2] : [continue]}}]
  puts $channel [format "%-26s %s" $unit [spread $values]]
}

# Gated nets by the span of their registers
puts $channel ""
puts $channel "clock gates by register span (half perimeter of the register box, um), widest 20"
set gates {}
foreach row $rows {
  lassign $row name depth arrival unit gate root x y
  if {$gate ne "-"} {
    dict lappend gates $gate [list $x $y $arrival $depth]
  }
}
set spans {}
dict for {gate entries} $gates {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set arrivals [lmap entry $entries {lindex $entry 2}]
  set depths [lsort -unique -integer [lmap entry $entries {lindex $entry 3}]]
  lappend spans [list $gate [llength $entries] $span [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $depths]
}
puts $channel [format "%-44s %5s %8s %8s %8s  %s" gate regs span_um min_ns max_ns depths]
foreach entry [lrange [lsort -real -decreasing -index 2 $spans] 0 19] {
  lassign $entry gate count span first last depths
  puts $channel [format "%-44s %5d %8.1f %8.3f %8.3f  %s" $gate $count $span $first $last $depths]
}
puts $channel ""
puts $channel "clock gates: [dict size $gates], registers per gate [tcl::mathfunc::min {*}[lmap e $spans {lindex $e 1}]] to [tcl::mathfunc::max {*}[lmap e $spans {lindex $e 1}]]"

# Both ends of the spread
set ordered [lsort -real -index 2 $rows]
foreach {title part} [list "earliest 15" [lrange $ordered 0 14] "latest 15" [lreverse [lrange $ordered end-14 end]]] {
  puts $channel ""
  puts $channel $title
  foreach row $part {
    lassign $row name depth arrival unit gate root x y
    puts $channel [format "  %-60s depth %2d  %7.3f  %-40s (%6.1f, %6.1f)" $name $depth $arrival $gate $x $y]
  }
}
close $channel
puts [exec cat $out.summary.txt]

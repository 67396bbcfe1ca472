# ================================================================
#  zone_detour.tcl  Routed length of the zone unit's nets
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl

set database $::env(DETOUR_DB)
set stem     $::env(DETOUR_OUT)
file mkdir [file dirname $stem]

read_views
read_db $database
set block [ord::get_db_block]

set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $stem.congestion.rpt

# Signal nets with a pin on a zone unit cell
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[string match u_zone.* [[$iterm getInst] getName]]} {
      lappend nets $net
      break
    }
  }
}
report_wire_length -global_route -file $stem.lengths.txt -net [get_nets *]

set routed [dict create]
set channel [open $stem.lengths.txt r]
foreach line [split [read $channel] \n] {
  if {[regexp {^grt: (\S+) ([0-9.]+) } $line all name length]} {
    dict set routed [string map {\\ ""} $name] $length
  }
}
close $channel

# Half-perimeter of each net's pins
set total_routed 0.0
set total_hpwl   0.0
set counted      0
foreach net $nets {
  set name [string map {\\ ""} [$net getName]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xMin]
      lappend ys [[$bpin getBBox] yMin]
    }
  }
  if {[llength $xs] < 2} continue
  if {![dict exists $routed $name]} {
    error "net $name has no routed length"
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set total_routed [expr {$total_routed + [dict get $routed $name]}]
  set total_hpwl   [expr {$total_hpwl + $hpwl}]
  incr counted
}
set summary [format "zone unit nets %d, routed %.1f mm, half-perimeter %.1f mm, detour %.2f" \
  $counted [expr {$total_routed / 1000}] [expr {$total_hpwl / 1000}] [expr {$total_routed / $total_hpwl}]]
set channel [open $stem.txt w]
puts $channel "database $database"
puts $channel $summary
close $channel
puts $summary

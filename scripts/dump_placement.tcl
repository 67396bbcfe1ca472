# ================================================================
#  dump_placement.tcl  Instance boxes by unit for the layout picture
# ================================================================

source flow/lib/common.tcl

read_views
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Unit of an instance, from its name
proc unit_of {name master} {
  if {[$master isBlock]} { return macro }
  foreach {pattern unit} {
    u_lane0.* lane0  u_lane1.* lane1  u_zone.* zone  u_degamma_points.* degamma
    u_frame_bus.* frame_bus  fb_out* frame_bus  u_ahb.* fabric  u_queue.* fabric  u_reg_sync.* fabric
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return other
}

set channel [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set box [$inst getBBox]
  puts $channel "[unit_of [$inst getName] $master] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel

# ================================================================
#  read_views_netlists.tcl  Hand-off netlists read back by Yosys
# ================================================================

yosys -import
source flow/nefta_pcu/setup.tcl

set views $::env(CHECK_VIEWS)

lassign [dict get $corners slow] cell_lib sram_suffix
set kit_libs [list $platform_dir/lib/$cell_lib]
set kit_lefs [list $cell_lef]
foreach master $sram_masters {
  lappend kit_libs $sram_dir/lib/${master}_$sram_suffix.lib
  lappend kit_lefs $sram_dir/lef/$master.lef
}

proc read_kit_cells {} {
  foreach lib $::kit_libs {
    read_liberty -lib $lib
  }
}

proc cell_count {} {
  return [lindex [tee -q -s result.string select -count c:*] 0]
}

# ----------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------

read_kit_cells
read_verilog $views/$design.v
hierarchy -check -top $design
set signal_cells [cell_count]
log "read_views: $design.v, $signal_cells instances"

# ----------------------------------------------------------------
#  Netlist with supplies
# ----------------------------------------------------------------

# The kit's cell Liberty has no pg_pin, so each black box gets the supply
# pins of its LEF macro, named as there (the SRAMs' end in "!")
set supply_pins [dict create]
foreach lef $kit_lefs {
  set channel [open $lef r]
  set macro ""
  set pin   ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line all macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line all name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s+USE\s+(POWER|GROUND)\s*;} $line all use]} {
      dict lappend supply_pins $use [list $macro $pin]
    } elseif {[regexp {^\s+END\s+(\S+)} $line all name] && $name eq $pin} {
      set pin ""
    }
  }
  close $channel
}

design -reset
read_kit_cells
setattr -mod -unset blackbox =*
dict for {use pins} $supply_pins {
  foreach pair $pins {
    lassign $pair macro pin
    tee -q add -inout $pin 1 $macro
  }
}
setattr -mod -set blackbox 1 =*

read_verilog $views/${design}_power.v
hierarchy -check -top $design
select -assert-count 1 x:VDD
select -assert-count 1 x:VSS

# Every instance has a power pin on VDD and a ground pin on VSS, and no
# supply pin on the other net
set power  [join [lsort -unique [lmap pair [dict get $supply_pins POWER] {lindex $pair 1}]] ,]
set ground [join [lsort -unique [lmap pair [dict get $supply_pins GROUND] {lindex $pair 1}]] ,]
select -set powered w:VDD %x:+\[$power\] c:* %i
select -set grounded w:VSS %x:+\[$ground\] c:* %i
select -assert-none c:* @powered %d
select -assert-none c:* @grounded %d
select -assert-none w:VSS %x:+\[$power\] c:* %i
select -assert-none w:VDD %x:+\[$ground\] c:* %i

set power_cells [cell_count]
if {$power_cells != $signal_cells} {
  error "read_views: ${design}_power.v has $power_cells instances, $design.v $signal_cells"
}
log "read_views: ${design}_power.v, $power_cells instances, each on VDD ($power) and VSS ($ground)"

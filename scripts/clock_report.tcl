# ================================================================
#  clock_report.tcl  Clock arrival, skew and slew by mode
# ================================================================

source flow/nefta_pcu/setup.tcl

set script      [file normalize [info script]]
set modes       {func shift}
set clock_names {pclk hclk}
set mean_window 0.300
set sram_lead   0.4

# Skew budget between registers, SRAM clock pins apart, at the slow corner
set skew_limits {pclk 0.300}
set skew_corner slow

# ----------------------------------------------------------------
#  Sessions
# ----------------------------------------------------------------

# Each mode and corner is measured in an openroad session of its own,
# started on this script. With two corners loaded, a pin's arrival and
# slew are the worst over both, so one corner is read per session.
if {![info exists ::env(CLOCK_SCENE)]} {
  if {![info exists ::env(CLOCK_REPORT)]} {
    puts "clock report: CLOCK_REPORT is not set"
    exit 1
  }
  set report $::env(CLOCK_REPORT)
  set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
  set mode_sdc [dict create \
    func  [expr {[info exists ::env(CLOCK_SDC_FUNC)]  ? $::env(CLOCK_SDC_FUNC)  : $sdc_func}] \
    shift [expr {[info exists ::env(CLOCK_SDC_SHIFT)] ? $::env(CLOCK_SDC_SHIFT) : $sdc_shift}]]
  file mkdir [file dirname $report]
  set stem [file rootname $report]

  set faults {}
  if {$database eq "" || ![file isfile $database]} {
    lappend faults "database '$database' not found"
  }
  dict for {mode sdc} $mode_sdc {
    if {![file isfile $sdc]} {
      lappend faults "$mode SDC '$sdc' not found"
    }
  }

  # Sessions run side by side and share this session's threads
  set session_threads [expr {max(1, [thread_count] / ([llength $modes] * [dict size $corners]))}]
  set sessions {}
  if {![llength $faults]} {
    foreach mode $modes {
      foreach corner [dict keys $corners] {
        set part $stem.$mode.$corner.part
        set log  $stem.$mode.$corner.log
        file delete $part
        set channel [open |[list env CLOCK_SCENE=$mode\ $corner CLOCK_SDC=[dict get $mode_sdc $mode] \
          CLOCK_PART=$part openroad -no_init -no_splash -threads $session_threads -exit $script >& $log] w]
        lappend sessions [list $mode $corner $channel $part $log]
      }
    }
  }

  set tables {}
  foreach session $sessions {
    lassign $session mode corner channel part log
    if {[catch {close $channel}] || ![file isfile $part]} {
      lappend faults "$mode $corner: session failed, see $log"
      continue
    }
    set file [open $part]
    set result [read $file]
    close $file
    file delete $part
    lappend tables [list $mode $corner [dict get $result parasitics] [dict get $result rows]]
    lappend faults {*}[lmap fault [dict get $result faults] {string cat "$mode $corner " $fault}]
  }

  # One table per mode and corner, columns sized to the widest entry
  set label_width 0
  set value_width 0
  foreach table $tables {
    foreach row [lindex $table 3] {
      set label_width [expr {max($label_width, [string length [lindex $row 0]])}]
      foreach value [lrange $row 1 end] {
        set value_width [expr {max($value_width, [string length $value])}]
      }
    }
  }

  set channel [open $report w]
  puts $channel "database $database"
  puts $channel "arrival: rising edge at each pin, midway between its early and late latency"
  puts $channel "window: $mean_window ns about the mean register arrival; SRAM lead planned at about $sram_lead ns"
  foreach table $tables {
    lassign $table mode corner parasitics rows
    puts $channel ""
    puts $channel "$mode mode, $corner corner, parasitics $parasitics"
    puts $channel ""
    puts $channel [string trimright [format "  %-*s  %s" $label_width "" \
      [join [lmap name $clock_names {format "%-*s" $value_width $name}] "  "]]]
    foreach row $rows {
      puts $channel [string trimright [format "  %-*s  %s" $label_width [lindex $row 0] \
        [join [lmap value [lrange $row 1 end] {format "%-*s" $value_width $value}] "  "]]]
    }
  }
  puts $channel ""
  foreach fault $faults {
    puts $channel "FAIL $fault"
  }
  if {[llength $faults]} {
    puts $channel "clock report: [llength $faults] faults"
  } else {
    puts $channel "clock report: register skew within budget, every port register within $mean_window ns of the mean, no tree pin over the SDC's slew limit"
  }
  close $channel

  puts [exec cat $report]
  exit [expr {[llength $faults] ? 1 : 0}]
}

# ----------------------------------------------------------------
#  Design and constraints
# ----------------------------------------------------------------

lassign $::env(CLOCK_SCENE) mode corner
set session_threads [thread_count]
source flow/lib/common.tcl
set_thread_count $session_threads

set corners [dict create $corner [dict get $corners $corner]]
read_views
read_db $::env(CLOCK_DB)

# OpenSTA keeps no readable copy of a clock's slew limit, so the clock-path
# limits are noted here as the SDC sets them
set slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name  [sta::get_name $clock]
    set limit [sta::time_sta_ui $slew]
    if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
      dict set ::slew_limits $name $limit
    }
  }
  ::sta::set_slew_limit_clk_sdc $clock $transition $path_type $min_max $slew
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $rc_script

set spef_variable CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
  read_spef -corner $corner $::env($spef_variable)
  set parasitics "from $::env($spef_variable)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set faults {}

# ----------------------------------------------------------------
#  Data ports by clock
# ----------------------------------------------------------------

# A port belongs to the clock of its input or output delay, read from the
# timed paths that start or end there. Ports held by case analysis have none.
set input_ports  {}
set output_ports {}
foreach port [all_inputs -no_clocks] {
  foreach path_end [find_timing_paths -from $port -group_path_count 1 -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint_clock]
    if {$launch ne "NULL"} {
      dict set input_ports [get_name $launch] [get_full_name $port] $port
    }
  }
}
foreach port [all_outputs] {
  foreach path_end [find_timing_paths -to $port -group_path_count 1 -endpoint_path_count 1] {
    set capture [get_property $path_end endpoint_clock]
    if {$capture ne "NULL"} {
      dict set output_ports [get_name $capture] [get_full_name $port] $port
    }
  }
}

# ----------------------------------------------------------------
#  Clock tree pins
# ----------------------------------------------------------------

# Every pin on a net of the clock network: ports, buffers, clock gates,
# registers, SRAMs and the tree builder's load cells
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin  [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend faults "tree pin $name not found in the timing graph"
      continue
    }
    lappend tree_pins $pin
  }
  foreach bterm [$net getBTerms] {
    lappend tree_pins [sta::get_port_pin [get_ports [$bterm getName]]]
  }
}
set tree_clocks [lmap pin $tree_pins {lmap clock [get_property $pin clocks] {get_name $clock}}]

set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_names [$inst getName] 0
  }
}

# ----------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------

proc figures {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
}

proc ns {value} {
  return [format %.3f $value]
}

set columns {}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    lappend faults "$name: no such clock in the SDC"
    continue
  }

  # Register and SRAM clock pins
  set registers {}
  set register_bounds {}
  set srams {}
  set sram_bounds {}
  set rising [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  foreach pin $rising {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set arrival [expr {($early + $late) / 2.0}]
    set inst [get_full_name [$pin instance]]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock]} {
      dict set srams [get_full_name $pin] $arrival
      lappend sram_bounds $early $late
      dict set sram_names [$db_inst getName] 1
    } else {
      dict set registers $inst [list [get_full_name $pin] $arrival]
      lappend register_bounds $early $late
    }
  }
  foreach pin [all_registers -clock_pins -fall_clock $clock -edge_triggered] {
    if {$pin ni $rising} {
      lappend faults "$name: [get_full_name $pin] is clocked on the falling edge, which this report does not measure"
    }
  }
  if {![dict size $registers]} {
    lappend faults "$name: no register clock pin"
    continue
  }

  set arrivals [lmap {inst entry} $registers {lindex $entry 1}]
  lassign [figures $arrivals] first mean last
  set within 0
  foreach arrival $arrivals {
    if {abs($arrival - $mean) <= $mean_window} {
      incr within
    }
  }
  set column [list [dict size $registers] \
    "[ns $first] / [ns $mean] / [ns $last]" \
    "[ns [tcl::mathfunc::min {*}$register_bounds]] / [ns [tcl::mathfunc::max {*}$register_bounds]]" \
    [ns [expr {$last - $first}]] \
    "$within ([format %.1f [expr {100.0 * $within / [llength $arrivals]}]]%)"]
  if {$corner eq $skew_corner && [dict exists $skew_limits $name] && $last - $first > [dict get $skew_limits $name]} {
    lappend faults "$name: register skew [ns [expr {$last - $first}]] ns over the budget of [dict get $skew_limits $name] ns"
  }

  # SRAM lead on the registers
  if {[dict size $srams]} {
    lassign [figures [dict values $srams]] sram_first sram_mean sram_last
    lappend column [dict size $srams] \
      "[ns $sram_first] / [ns $sram_mean] / [ns $sram_last]" \
      "[ns [tcl::mathfunc::min {*}$sram_bounds]] / [ns [tcl::mathfunc::max {*}$sram_bounds]]" \
      "[ns [expr {$mean - $sram_last}]] to [ns [expr {$mean - $sram_first}]]"
  } else {
    lappend column 0 - - -
  }

  # Port registers
  set ports_in  [expr {[dict exists $input_ports $name]  ? [dict values [dict get $input_ports $name]]  : {}}]
  set ports_out [expr {[dict exists $output_ports $name] ? [dict values [dict get $output_ports $name]] : {}}]
  set reached {}
  if {[llength $ports_in]} {
    lappend reached {*}[get_fanout -from $ports_in -endpoints_only -only_cells]
  }
  if {[llength $ports_out]} {
    lappend reached {*}[get_fanin -to $ports_out -startpoints_only -only_cells]
  }
  set port_registers {}
  foreach cell $reached {
    set inst [get_full_name $cell]
    if {[dict exists $registers $inst]} {
      dict set port_registers $inst [dict get $registers $inst]
    }
  }
  set farthest ""
  set distance 0.0
  set outside 0
  dict for {inst entry} $port_registers {
    lassign $entry pin arrival
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $mean_window} {
      incr outside
    }
    if {$farthest eq "" || $offset > $distance} {
      set farthest $pin
      set distance $offset
    }
  }
  if {![dict size $port_registers]} {
    lappend faults "$name: no register on a path from or to a port of this clock"
    lappend column "[llength $ports_in] / [llength $ports_out]" 0 - - -
  } else {
    lappend column "[llength $ports_in] / [llength $ports_out]" [dict size $port_registers] \
      [ns $distance] $farthest $outside
    if {$outside} {
      lappend faults "$name: $outside port registers over $mean_window ns from the mean arrival, farthest $farthest at [ns $distance] ns"
    }
  }

  # Slew on the tree
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
  set count 0
  set worst_pin ""
  set worst 0.0
  set over 0
  foreach pin $tree_pins pin_clocks $tree_clocks {
    if {$name ni $pin_clocks} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$worst_pin eq "" || $slew > $worst} {
      set worst_pin [get_full_name $pin]
      set worst $slew
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  if {!$count} {
    lappend faults "$name: no clock tree pin"
    lappend column 0 - - - -
  } else {
    if {$limit eq ""} {
      lappend column $count [ns $worst] $worst_pin none -
    } else {
      lappend column $count [ns $worst] $worst_pin [ns $limit] $over
    }
    if {$over} {
      lappend faults "$name: $over tree pins over the SDC's clock-path slew limit of [ns $limit] ns, worst $worst_pin at [ns $worst] ns"
    }
  }

  dict set columns $name $column
}

dict for {inst clocked} $sram_names {
  if {!$clocked} {
    lappend faults "SRAM $inst has no clock at its clock pin"
  }
}

# ----------------------------------------------------------------
#  Table rows
# ----------------------------------------------------------------

set labels {
  "register clock pins"
  "arrival min / mean / max ns"
  "latency early min / late max ns"
  "skew ns"
  "registers within window"
  "SRAM clock pins"
  "SRAM arrival min / mean / max ns"
  "SRAM latency early min / late max ns"
  "SRAM lead on register mean ns"
  "data ports in / out"
  "port registers"
  "port register farthest from mean ns"
  "  at"
  "port registers outside window"
  "clock tree pins"
  "tree pin slew worst ns"
  "  at"
  "SDC clock-path slew limit ns"
  "tree pins over limit"
}
set rows {}
foreach label $labels {
  lappend rows [list $label]
}
foreach name $clock_names {
  set column [expr {[dict exists $columns $name] ? [dict get $columns $name] : {}}]
  for {set index 0} {$index < [llength $labels]} {incr index} {
    set value [lindex $column $index]
    if {$value eq ""} {
      set value -
    }
    lset rows $index end+1 $value
  }
}

set channel [open $::env(CLOCK_PART) w]
puts $channel [list parasitics $parasitics rows $rows faults $faults]
close $channel

# ================================================================
#  read_views.tcl  Hand-off views read back by OpenROAD and OpenSTA
# ================================================================

source flow/nefta_pcu/setup.tcl
source flow/nefta_pcu/route.tcl

set views    $::env(CHECK_VIEWS)
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set label    [expr {$corner eq "" ? "block" : "$corner $mode"}]
set failures 0

set supply_pins      {VDD power VSS ground}
set supply_pin_layer TopMetal1

proc fail {text} {
  incr ::failures
  puts "FAIL $::label: $text"
}

proc finish {} {
  if {$::failures > 0} {
    puts "read_views $::label: $::failures FAIL lines"
    exit 1
  }
  puts "read_views $::label: pass"
  exit 0
}

# Every warning or error printed while a view is read fails the check. A
# Tcl error ends the run, because the later steps would only repeat it.
proc read_step {body} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $body} message]
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\[(WARNING|ERROR|CRITICAL)|(Warning|Error):)} $line]} {
      fail $line
    }
  }
  if {$status} {
    fail $message
    finish
  }
  return $text
}

proc read_kit_lefs {} {
  global tech_lef cell_lef sram_dir sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# Pins of a Liberty cell by bit, with their direction
proc liberty_pins {cell} {
  set pins [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      dict set pins [$member name] [string map {bidirect inout} [sta::liberty_port_direction $member]]
    }
  }
  $ports finish
  return $pins
}

# A driver without load has no wire, so the SPEF holds no net for it
proc load_count {pin} {
  set net [$pin net]
  if {[$pin is_top_level_port]} {
    set term [$pin term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

if {![file isdirectory $views]} {
  fail "no views in $views"
  finish
}
if {$corner ne "" && (![dict exists $corners $corner] || $mode ni {func shift})} {
  fail "CHECK_CORNER must be one of [dict keys $corners] and CHECK_MODE func or shift"
  finish
}

# ----------------------------------------------------------------
#  Abstract LEF
# ----------------------------------------------------------------

if {$corner eq ""} {
  read_step {
    read_kit_lefs
    read_lef $views/$design.lef
  }

  set tech   [ord::get_db_tech]
  set dbu    [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
    finish
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
    fail "macro $design is [$master getType], $width by $height"
  }
  puts [format "block: macro %s, CLASS %s, %.2f x %.2f um" $design [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # Signal pins lie on the routing layers and reach the outline
  set lowest_pin  [[$tech findLayer $route_min] getRoutingLevel]
  set highest_pin [[$tech findLayer $signal_max] getRoutingLevel]
  set lef_pins    [dict create]
  set pin_layers  [dict create]
  foreach mterm [$master getMTerms] {
    set name  [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      fail "pin $name has no shape"
    }

    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set lef_pins $name [string tolower [$mterm getSigType]]
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
      puts "block: $name [dict get $lef_pins $name], [llength $boxes] shapes on $supply_pin_layer"
      continue
    }

    dict set lef_pins $name [string tolower [$mterm getIoType]]
    foreach box $boxes {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < $lowest_pin || $level > $highest_pin} {
        fail "pin $name is on [$layer getName]"
      }
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        fail "pin $name does not reach the outline"
      }
      dict incr pin_layers [$layer getName]
    }
  }

  dict for {name type} $supply_pins {
    if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $type} {
      fail "no $type pin $name"
    }
  }
  dict for {name type} $lef_pins {
    if {$type in {power ground} && ![dict exists $supply_pins $name]} {
      fail "extra $type pin $name"
    }
  }
  puts "block: [expr {[dict size $lef_pins] - [dict size $supply_pins]}] signal pins at the outline,\
    shapes by layer: $pin_layers"

  # Signal layers closed over the outline, nothing above them
  set signal_low  [[$tech findLayer $signal_min] getRoutingLevel]
  set signal_high [[$tech findLayer $signal_max] getRoutingLevel]
  set top_number  [[$tech findLayer $signal_max] getNumber]
  set closed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getNumber] > $top_number} {
      fail "obstruction on [$layer getName]"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend closed [$layer getName]
    }
  }
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $signal_low && $level <= $signal_high &&
        [$layer getName] ni $closed} {
      fail "[$layer getName] is not obstructed over the outline"
    }
  }
  puts "block: obstructed over the outline: [lsort -unique $closed]"

  # Timing models against the abstract
  foreach model_corner [dict keys $corners] {
    set library ${design}_$model_corner
    read_step {
      read_liberty $views/$library.lib
    }
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      fail "$library.lib holds no cell $design"
      continue
    }
    set lib_pins [liberty_pins $cell]
    set same 0
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
      set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
      set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
      if {$in_lef eq $in_lib} {
        incr same
      } else {
        fail "pin $name is $in_lib in $library.lib and $in_lef in $design.lef"
      }
    }
    puts "block: $library.lib, [dict size $lib_pins] pins, $same as in $design.lef"
  }

  finish
}

# ----------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------

lassign [dict get $corners $corner] cell_lib sram_suffix
read_step {
  read_kit_lefs
  read_liberty $platform_dir/lib/$cell_lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
  }
  read_verilog $views/$design.v
  link_design $design
}

set channel [open $views/$design.lef r]
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^  PIN (\S+)$} [read $channel]] {
  if {![dict exists $supply_pins $name]} {
    lappend lef_pins $name
  }
}
close $channel
set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
foreach name [lsort $ports] {
  if {$name ni $lef_pins} {
    fail "port $name of $design.v is no pin of $design.lef"
  }
}
foreach name [lsort $lef_pins] {
  if {$name ni $ports} {
    fail "pin $name of $design.lef is no port of $design.v"
  }
}
puts "$label: $design.v linked, [llength $ports] ports as in $design.lef, [llength [get_cells *]] instances"

# ----------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------

set spef ${design}_$corner.spef
read_step {
  read_spef $views/$spef
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $report all unannotated unannotated_list partial partial_list]} {
  fail "annotation report not understood"
  finish
}
if {$partial > 0} {
  fail "$spef annotates drivers partially: $partial, first [lindex $partial_list 0]"
}

set loaded {}
foreach name $unannotated_list {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name not found"
  } elseif {[load_count $pin] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  fail "$spef leaves drivers with loads unannotated: [llength $loaded], first [join [lrange $loaded 0 4] {, }]"
} else {
  puts "$label: $spef annotates every driver with a load, $unannotated drivers without load"
}

# ----------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------

set ::clock_tree_built 1
read_step {
  read_sdc $views/${design}_$mode.sdc
}
if {$failures == 0} {
  puts [format "%s: %s_%s.sdc read, setup WNS %.3f ns, hold WNS %.3f ns" $label $design $mode \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

finish

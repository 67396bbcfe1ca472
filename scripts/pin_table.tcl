# ================================================================
#  pin_table.tcl  Pin table of a placed block, as reStructuredText
# ================================================================

source flow/nefta_pcu/setup.tcl

set database [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : ""}]
set output   [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]
if {$database eq "" || ![file isfile $database]} {
  puts "pin_table: database '$database' not found"
  exit 1
}
if {$output eq ""} {
  puts "pin_table: PIN_TABLE is not set"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------
#  Pins by group and side
# ----------------------------------------------------------------

# Supply pins are straps over the die, so they are given by their centres
# in x on the face rather than by an edge
set groups  [dict create]
set faults  {}
set directions {INPUT in OUTPUT out INOUT inout}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index ""
  set base  $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    set direction [string tolower [$bterm getSigType]]
  } else {
    set direction [dict get $directions [$bterm getIoType]]
  }

  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name is not placed"
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend faults "$name has no pin shape"
    continue
  }

  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$supply} {
      set side face
      set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
      set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
      set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
      set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
      set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      lappend faults [format "%s on %s at (%.2f, %.2f) touches no die edge" $name [$layer getName] \
        [um [$box xMin]] [um [$box yMin]]]
      continue
    }

    set key [list $base $side]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create direction $direction indices {} layers {} positions {} count 0]
    }
    set group [dict get $groups $key]
    if {[dict get $group direction] ne $direction} {
      lappend faults "$base mixes directions [dict get $group direction] and $direction"
    }
    if {$index ne "" && $index ni [dict get $group indices]} {
      dict lappend group indices $index
    }
    if {$supply} {
      dict incr group count
    } else {
      dict set group count 1
    }
    dict set group layers [$layer getRoutingLevel] [$layer getName]
    dict lappend group positions $along
    dict set groups $key $group
  }
}

if {[llength $faults]} {
  foreach fault [lsort -unique $faults] {
    puts "pin_table: $fault"
  }
  exit 1
}
if {![dict size $groups]} {
  puts "pin_table: $database has no pins"
  exit 1
}

# ----------------------------------------------------------------
#  Rows
# ----------------------------------------------------------------

# Bits of a bus are given as runs, highest first, e.g. fb_in[143:0]
proc bit_runs {indices} {
  set runs {}
  set sorted [lsort -integer -decreasing $indices]
  set high [lindex $sorted 0]
  set low  $high
  foreach index [lrange $sorted 1 end] {
    if {$index == $low - 1} {
      set low $index
      continue
    }
    lappend runs [expr {$high == $low ? $high : "$high:$low"}]
    set high $index
    set low  $index
  }
  lappend runs [expr {$high == $low ? $high : "$high:$low"}]
  return [join $runs ,]
}

set side_order {west north east south face}
set rows {}
dict for {key group} $groups {
  lassign $key base side
  set indices [dict get $group indices]
  set count   [expr {[llength $indices] ? [llength $indices] : [dict get $group count]}]
  set label   [expr {[llength $indices] ? "$base\[[bit_runs $indices]\]" : $base}]
  set layers  [lmap level [lsort -integer [dict keys [dict get $group layers]]] {dict get $group layers $level}]
  set positions [dict get $group positions]
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  lappend rows [list [lsearch $side_order $side] $low $label [dict get $group direction] $count $side \
    [join $layers ", "] [format %.2f $low] [format %.2f $high]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set rows [lmap row $rows {lrange $row 2 end}]

# ----------------------------------------------------------------
#  Table
# ----------------------------------------------------------------

set header {Pin Dir Count Side Layers {From um} {To um}}
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]

set lines [list ".. Pin table of $database, generated by scripts/pin_table.tcl" "" $rule]
foreach row [concat [list $header] [list {}] $rows] {
  if {![llength $row]} {
    lappend lines $rule
    continue
  }
  set cells {}
  foreach cell $row width $widths column [lsearch -all $header *] {
    lappend cells [format [expr {$column in {2 5 6} ? "%*s" : "%-*s"}] $width $cell]
  }
  lappend lines [string trimright [join $cells " "]]
}
lappend lines $rule

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

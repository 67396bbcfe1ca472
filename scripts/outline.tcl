# ================================================================
#  outline.tcl  Measured area, utilization and the sized outline
# ================================================================

source flow/nefta_pcu/setup.tcl

set database [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : ""}]
if {$database eq "" || ![file isfile $database]} {
  puts "outline: database '$database' not found"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill and decap cells are CORE_SPACER in the kit's LEF, and it has no tap cell
set counted_types {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}
set left_types    {CORE_SPACER CORE_WELLTAP}

# ----------------------------------------------------------------
#  Cell and macro area
# ----------------------------------------------------------------

set count {}
set area  {}
foreach type [concat $counted_types $left_types BLOCK] {
  dict set count $type 0
  dict set area $type 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![dict exists $count $type]} {
    dict set count $type 0
    dict set area $type 0.0
  }
  dict incr count $type
  dict set area $type [expr {[dict get $area $type] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_count 0
set cell_area  0.0
foreach type $counted_types {
  incr cell_count [dict get $count $type]
  set cell_area [expr {$cell_area + [dict get $area $type]}]
}
set macro_area [dict get $area BLOCK]
set used_area  [expr {$cell_area + $macro_area}]
if {$cell_count == 0} {
  puts "outline: no standard cell in $database"
  exit 1
}

# ----------------------------------------------------------------
#  Present outline
# ----------------------------------------------------------------

proc box_size {box} {
  global dbu
  return [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

lassign [box_size [$block getCoreArea]] core_width core_height
lassign [box_size [$block getDieArea]] die_width die_height
set core_area [expr {$core_width * $core_height}]

# ----------------------------------------------------------------
#  Outline at the target utilization
# ----------------------------------------------------------------

set site_master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
if {$site_master eq ""} {
  puts "outline: site $site not found"
  exit 1
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

# Width and height are rounded up to whole sites and rows, in database units
set target_area   [expr {$used_area / $utilization}]
set target_width  [expr {sqrt($target_area * $aspect_ratio)}]
set target_height [expr {$target_width / $aspect_ratio}]
set width_units   [expr {int(ceil($target_width * $dbu / $site_width - 1e-9)) * $site_width}]
set height_units  [expr {int(ceil($target_height * $dbu / $row_height - 1e-9)) * $row_height}]
set new_width     [expr {double($width_units) / $dbu}]
set new_height    [expr {double($height_units) / $dbu}]
set new_area      [expr {$new_width * $new_height}]
set new_die_width  [expr {$new_width + 2 * $core_margin}]
set new_die_height [expr {$new_height + 2 * $core_margin}]
set new_die_area   [expr {$new_die_width * $new_die_height}]

# ----------------------------------------------------------------
#  Table
# ----------------------------------------------------------------

set rows {}
foreach type $counted_types {
  lappend rows [list "cells $type" [dict get $count $type] [format %.1f [dict get $area $type]] "" "" ""]
}
foreach type [lsort [dict keys $count]] {
  if {$type ni $counted_types && $type ne "BLOCK"} {
    lappend rows [list "left out $type" [dict get $count $type] [format %.1f [dict get $area $type]] "" "" ""]
  }
}
lappend rows \
  [list "macros BLOCK" [dict get $count BLOCK] [format %.1f $macro_area] "" "" ""] \
  [list "cells and macros" [expr {$cell_count + [dict get $count BLOCK]}] [format %.1f $used_area] "" "" ""] \
  [list "core" "" [format %.1f $core_area] [format %.2f $core_width] [format %.2f $core_height] \
     [format %.1f%% [expr {100.0 * $used_area / $core_area}]]] \
  [list "die" "" [format %.1f [expr {$die_width * $die_height}]] [format %.2f $die_width] \
     [format %.2f $die_height] ""] \
  [list "outline core, [format %.0f%% [expr {100.0 * $utilization}]] at $aspect_ratio:1" "" \
     [format %.1f $new_area] [format %.2f $new_width] [format %.2f $new_height] \
     [format %.1f%% [expr {100.0 * $used_area / $new_area}]]] \
  [list "outline die, $core_margin um margin" "" [format %.1f $new_die_area] [format %.2f $new_die_width] \
     [format %.2f $new_die_height] ""]

set lines [list "database $database" "" \
  [format "%-34s %9s %12s %10s %10s %12s" item instances "area um2" "width um" "height um" utilization]]
foreach row $rows {
  lappend lines [string trimright [format "%-34s %9s %12s %10s %10s %12s" {*}$row]]
}
lappend lines "" [format "die_area_um2 %.1f" $new_die_area]

puts [join $lines \n]
if {[info exists ::env(OUTLINE_REPORT)]} {
  set channel [open $::env(OUTLINE_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}

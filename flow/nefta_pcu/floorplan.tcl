# ================================================================
#  floorplan.tcl  Outline, macros, regions, pins and grid
# ================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc um_of {box edge} {
  global dbu
  return [expr {double([$box $edge]) / $dbu}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ----------------------------------------------------------------
#  Cell area estimate
# ----------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set flop_count  0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_cells $name]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_cells $name]]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}

set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_growth)}]
set core_area   [expr {$core_width * $core_height}]

# The outline is frozen; the estimate only shows how far it still fits
puts "Core of the frozen outline"
puts [format "  %-42s %12.0f um2" "cells after synthesis, buffers removed" $cell_area]
puts [format "  %-42s %12.0f um2  (%d flops)" "scan flops over plain flops" $scan_growth $flop_count]
puts [format "  %-42s %12.0f um2  (%.0f%%)" "tree and repair, estimated" \
  [expr {($cell_area + $scan_growth) * $tree_repair_growth}] [expr {100 * $tree_repair_growth}]]
puts [format "  %-42s %12.0f um2" "cells as placed, estimated" $placed_area]
puts [format "  %-42s %12.0f um2" "macros" $macro_area]
puts [format "  %-42s %7.2f x %7.2f um" "core width x height" $core_width $core_height]
puts [format "  %-42s %12.1f%%" "utilization, estimated" [expr {100 * ($placed_area + $macro_area) / $core_area}]]

if {abs($core_width / $core_height - $aspect_ratio) > 0.02} {
  error "core of $core_width x $core_height um is off the $aspect_ratio aspect ratio"
}

# ----------------------------------------------------------------
#  Macro row fit
# ----------------------------------------------------------------

proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set regamma_master [lindex $sram_masters 0]
set zone_master    [lindex $sram_masters 1]

set north_row {}
set south_row {}
foreach color {r g b} {
  lappend north_row [find_macro $regamma_master "u_lane0.*regamma_$color*"]
  lappend south_row [find_macro $regamma_master "u_lane1.*regamma_$color*"]
}
set zone_memory [find_macro $zone_master "u_zone.*"]

set sram_width  [expr {double([[[lindex $north_row 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $north_row 0] getMaster] getHeight]) / $dbu}]
set zone_length [expr {double([[$zone_memory getMaster] getWidth]) / $dbu}]
set zone_depth  [expr {double([[$zone_memory getMaster] getHeight]) / $dbu}]

# The SRAM row stands flush with the east edge; gaps are whole sites
set gap         [expr {ceil($sram_gap / $site_width) * $site_width}]
set row_width   [expr {3 * $sram_width + 2 * $gap}]
set west_strip  [expr {$core_width - $channel_width - $row_width}]
puts [format "  %-42s %12.2f um" "west strip" $west_strip]

# Below the minimum the SRAM row no longer fits beside the strip and the
# channel; the floorplan must then change, never the utilization.
if {$west_strip < $west_strip_min} {
  error "west strip of $west_strip um is under $west_strip_min um"
}

# ----------------------------------------------------------------
#  Outline, rows and tracks
# ----------------------------------------------------------------

# The core starts on the site and row grid, so the margins are 10.08 and
# 9.92 um west and east, 11.34 and 8.66 um south and north
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set core_top    [expr {$core_y + $core_height}]
set core_right  [expr {$core_x + $core_width}]
set core_middle [expr {$core_y + [snap [expr {$core_height / 2}] $row_height]}]

# The platform's tracks miss the cell grid. These follow the 0.48 um site
# in x and the 0.42 um horizontal pitch in y, nine tracks to a row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ----------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------

set channel_x [expr {$core_x + $west_strip}]
set row_x     [expr {$channel_x + $channel_width}]
set north_y   [expr {$core_y + [snap [expr {$core_height - $sram_height}] $row_height]}]
set south_y   $core_y

# The zone memory stands upright against the east edge, pins facing west.
# Laid flat across the middle band it cut every vertical route between the
# lanes over its length, and the zone unit gathered on its pin side inside
# lane 1. Upright, it blocks only the east end of the band, where the lanes
# pass nothing north or south, and Metal5 crosses it east to the pins.
#
# Turned upright, its short VDD pins lie within 38.8 um of the pin edge and
# meet only a TopMetal1 strap that crosses them, so the memory stands back
# from the east edge until the nearest VDD strap crosses them a quarter of
# their length from the pin edge. The VSS strap west of it then stays out
# of the halo, where pdngen cannot cut it (PDN-0215).
set strap_offset 11.4
set strap_pitch  45.6
set strap_width  4.0
set short_vdd    38.8
set vdd_offset   [expr {$strap_offset + $strap_pitch / 2}]
set strap_index  [expr {floor(($core_right - $zone_depth + $short_vdd / 4 - $core_x - $vdd_offset) / $strap_pitch)}]
set strap_middle [expr {$core_x + $vdd_offset + $strap_index * $strap_pitch}]
set zone_x    [expr {$core_x + [snap [expr {$strap_middle - $short_vdd / 4 - $core_x}] $site_width]}]
set zone_y    [expr {$core_y + [snap [expr {($core_height - $zone_length) / 2}] $row_height]}]
set zone_top  [expr {$zone_y + $zone_length}]

# Lane 0 faces south and lane 1 north, so every row's pins face the middle band
foreach north $north_row south $south_row index {0 1 2} {
  set x [expr {$row_x + $index * ($sram_width + $gap)}]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation MX -exact
}
# place_macro checks the core bounds on the unturned outline, so the
# memory is placed through the database
$zone_memory setOrient R270
$zone_memory setLocation [um $zone_x] [um $zone_y]

foreach inst [concat $north_row $south_row [list $zone_memory]] {
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The strip between the zone memory and the east edge is too narrow for a
# strap to feed its rails, and serves nothing, so its rows go
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [um [expr {$zone_x + $zone_depth}]] &&
      [$box yMin] < [um [expr {$zone_top + $sram_halo}]] && [$box yMax] > [um [expr {$zone_y - $sram_halo}]]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------
#  Frame bus regions
# ----------------------------------------------------------------

# Each stage region holds one scan flop per bus bit at half density
set bus_width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {fb_in*}]]
set stage_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set stage_flop_area [expr {double([$stage_master getWidth]) * [$stage_master getHeight] / $dbu / $dbu}]
set stage_height [expr {ceil($bus_width * $stage_flop_area / ($channel_width * 0.5) / $row_height) * $row_height}]

# A stage flop is known by its name or, where synthesis named it after the
# port it drives, by the frame bus port on its data pin
proc frame_bus_stage {inst} {
  if {[string match "u_frame_bus.stage1*" [$inst getName]]} {
    return stage1
  }
  if {[string match "u_frame_bus.stage2*" [$inst getName]]} {
    return stage2
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    foreach bterm [$net getBTerms] {
      if {[$iterm isInputSignal] && [string match "fb_in*" [$bterm getName]]} {
        return stage1
      }
      if {[$iterm isOutputSignal] && [string match "fb_out*" [$bterm getName]]} {
        return stage2
      }
    }
  }
  return ""
}

set stage_region_y [dict create stage1 [expr {$core_top - $stage_height}] stage2 $core_y]
dict for {stage y0} $stage_region_y {
  set region [odb::dbRegion_create $block fb_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $channel_x] [um $y0] \
    [um [expr {$channel_x + $channel_width}]] [um [expr {$y0 + $stage_height}]]
  odb::dbGroup_create $region fb_$stage
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set stage [frame_bus_stage $inst]
  if {$stage ne ""} {
    [$block findGroup fb_$stage] addInst $inst
  }
}
foreach stage {stage1 stage2} {
  set count [llength [[$block findGroup fb_$stage] getInsts]]
  puts "region fb_$stage holds $count flops"
  if {$count != $bus_width} {
    error "frame bus $stage has $count flops for $bus_width bits"
  }
}

# ----------------------------------------------------------------
#  Lane guides
# ----------------------------------------------------------------

# Guides start placement in each lane's half and are not fences, so the
# dense west logic may spread east under the SRAM rows. The placer would
# take a region with members as a fence, so a guide names its members by a
# regular expression instead. Guides are applied in this order.
proc add_guide {name x0 y0 x1 y1 members} {
  global block
  set region [odb::dbRegion_create $block guide_$name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  odb::dbStringProperty_create $region members $members
}

add_guide lane0 $core_x $core_middle $core_right $core_top {^u_lane0\.}
add_guide lane1 $core_x $core_y $core_right $core_middle {^u_lane1\.}

# The degamma points serve both lanes from the middle of the west strip
set band_y0 [expr {$core_middle - $zone_band / 2}]
set band_y1 [expr {$core_middle + $zone_band / 2}]
add_guide degamma_points $core_x [expr {$band_y0 - 80}] $channel_x [expr {$band_y1 + 80}] {^(u_)?degamma_points}

# The zone unit's knee registers feed every colour of both lanes and its
# statistics come from them, so it starts in the middle band between the
# lanes, from the green column to the zone memory's pins
add_guide zone [expr {$row_x + $sram_width}] $band_y0 $zone_x $band_y1 {^u_zone\.}

# The zone word uses the memory's middle bits, whose pins face the band
# from 232 um either side of the middle line. The read registers, which
# take the data pins straight, start in a column along that face.
add_guide zone_read [expr {$zone_x - 100}] [expr {$core_middle - 235}] $zone_x [expr {$core_middle + 235}] {^u_zone\.read_q}

# A colour's registers, its gain clone among them, sit below its own SRAM
# between the SRAM row and the zone unit's band
foreach color {r g b} north $north_row {
  set x0 [expr {[um_of [$north getBBox] xMin] - $gap / 2}]
  set x1 [expr {[um_of [$north getBBox] xMax] + $gap / 2}]
  set pattern [string map [list COLOR $color] {(.*_COLOR\.|.*_COLOR(_q)?\\\[)}]
  add_guide lane0_$color $x0 $band_y1 [expr {min($x1, $zone_x)}] $north_y "^u_lane0\\.$pattern"
  add_guide lane1_$color $x0 [expr {$south_y + $sram_height}] [expr {min($x1, $zone_x)}] $band_y0 "^u_lane1\\.$pattern"
}

# Each colour's linear value (bits 28 to 41 red, 14 to 27 green, 0 to 13
# blue) starts at the west end of its strip. The wire from the degamma in
# the west strip then falls to D2, which has slack to spare, and not to the
# G1 multiply, which missed most on the blue strip farthest east.
set linear_bits {r {2[89]|3[0-9]|4[01]} g {1[4-9]|2[0-7]} b {[0-9]|1[0-3]}}
foreach color {r g b} north $north_row {
  set x0 [expr {[um_of [$north getBBox] xMin] - $gap / 2}]
  set x1 [expr {$x0 + 60}]
  set pattern [string map [list BITS [dict get $linear_bits $color]] {\.linear\\\[(BITS)\\\]$}]
  add_guide lane0_linear_$color $x0 $band_y1 $x1 $north_y "^u_lane0$pattern"
  add_guide lane1_linear_$color $x0 [expr {$south_y + $sram_height}] $x1 $band_y0 "^u_lane1$pattern"
}

# ----------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------

suppress_message PPL 70

# Spreads ports evenly from one point of an edge to another, on tracks,
# taking the layers in turn
proc place_edge_pins {patterns edge from to layers} {
  global block die_width die_height
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set count [llength $names]
  set vertical [expr {$edge in {north south}}]
  set pitch [expr {$vertical ? 0.48 : 0.42}]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if {$count > 1 && abs($step) < $pitch} {
    error "$count pins do not fit between $from and $to on the $edge edge"
  }
  foreach name $names index [lsearch -all $names *] {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    set size [expr {$vertical ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set channel_middle [expr {$channel_x + $channel_width / 2}]
set strip_middle   [expr {$core_x + $west_strip / 2}]
set upper_band     [expr {($zone_top + $north_y) / 2}]
set lower_band     [expr {($zone_y + $south_y + $sram_height) / 2}]

# West: pixels and backlight in, each lane's half of the edge
place_edge_pins {pix_in_data0* bl_in0*} west [expr {$core_middle + 60}] [expr {$core_middle + 320}] Metal3
place_edge_pins {pix_in_valid pix_in_de pix_in_hsync prst_n} west [expr {$core_middle + 8}] [expr {$core_middle + 20}] Metal3
place_edge_pins pclk west $core_middle $core_middle Metal3
place_edge_pins {pix_in_vsync pix_in_ready} west [expr {$core_middle - 12}] [expr {$core_middle - 8}] Metal3
place_edge_pins {pix_in_data1* bl_in1*} west [expr {$core_middle - 320}] [expr {$core_middle - 60}] Metal3

# East: pixels out, in the gaps between the zone memory and the SRAM rows
place_edge_pins {pix_out_data0* pix_out_valid pix_out_de pix_out_hsync pix_out_vsync pix_out_ready} east \
  [expr {$upper_band - 60}] [expr {$upper_band + 60}] Metal3
place_edge_pins {pix_out_data1*} east [expr {$lower_band - 50}] [expr {$lower_band + 50}] Metal3

# North: frame bus over the channel, AHB over the west strip
place_edge_pins {fb_in*} north [expr {$channel_middle - 40}] [expr {$channel_middle + 40}] {Metal2 Metal4}
place_edge_pins {ahb_h* hresetn} north [expr {$strip_middle - 100}] [expr {$strip_middle + 100}] {Metal2 Metal4}
place_edge_pins hclk north [expr {$strip_middle + 104}] [expr {$strip_middle + 104}] Metal2

# South: frame bus under the channel, scan west of it
place_edge_pins {fb_out*} south [expr {$channel_middle - 40}] [expr {$channel_middle + 40}] {Metal2 Metal4}
place_edge_pins {scan_en test_mode scan_in* scan_out*} south [expr {$strip_middle - 40}] [expr {$strip_middle + 40}] {Metal2 Metal4}

# ----------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps are the block's supply pins and meet the rails in via
# stacks. Metal5 straps run only over the SRAMs, because straps parallel to
# the rails block those stacks, and Metal5 stays a signal layer over the
# cells. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 45.6 -spacing 18.8 -offset 11.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The regamma SRAMs' supply pins run upright on Metal4; Metal5 straps cross them
set halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
define_pdn_grid -name sram -macro -cells $regamma_master -halo $halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned upright, the zone memory's Metal4 pins lie across the TopMetal1
# straps and meet them in via stacks
define_pdn_grid -name zone -macro -cells $zone_master -halo $halo -grid_over_boundary
add_pdn_connect -grid zone -layers {Metal4 TopMetal1}

pdngen

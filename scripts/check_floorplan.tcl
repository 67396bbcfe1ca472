# ================================================================
#  check_floorplan.tcl  Floorplan and scan targets of a placed block
# ================================================================

source flow/nefta_pcu/setup.tcl

set database $::env(CHECK_DB)
set faults   [dict create]

# Faults are kept by kind, so that one misplaced object does not bury the rest
proc fault {text {kind ""}} {
  dict lappend ::faults [expr {$kind eq "" ? $text : $kind}] $text
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------

set target_utilization   0.53
set target_aspect        1.5
set frozen_die           {1954.88 1312.76}
set frozen_core          {1934.88 1292.76}
set zone_orient          R270
set strap_pitch          45.6
set min_west_strip       300.0
set min_channel          100.0
set target_gap           10.0
set frame_bus_width      144
set target_chains        8
set top_signal_layer     Metal5
set supply_pin_layer     TopMetal1
set chip_layers          {TopVia2 TopMetal2}

# ----------------------------------------------------------------
#  Flow settings
# ----------------------------------------------------------------

if {$utilization != $target_utilization} {
  fault "setup utilization $utilization, target $target_utilization"
}
if {$aspect_ratio != $target_aspect} {
  fault "setup aspect ratio $aspect_ratio, target $target_aspect"
}
if {$channel_width < $min_channel} {
  fault "setup channel of $channel_width um, at least $min_channel"
}
if {$west_strip_min < $min_west_strip} {
  fault "setup west strip of $west_strip_min um, at least $min_west_strip"
}
if {$sram_gap != $target_gap} {
  fault "setup SRAM gap $sram_gap um, target $target_gap"
}
if {$scan_chains != $target_chains} {
  fault "setup has $scan_chains chains, target $target_chains"
}
set tech [ord::get_db_tech]
if {[[$tech findLayer $signal_max] getRoutingLevel] != [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fault "setup routes signals up to $signal_max, not $top_signal_layer"
}
if {[[$tech findLayer $signal_min] getRoutingLevel] < 1} {
  fault "setup routes signals from $signal_min"
}

# ----------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set die [$block getDieArea]
set die_w [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_h [expr {[um [$die yMax]] - [um [$die yMin]]}]
if {abs($die_w - [lindex $frozen_die 0]) > 0.005 || abs($die_h - [lindex $frozen_die 1]) > 0.005} {
  fault [format "die is %.2f x %.2f um, not the frozen %.2f x %.2f um" $die_w $die_h {*}$frozen_die]
}
if {abs($core_w - [lindex $frozen_core 0]) > 0.005 || abs($core_h - [lindex $frozen_core 1]) > 0.005} {
  fault [format "core is %.2f x %.2f um, not the frozen %.2f x %.2f um" $core_w $core_h {*}$frozen_core]
}
if {abs($core_w / $core_h - $target_aspect) > 0.02} {
  fault [format "core is %.1f x %.1f um, aspect %.3f, not %.2f" $core_w $core_h [expr {$core_w / $core_h}] $target_aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set measured [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $measured}] $cell_area $macro_area [expr {$core_w * $core_h}]]

# The clock tree and hold repair still add cells after placement, so the
# placed block may lie below the target but never above it
if {$measured > $target_utilization + 0.02 || $measured < $target_utilization - 0.08} {
  fault [format "utilization %.1f%% is off the %.0f%% target" [expr {100 * $measured}] [expr {100 * $target_utilization}]]
}

# ----------------------------------------------------------------
#  Macro rows and orientation
# ----------------------------------------------------------------

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fault "[llength $found] macros of $master match $pattern"
    return ""
  }
  return [lindex $found 0]
}

set regamma [lindex $sram_masters 0]
set rows [dict create north {} south {}]
foreach color {r g b} {
  dict lappend rows north [find_macro $regamma "u_lane0.*regamma_$color*"]
  dict lappend rows south [find_macro $regamma "u_lane1.*regamma_$color*"]
}
set zone [find_macro [lindex $sram_masters 1] "u_zone.*"]

set row_height 3.78
set west_edge $core_x1
if {"" ni [dict get $rows north]} {
  set west_edge [lindex [macro_box [lindex [dict get $rows north] 0]] 0]
}
dict for {row insts} $rows {
  if {"" in $insts} continue
  set orient [expr {$row eq "north" ? "R0" : "MX"}]
  set previous ""
  foreach inst $insts {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne $orient} {
      fault "[$inst getName] is [$inst getOrient], the $row row wants $orient"
    }
    if {$row eq "north" && $core_y1 - $y1 > $row_height} {
      fault "[$inst getName] is not at the north edge of the core"
    }
    if {$row eq "south" && $y0 - $core_y0 > $row_height} {
      fault "[$inst getName] is not at the south edge of the core"
    }
    if {$previous ne ""} {
      lassign [macro_box $previous] px0 py0 px1 py1
      set gap [expr {$x0 - $px1}]
      if {$gap < $target_gap - 0.01 || $gap > $target_gap + 0.5} {
        fault [format "gap of %.2f um west of %s" $gap [$inst getName]]
      }
      if {abs($y0 - $py0) > 0.01} {
        fault "[$inst getName] is out of its row"
      }
    }
    set previous $inst
  }
  if {$previous ne "" && $core_x1 - [lindex [macro_box $previous] 2] > 0.5} {
    fault "the $row row does not reach the east edge of the core"
  }
}

# The zone memory stands upright with its pins facing west, less than one
# strap pitch from the east edge, so that it blocks no route between the lanes
if {$zone ne ""} {
  lassign [macro_box $zone] x0 y0 x1 y1
  if {[$zone getOrient] ne $zone_orient} {
    fault "[$zone getName] is [$zone getOrient], not $zone_orient"
  }
  if {$core_x1 - $x1 > $strap_pitch} {
    fault "[$zone getName] is not at the east edge"
  }
  set middle [expr {($core_y0 + $core_y1) / 2}]
  if {abs(($y0 + $y1) / 2 - $middle) > 2 * $row_height} {
    fault "[$zone getName] is not in the middle band"
  }
}

# ----------------------------------------------------------------
#  West strip, channel and keep-outs
# ----------------------------------------------------------------

# The channel is the band west of the north row; no macro may stand in it
# or further west

set channel_x0 [expr {$west_edge - $min_channel}]
set strip [expr {$channel_x0 - $core_x0}]
puts [format "west strip %.1f um, channel from %.1f to %.1f um" $strip $channel_x0 $west_edge]
if {$strip < $min_west_strip} {
  fault [format "west strip of %.1f um" $strip]
}
foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  if {$x0 < $west_edge && $x1 > $core_x0} {
    fault "macro [$inst getName] lies in the west strip or the channel"
  }
}

# Rows are cut around every SRAM by its halo
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {[um [$box xMin]] < $x1 + $sram_halo - 0.01 && $x0 - $sram_halo + 0.01 < [um [$box xMax]] &&
        [um [$box yMin]] < $y1 && $y0 < [um [$box yMax]]} {
      fault "row [$row getName] runs into the halo of [$inst getName]" halo
      break
    }
  }
}

# Frame bus stages sit in their regions at the channel's ends
foreach stage {stage1 stage2} {
  set group [$block findGroup fb_$stage]
  if {$group eq "NULL"} {
    fault "no region for frame bus $stage"
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {$x0 < $channel_x0 - 0.01 || $x1 > $west_edge + 0.01} {
    fault "region fb_$stage leaves the channel"
  }
  if {$stage eq "stage1" && abs($y1 - $core_y1) > 0.01 || $stage eq "stage2" && abs($y0 - $core_y0) > 0.01} {
    fault "region fb_$stage is not at its end of the channel"
  }
  set members [$group getInsts]
  if {[llength $members] != $frame_bus_width} {
    fault "region fb_$stage holds [llength $members] cells"
  }
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {[um $x] < $x0 - 0.01 || [um $x] > $x1 || [um $y] < $y0 - 0.01 || [um $y] > $y1} {
      fault "[$inst getName] lies outside region fb_$stage"
      break
    }
  }
}

# ----------------------------------------------------------------
#  Guides
# ----------------------------------------------------------------

# The lanes, their colour strips, the degamma points and the zone unit have
# guides, not fences. Nearly every register of a lane lies in its half, and
# most of the others in their own guide.
# The zone unit's band is 160 um tall, smaller than the unit at placement
# density, so it only starts the unit there; a fifth of its registers must
# stay in it (run O kept 23%).
set guides [dict create lane0 0.9 lane1 0.9 degamma_points 0.5 zone 0.2]
foreach lane {lane0 lane1} {
  foreach color {r g b} {
    dict set guides ${lane}_$color 0.5
  }
}
dict for {guide share} $guides {
  set region [$block findRegion guide_$guide]
  if {$region eq "NULL"} {
    fault "no guide for $guide"
    continue
  }
  if {[$region getRegionType] ne "SUGGESTED" || [llength [$region getGroups]]} {
    fault "guide_$guide is a fence"
  }
  set box [lindex [$region getBoundaries] 0]
  set members [[odb::dbStringProperty_find $region members] getValue]
  set count 0
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![regexp $members [$inst getName]]} continue
    incr count
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr inside
    }
  }
  if {!$count || $inside < $share * $count} {
    fault [format "guide_%s holds %d of its %d registers" $guide $inside $count]
  }
}

# ----------------------------------------------------------------
#  Pin sides
# ----------------------------------------------------------------

set die [$block getDieArea]
set sides {
  west  {pclk prst_n pix_in_* bl_in*}
  east  {pix_out_*}
  north {fb_in* hclk hresetn ahb_*}
  south {fb_out* scan_en test_mode scan_in* scan_out*}
}
set signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    fault "port $name has no planned side or no pin" port_side
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $signal_level} {
    fault "port $name is on [$layer getName]" port_layer
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set on [dict create \
    west  [expr {[$box xMin] == [$die xMin]}] east  [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on $side]} {
    fault "port $name is not on the $side edge" port_side
  }
  if {[string match fb_* $name] && ($x < $channel_x0 || $x > $west_edge)} {
    fault [format "port %s at x %.1f is not at the channel" $name $x] port_channel
  }
  if {[regexp {^(scan_|test_mode|ahb_|hclk|hresetn)} $name] && $x > $channel_x0} {
    fault [format "port %s at x %.1f is east of the channel's west side" $name $x] port_west
  }
  if {$side eq "east" && $zone ne "" && $y > [lindex [macro_box $zone] 1] && $y < [lindex [macro_box $zone] 3]} {
    fault [format "port %s at y %.1f faces the zone memory" $name $y] port_east
  }
  if {$name eq "pclk" && abs($y - ($core_y0 + $core_y1) / 2) > 10} {
    fault [format "pclk at y %.1f is not at the middle of the west edge" $y]
  }
}

# ----------------------------------------------------------------
#  Supply grid
# ----------------------------------------------------------------

set straps [dict create Metal5 0 TopMetal1 0]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
        set width  [expr {[$sbox xMax] - [$sbox xMin]}]
        set height [expr {[$sbox yMax] - [$sbox yMin]}]
        set layer  [lindex $layers 0]
        if {$layer eq "TopMetal1" && $height > $width} {
          dict incr straps TopMetal1
        }
        if {$layer eq "Metal5" && $width > $height} {
          dict incr straps Metal5
        }
      }
      foreach layer $layers {
        if {$layer in $chip_layers} {
          fault "supply shape of [$net getName] on $layer" chip_layer
        }
      }
    }
  }
}
dict for {layer count} $straps {
  if {!$count} {
    fault "no supply straps on $layer"
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fault "no $net_name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fault "$net_name pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Nothing of any net on the chip's layers
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $signal_level} {
      fault "net [$net getName] is routed on $layer" routing
    }
  }
}

# ----------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    set input [expr {[string match sg13g2_*gcp_* $cell] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Nets reached from a net through buffers and inverters, itself included
proc nets_through {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} continue
      set output [[$iterm getInst] findITerm [expr {[string match *buf* $cell] ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL" && [$output getNet] ni $found} {
        lappend found [$output getNet]
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Loads other than buffers and inverters reached from a net
proc loads_of {net} {
  set found {}
  foreach reached [nets_through $net] {
    foreach iterm [$reached getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A flop fed straight by a tie or a port, or with a flop of the other clock
# in its data cone, may be a synchronizer's first stage; so may one whose
# cone is too large to follow
proc takes_crossing {inst clock} {
  set queue [list [[$inst findITerm D] getNet] 1]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net direct]
    if {$net eq "NULL"} {
      return 1
    }
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      return 1
    }
    set source [driver_of $net]
    if {$source eq ""} {
      if {$direct} {
        return 1
      }
      continue
    }
    set cell [[$source getMaster] getName]
    if {$direct && [string match sg13g2_tie* $cell]} {
      return 1
    }
    if {[dict exists $::flops [$source getName]]} {
      if {[dict get $::flops [$source getName]] ne $clock} {
        return 1
      }
      continue
    }
    set buffer [string match sg13g2_buf_* $cell]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet] [expr {$direct && $buffer}]
      }
    }
  }
  return 0
}

set scan_masters [dict values $scan_cells]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict set flops [$inst getName] [clock_port $inst]
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_cells [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fault "$plain flops are not scan flops"
}

# Every SCE pin hangs on scan_en
set enabled 0
foreach iterm [loads_of [[$block findBTerm scan_en] getNet]] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    incr enabled
  }
}
if {$enabled < [dict size $flops]} {
  fault "scan_en reaches $enabled of [dict size $flops] scan flops"
}

set visited [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set clock [expr {$chain == $scan_hclk_chain ? "hclk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {![llength $next]} break
    if {[llength $next] > 1} {
      fault "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      fault "chain $chain meets [$inst getName] twice"
      break
    }
    dict set visited [$inst getName] $chain
    if {[dict get $flops [$inst getName]] ne $clock} {
      fault "chain $chain holds [$inst getName] of [dict get $flops [$inst getName]]" chain_clock
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  dict set lengths $chain $length

  # The chain ends on the scan_out gate, and not on a synchronizer's
  # first stage: a flop fed by a tie or by a flop of the other clock
  set gated 0
  if {$last ne ""} {
    set tail_net [[$last findITerm Q] getNet]
    foreach iterm [loads_of $tail_net] {
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach reached [nets_through [$output getNet]] {
          foreach bterm [$reached getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
              set gated 1
            }
          }
        }
      }
    }
    if {[takes_crossing $last $clock]} {
      fault "chain $chain ends on [$last getName], which may be a synchronizer's first stage"
    }
  }
  if {!$gated} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  puts [format "chain %d  %-4s %6d flops  last %s" $chain $clock $length [expr {$last eq "" ? "-" : [$last getName]}]]
}

if {[dict size $visited] != [dict size $flops]} {
  fault "chains hold [dict size $visited] of [dict size $flops] scan flops"
}
set pixel_lengths [lmap chain [dict keys $lengths] {
  expr {$chain == $scan_hclk_chain ? [continue] : [dict get $lengths $chain]}
}]
if {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths] > 1} {
  fault "pclk chains are uneven: $pixel_lengths"
}

# ----------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------

set total 0
dict for {kind texts} $faults {
  foreach text [lrange $texts 0 4] {
    puts "FAIL $text"
  }
  if {[llength $texts] > 5} {
    puts "FAIL ... and [expr {[llength $texts] - 5}] more of the same kind"
  }
  incr total [llength $texts]
}
if {$total} {
  puts "check_floorplan: $database FAILED with $total faults"
  exit 1
}
puts "check_floorplan: $database passed"

# ================================================================
#  scan_shift.tcl  Trace and shift every scan chain of a netlist
# ================================================================

source flow/nefta_pcu/setup.tcl

# A -netlist is simulated as it is, and no database is read
set options [dict create \
  -db      $build_dir/4_2_scan_stitch.odb \
  -netlist "" \
  -chains  $report_dir/scan_chains.txt \
  -renames "" \
  -out     build/scan]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts stderr "unknown option $key"
    exit 2
  }
  dict set options $key $value
}
set out_dir [dict get $options -out]
file mkdir $out_dir

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc step {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "%-28s %6.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Chains 0 to 6 hold the pixel domain and chain 7 the fabric domain
proc chain_clock {index} {
  expr {$index == $::scan_hclk_chain ? "hclk" : "pclk"}
}

# ----------------------------------------------------------------
#  Netlist and cell models
# ----------------------------------------------------------------

set netlist [dict get $options -netlist]
if {$netlist eq ""} {
  set netlist $out_dir/nefta_pcu_scan.v
  step "netlist" {
    if {[catch {exec env SCAN_DB=[dict get $options -db] SCAN_NETLIST=$netlist \
                  openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift/write_netlist.tcl \
                  >$out_dir/write_netlist.log 2>@1}]} {
      puts "SCAN SHIFT FAIL: no netlist from [dict get $options -db], see $out_dir/write_netlist.log"
      exit 1
    }
  }
}

set liberty   $platform_dir/lib/[lindex [dict get $corners slow] 0]
set cell_file $out_dir/cells.v
step "cell models" {
  if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cell_file" \
                >$out_dir/cells.log 2>@1}]} {
    puts "SCAN SHIFT FAIL: no cell models from $liberty, see $out_dir/cells.log"
    exit 1
  }
}

set sram_models [lmap master $sram_masters {set _ $sram_dir/verilog/$master.v}]
lappend sram_models $sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
set models [list $cell_file scripts/scan_shift/sg13g2_slgcp_1.v {*}$sram_models]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Output pins of every cell, from the models that the simulation compiles
set outputs_of [dict create]
foreach model $models {
  foreach body [split [string map {endmodule \x01} [read_text $model]] \x01] {
    if {![regexp {\mmodule\s+(\w+)} $body -> name]} continue
    set pins {}
    foreach {- pin} [regexp -all -inline {\moutput\M(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s+(\w+)} $body] {
      lappend pins $pin
    }
    dict set outputs_of $name $pins
  }
}

# ----------------------------------------------------------------
#  Netlist connectivity
# ----------------------------------------------------------------

# Escaped names keep their backslash here and lose it in messages
proc plain {name} {
  string map {\\ ""} $name
}

set input_ports {}
set cell_of   [dict create]
set pins_of   [dict create]
set driver_of [dict create]

step "netlist read" {
  set text [read_text $netlist]
  if {![regexp {module\s+nefta_pcu\s*\((.*)endmodule} $text -> body]} {
    fault "$netlist holds no module nefta_pcu"
    set body ""
  }
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    switch -regexp -- $statement {
      {^input\M} {
        lappend input_ports [lindex $statement end]
      }
      {^(output|inout|wire)\M} {}
      {^assign\M} {
        regexp {^assign\s+(\S+)\s*=\s*(\S+)} $statement -> target source
        set inst "assign $target"
        dict set cell_of $inst assign
        dict set pins_of $inst [dict create X $target A $source]
        dict set driver_of $target [list $inst X]
      }
      default {
        if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} continue
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)} $connections] {
          dict set pins $pin $net
        }
        dict set cell_of $inst $cell
        dict set pins_of $inst $pins
        if {![dict exists $outputs_of $cell]} {
          fault "cell $cell of [plain $inst] has no model"
          continue
        }
        foreach pin [dict get $outputs_of $cell] {
          if {[dict exists $pins $pin]} {
            dict set driver_of [dict get $pins $pin] [list $inst $pin]
          }
        }
      }
    }
  }
}
puts "[dict size $cell_of] instances in [file tail $netlist]"

proc pin_net {inst pin} {
  set pins [dict get $::pins_of $inst]
  expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}
}

proc is_input_port {net} {
  expr {[regsub {\[\d+\]$} $net ""] in $::input_ports}
}

# Walks back from a net through buffers, delay cells and inverters and
# returns the source net, its driving instance and pin ("" for a port or an
# undriven net), and the number of inversions on the way
proc source_of {net} {
  set inversions 0
  while {[dict exists $::driver_of $net]} {
    lassign [dict get $::driver_of $net] inst pin
    switch -glob [dict get $::cell_of $inst] {
      sg13g2_buf_* - sg13g2_dlygate* - assign {}
      sg13g2_inv_* { incr inversions }
      default { return [list $net $inst $pin $inversions] }
    }
    set net [pin_net $inst A]
  }
  return [list $net "" "" $inversions]
}

# Clock port behind buffers, inverters and clock gates, and its polarity
set clock_cache [dict create]
proc clock_of {net} {
  if {[dict exists $::clock_cache $net]} {
    return [dict get $::clock_cache $net]
  }
  set start $net
  set inversions 0
  while {1} {
    lassign [source_of $net] net inst pin count
    incr inversions $count
    if {$inst eq ""} {
      set result [expr {[is_input_port $net] ? [list $net [expr {$inversions % 2}]] : [list "" 0]}]
      break
    }
    if {![string match sg13g2_*lgcp_* [dict get $::cell_of $inst]]} {
      set result [list "" 0]
      break
    }
    set net [pin_net $inst CLK]
  }
  dict set ::clock_cache $start $result
  return $result
}

# ----------------------------------------------------------------
#  Chain report
# ----------------------------------------------------------------

# Flops renamed after stitching (old and new name a line) keep their place
set renamed [dict create]
set rename_file [dict get $options -renames]
if {$rename_file ne ""} {
  if {![file exists $rename_file]} {
    fault "rename list $rename_file is missing"
  } else {
    foreach line [split [read_text $rename_file] \n] {
      if {[llength $line] == 2} {
        dict set renamed [plain [lindex $line 0]] [plain [lindex $line 1]]
      }
    }
  }
}
proc current_name {name} {
  expr {[dict exists $::renamed $name] ? [dict get $::renamed $name] : $name}
}

set chain_report [dict get $options -chains]
set expected [dict create]
if {[file exists $chain_report]} {
  foreach line [lrange [split [read_text $chain_report] \n] 1 end] {
    if {[llength $line] == 5} {
      lassign $line index clock flops first last
      dict set expected $index [dict create clock $clock flops $flops \
        first [current_name [plain $first]] last [current_name [plain $last]]]
    }
  }
}
if {[dict size $expected] != $scan_chains} {
  fault "$chain_report lists [dict size $expected] chains, not $scan_chains"
}

# ----------------------------------------------------------------
#  Trace
# ----------------------------------------------------------------

# From each scan_out back through the test_mode gate, then from flop to
# flop along SCD until scan_in
set scan_masters [dict values $scan_cells]
set chain_of [dict create]
set traced   [dict create]

proc trace_chain {index} {
  global cell_of chain_of scan_masters

  lassign [source_of "scan_out\[$index\]"] - gate - -
  if {$gate eq ""} {
    fault "scan_out\[$index\] is not driven by a gate"
    return {}
  }
  set flop ""
  foreach {pin net} [dict get $::pins_of $gate] {
    if {$pin in [dict get $::outputs_of [dict get $cell_of $gate]]} continue
    lassign [source_of $net] source inst - inversions
    if {$inst eq "" && $source eq "test_mode"} continue
    if {$inst ne "" && [dict get $cell_of $inst] in $scan_masters && $inversions % 2 == 0} {
      set flop $inst
    } else {
      fault "scan_out\[$index\] gate [plain $gate] takes [plain $source], which is not a scan flop's Q"
      return {}
    }
  }
  if {$flop eq ""} {
    fault "scan_out\[$index\] gate [plain $gate] takes no scan flop"
    return {}
  }

  set chain {}
  while {1} {
    if {[dict exists $chain_of $flop]} {
      fault "chain $index reaches [plain $flop] twice, the second time after [llength $chain] flops"
      return $chain
    }
    dict set chain_of $flop $index
    set chain [linsert $chain 0 $flop]

    lassign [source_of [pin_net $flop SCE]] enable inst - inversions
    if {$inst ne "" || $enable ne "scan_en" || $inversions % 2} {
      fault "SCE of [plain $flop] is not scan_en"
    }

    lassign [source_of [pin_net $flop SCD]] source inst pin inversions
    if {$inversions % 2} {
      fault "scan data is inverted on its way into [plain $flop]"
    }
    if {$inst eq ""} {
      if {$source ne "scan_in\[$index\]"} {
        fault "chain $index starts at [plain $flop], whose SCD is [plain $source], not scan_in\[$index\]"
      }
      return $chain
    }
    if {[dict get $cell_of $inst] ni $scan_masters || $pin ne "Q"} {
      fault "SCD of [plain $flop] comes from pin $pin of [dict get $cell_of $inst] [plain $inst]"
      return $chain
    }
    set flop $inst
  }
}

set order [open $out_dir/chain_order.txt w]
step "trace" {
  for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [trace_chain $index]
    set clocks {}
    foreach flop $chain {
      lassign [clock_of [pin_net $flop CLK]] clock inverted
      if {$clock eq ""} {
        fault "clock of [plain $flop] does not come from a port"
      } elseif {$inverted} {
        fault "[plain $flop] takes the falling edge of $clock"
      }
      dict incr clocks $clock
      puts $order [format "%d %-5s %s" $index $clock [plain $flop]]
    }
    dict set traced $index [dict create flops [llength $chain] clocks $clocks \
      first [plain [lindex $chain 0]] last [plain [lindex $chain end]]]
  }
}
close $order

# Full scan: every flop is a scan flop and sits in exactly one chain
set loose 0
dict for {inst cell} $cell_of {
  if {[string match sg13g2_*df* $cell] && $cell ni $scan_masters} {
    fault "[plain $inst] is a $cell, not a scan flop"
  } elseif {$cell in $scan_masters && ![dict exists $chain_of $inst]} {
    incr loose
  }
}
if {$loose} {
  fault "$loose scan flops are in no chain"
}

# ----------------------------------------------------------------
#  Traced chains against the report
# ----------------------------------------------------------------

set summary [open $out_dir/chains.txt w]
puts $summary [format "%-5s %-5s %6s %6s  %-48s %s" chain clock flops report first last]
dict for {index found} $traced {
  set clocks [dict get $found clocks]
  set report [expr {[dict exists $expected $index] ? [dict get $expected $index flops] : "-"}]
  puts $summary [format "%-5d %-5s %6d %6s  %-48s %s" $index [join [dict keys $clocks] +] \
    [dict get $found flops] $report [dict get $found first] [dict get $found last]]

  if {[dict keys $clocks] ne [list [chain_clock $index]]} {
    fault "chain $index holds flops of [join [lmap {clock count} $clocks {set _ "$clock ($count)"}] {, }], not [chain_clock $index] alone"
  }
  if {![dict exists $expected $index]} continue
  foreach key {flops first last clock} {
    set want [dict get $expected $index $key]
    set have [expr {$key eq "clock" ? [join [dict keys $clocks] +] : [dict get $found $key]}]
    if {$have ne $want} {
      fault "chain $index: $key is $have in the netlist and $want in the report"
    }
  }
}
close $summary
puts [read_text $out_dir/chains.txt]

# ----------------------------------------------------------------
#  Shift simulation
# ----------------------------------------------------------------

# The bench expects the lengths of the report, so that a chain cut in the
# netlist shows in the simulation as well as in the trace
set plusargs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set length [expr {[dict exists $expected $index] ? [dict get $expected $index flops] : 0}]
  lappend plusargs +length$index=$length
}

set image $out_dir/scan_shift.vvp
set log   $out_dir/shift.log
step "compile" {
  if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $image \
                scripts/scan_shift/scan_shift_tb.sv $netlist {*}$models >$out_dir/compile.log 2>@1}]} {
    fault "iverilog failed, see $out_dir/compile.log"
  }
}
step "shift" {
  catch {exec vvp -n $image {*}$plusargs >$log 2>@1}
}
set result [expr {[file exists $log] ? [read_text $log] : ""}]
puts -nonewline $result
if {[lsearch -regexp [split $result \n] {^SCAN SHIFT PASS$}] < 0} {
  fault "shift simulation did not pass, see $log"
}

if {[llength $faults]} {
  puts "SCAN SHIFT FAIL: [llength $faults] faults"
  exit 1
}
puts "SCAN SHIFT PASS"

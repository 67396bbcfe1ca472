# ================================================================
#  fourstate.tcl  Four-state reset simulation of the RTL
# ================================================================

source flow/nefta_pcu/setup.tcl

# -swap RTL=COPY compiles COPY in place of the RTL file
set options [dict create -swap "" -out build/fourstate]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts stderr "unknown option $key"
    exit 2
  }
  dict set options $key $value
}
set out_dir [dict get $options -out]
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc finish {verdict} {
  puts $verdict
  exit [expr {[string match "FOURSTATE PASS" $verdict] ? 0 : 1}]
}

# ----------------------------------------------------------------
#  Sources
# ----------------------------------------------------------------

set sources $rtl_files
if {[dict get $options -swap] ne ""} {
  lassign [split [dict get $options -swap] =] original copy
  set position [lsearch -exact $sources $original]
  if {$position < 0 || ![file exists $copy]} {
    finish "FOURSTATE FAIL: cannot put $copy in place of $original"
  }
  lset sources $position $copy
  puts "$copy in place of $original"
}

# The kit's clock gate model is built from UDPs, which Icarus runs
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set models [lmap master $sram_masters {set _ $sram_dir/verilog/$master.v}]
lappend models $sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
lappend models -l $cell_dir/sg13g2_stdcell.v -l $cell_dir/sg13g2_udp.v

# ----------------------------------------------------------------
#  Compile and run
# ----------------------------------------------------------------

set image $out_dir/fourstate.vvp
set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $image \
              scripts/fourstate/fourstate_tb.sv {*}$sources {*}$models >$out_dir/compile.log 2>@1}]} {
  puts [read_text $out_dir/compile.log]
  finish "FOURSTATE FAIL: iverilog stopped, see $out_dir/compile.log"
}

# Icarus reports what it only approximates; the lines are kept in the log
set notes [dict create]
foreach line [split [read_text $out_dir/compile.log] \n] {
  if {[regexp {sorry: (.*?)(?: \(|$)} $line -> text]} {
    dict incr notes $text
  }
}
dict for {text count} $notes {
  puts [format "%5d x %s" $count $text]
}
puts [format "compile %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set log $out_dir/fourstate.log
set start [clock milliseconds]
catch {exec vvp -n $image >$log 2>@1}
puts -nonewline [read_text $log]
puts [format "run %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

if {[lsearch -exact [split [read_text $log] \n] "FOURSTATE PASS"] < 0} {
  finish "FOURSTATE FAIL: see $log"
}
finish "FOURSTATE PASS"

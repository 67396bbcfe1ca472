# ================================================================
#  make_chain_fault.tcl  Netlist copy with one scan chain broken
# ================================================================

# loop ties the SCD of the chain's first flop to its own Q. bypass feeds the
# second flop from the first one's SCD, which makes the chain one flop short.

source flow/nefta_pcu/setup.tcl

set options [dict create -netlist "" -out "" -kind loop -chain 3 -chains $report_dir/scan_chains.txt]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts stderr "unknown option $key"
    exit 2
  }
  dict set options $key $value
}
dict with options {}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------
#  First flop of the chain
# ----------------------------------------------------------------

set victim ""
foreach line [lrange [split [read_text ${-chains}] \n] 1 end] {
  if {[llength $line] == 5 && [lindex $line 0] == ${-chain}} {
    set victim [string map {\\ ""} [lindex $line 3]]
  }
}
if {$victim eq ""} {
  puts stderr "chain ${-chain} is not in ${-chains}"
  exit 1
}

set text [read_text ${-netlist}]
set escaped [string map {\[ \\\[ \] \\\] . \\. $ \\$} $victim]
if {![regexp -indices "\n sg13g2_sdf\\w+ \\\\?$escaped\\s+\\((\[^;\]*)\\);" $text -> span]} {
  puts stderr "flop $victim is not in ${-netlist}"
  exit 1
}
set connections [string range $text {*}$span]

# Pin texts exactly as written, so that escaped names keep their spaces
regexp {\.Q\((\\\S+\s|[^\s()]+)\)} $connections q_pin q_net
regexp {\.SCD\((\\\S+\s|[^\s()]+)\)} $connections scd_pin scd_net

# ----------------------------------------------------------------
#  Rewire
# ----------------------------------------------------------------

switch -- ${-kind} {
  loop {
    set changed [string map [list $scd_pin ".SCD($q_net)"] $connections]
    set text [string replace $text {*}$span $changed]
    puts "SCD of $victim tied to its own Q ([string trim $q_net])"
  }
  bypass {
    set successor_pin ".SCD($q_net)"
    set count [expr {([string length $text] - [string length [string map [list $successor_pin ""] $text]]) \
                     / [string length $successor_pin]}]
    if {$count != 1} {
      puts stderr "$count flops take [string trim $q_net] on SCD, expected one"
      exit 1
    }
    set text [string map [list $successor_pin ".SCD($scd_net)"] $text]
    puts "$victim bypassed: its successor now takes [string trim $scd_net]"
  }
  default {
    puts stderr "unknown fault kind ${-kind}"
    exit 2
  }
}

file mkdir [file dirname ${-out}]
set channel [open ${-out} w]
puts -nonewline $channel $text
close $channel
puts "wrote ${-out}"

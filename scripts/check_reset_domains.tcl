# ================================================================
#  check_reset_domains.tcl  Resets and SRAM inputs stay in their domain
# ================================================================

# A reset of one domain must reach the other only through that domain's
# own synchronizers, and every SRAM input must come from pclk registers.
# Paths through asynchronous reset pins count, because a foreign reset on a
# flop that feeds an SRAM would change the macro's inputs between edges.

source flow/lib/common.tcl

set database $::env(CHECK_DB)
set faults   {}

read_views
read_db $database
read_sdc $sdc_func

# ----------------------------------------------------------------
#  Endpoints
# ----------------------------------------------------------------

set sram_inputs {}
foreach inst [get_cells -quiet *u_macro] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[string match */A_CLK [get_full_name $pin]]} continue
    lappend sram_inputs $pin
  }
}
if {[llength $sram_inputs] == 0} {
  lappend faults "no SRAM input pin found"
}

proc reset_pins {clock} {
  set pins {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
      if {[string match */RESET_B [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set pixel_resets  [reset_pins pclk]
set fabric_resets [reset_pins hclk]
if {![llength $pixel_resets] || ![llength $fabric_resets]} {
  lappend faults "no reset pin found in one of the domains"
}

# ----------------------------------------------------------------
#  Paths that must not exist
# ----------------------------------------------------------------

proc paths {from to} {
  return [find_timing_paths -from $from -to $to -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1]
}

set fabric_registers [all_registers -clock hclk -edge_triggered]
set checks [list \
  "hresetn to an SRAM input"            [get_ports hresetn] $sram_inputs \
  "an hclk register to an SRAM input"   $fabric_registers   $sram_inputs \
  "hresetn to a pclk reset pin"         [get_ports hresetn] $pixel_resets \
  "prst_n to an hclk reset pin"         [get_ports prst_n]  $fabric_resets]

foreach {name from to} $checks {
  set found [paths $from $to]
  if {[llength $found]} {
    set path_end [lindex $found 0]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    lappend faults "$name: [get_full_name [$path_end pin]] from $start"
  }
  puts [format "%-36s %s" $name [expr {[llength $found] ? "FOUND" : "none"}]]
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "reset domains: [llength $sram_inputs] SRAM inputs, [llength $pixel_resets] pclk and [llength $fabric_resets] hclk reset pins checked"

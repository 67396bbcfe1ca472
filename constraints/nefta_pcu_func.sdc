# ================================================================
#  nefta_pcu_func.sdc  Functional mode constraints
# ================================================================

set pixel_period  7.27
set fabric_period 20.0

# ----------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------

create_clock -name pclk -period $pixel_period [get_ports pclk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
#  Variation
# ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------

# Scan shift is off in this mode; clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in the path and scan_out is held low
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------
#  Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
#  pclk: pixel ports
# ----------------------------------------------------------------

set pixel_inputs [get_ports {pix_in_valid pix_in_de pix_in_hsync pix_in_vsync
                             pix_in_data0[*] pix_in_data1[*] pix_out_ready}]
set pixel_outputs [get_ports {pix_in_ready pix_out_valid pix_out_de pix_out_hsync
                              pix_out_vsync pix_out_data0[*] pix_out_data1[*]}]
set backlight_inputs [get_ports {bl_in0[*] bl_in1[*]}]

set pixel_clock [at_mean_arrival pclk]
set_input_delay  {*}$pixel_clock -max 2.9 $pixel_inputs
set_input_delay  {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 2.9 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs
set_input_delay  {*}$pixel_clock -max 3.6 $backlight_inputs
set_input_delay  {*}$pixel_clock -min 0.0 $backlight_inputs

# ----------------------------------------------------------------
#  pclk: frame bus
# ----------------------------------------------------------------

set_input_delay  {*}$pixel_clock -max 3.3 [get_ports {fb_in[*]}]
set_input_delay  {*}$pixel_clock -min 0.0 [get_ports {fb_in[*]}]
set_output_delay {*}$pixel_clock -max 3.3 [get_ports {fb_out[*]}]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports {fb_out[*]}]

# ----------------------------------------------------------------
#  hclk: AHB-Lite slave
# ----------------------------------------------------------------

set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                              ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set fabric_clock [at_mean_arrival hclk]
set_input_delay  {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0  $fabric_outputs

# ----------------------------------------------------------------
#  Asynchronous reset
# ----------------------------------------------------------------

# prst_n is asserted asynchronously and has no clock. One pixel period
# bounds its wire and reset tree up to the synchronizer.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports prst_n]
# The release is taken by the pclk synchronizer, so hold is not timed.
set_false_path -hold -from [get_ports prst_n]

# ----------------------------------------------------------------
#  Scan inputs
# ----------------------------------------------------------------

# scan_in has no budget in this mode and reaches only the scan input of
# each chain's first flop, which scan_en held low ignores. One pixel
# period still bounds that path, so no endpoint is left untimed.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The scan input is static in this mode, so hold is not timed.
set_false_path -hold -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------
#  Crossings between pclk and hclk
# ----------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends in a synchronizer or in
# data held stable by a handshake, so one pixel period bounds the skew
# between the bits of a crossing word.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks hclk]

# The same bound in the other direction, hresetn into its pclk
# synchronizer included.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pclk]

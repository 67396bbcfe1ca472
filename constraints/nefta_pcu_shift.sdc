# ================================================================
#  nefta_pcu_shift.sdc  Scan shift mode constraints
# ================================================================

set shift_period 50.0

# ----------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------

create_clock -name pclk -period $shift_period [get_ports pclk]
create_clock -name hclk -period $shift_period [get_ports hclk]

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

# Every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from the ports and scan_out follows the chains
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports {prst_n hresetn}]

# ----------------------------------------------------------------
#  Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
#  pclk: chains 0 to 6 and every pclk port
# ----------------------------------------------------------------

set pixel_inputs [get_ports {pix_in_valid pix_in_de pix_in_hsync pix_in_vsync
                             pix_in_data0[*] pix_in_data1[*] pix_out_ready
                             bl_in0[*] bl_in1[*] fb_in[*] prst_n
                             scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                             scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_outputs [get_ports {pix_in_ready pix_out_valid pix_out_de pix_out_hsync
                              pix_out_vsync pix_out_data0[*] pix_out_data1[*] fb_out[*]
                              scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6]}]

set pixel_clock [at_mean_arrival pclk]
set_input_delay  {*}$pixel_clock -max 10.0 $pixel_inputs
set_input_delay  {*}$pixel_clock -min 0.0  $pixel_inputs
set_output_delay {*}$pixel_clock -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0  $pixel_outputs

# ----------------------------------------------------------------
#  hclk: chain 7 and the AHB-Lite slave
# ----------------------------------------------------------------

set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                              ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]

set fabric_clock [at_mean_arrival hclk]
set_input_delay  {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0  $fabric_outputs

# ----------------------------------------------------------------
#  Crossings between pclk and hclk
# ----------------------------------------------------------------

# The clocks stay asynchronous in test and no chain crosses between them.
# Functional crossings keep the functional bound of one pixel period.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks hclk]

# The same bound in the other direction.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pclk]

# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so they take 10% each way.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ======================================================================
# Mode
# ======================================================================

# Scan flops take their scan input, and clock gates are forced open.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the reset synchronizers released, so neither reset pin
# reaches any register.
set_case_analysis 1 [get_ports scan_mode]

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# clk: data ports and core reset
# ======================================================================

set clk_edge [at_mean_arrival clk]

set core_in [get_ports {rst_n req_valid req_data[*] hdr_ready ack_valid ack_data[*] cpl_ready}]
set_input_delay  {*}$clk_edge -min 0    $core_in
set_input_delay  {*}$clk_edge -max 3000 $core_in

set core_out [get_ports {req_ready hdr_valid hdr_data[*] ack_ready cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_edge -min 0    $core_out
set_output_delay {*}$clk_edge -max 3000 $core_out

# ======================================================================
# hclk: AHB-Lite and fabric reset
# ======================================================================

set hclk_edge [at_mean_arrival hclk]

set fabric_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$hclk_edge -min 0    $fabric_in
set_input_delay  {*}$hclk_edge -max 3000 $fabric_in

set fabric_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$hclk_edge -min 0    $fabric_out
set_output_delay {*}$hclk_edge -max 3000 $fabric_out

# ======================================================================
# Scan ports
# ======================================================================

# Chains 0 to 14 run on clk and chain 15 on hclk. The enables reach the
# flops of both clocks, so they take the clk budget, and the crossing bound
# below covers their paths into the hclk domain.
set clk_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$clk_edge -min 0    $clk_scan_in
set_input_delay  {*}$clk_edge -max 3000 $clk_scan_in

set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_edge -min 0    $clk_scan_out
set_output_delay {*}$clk_edge -max 3000 $clk_scan_out

set_input_delay  {*}$hclk_edge -min 0    [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_edge -max 3000 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_edge -min 0    [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -max 3000 [get_ports {scan_out[15]}]

# ======================================================================
# Crossing between clk and hclk
# ======================================================================

# Acknowledge and read data cross from clk to hclk through a synchronizer
# and held data. In shift both clocks come from the tester at 10 ns, so the
# crossing and the enables' paths into the other domain are bounded to one
# shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]

# Request and command cross from hclk to clk. Same bound.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]

# clk and hclk are asynchronous, so hold between them has no meaning: the
# synchronizers and the held data cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Hold from hclk to clk has no meaning either, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

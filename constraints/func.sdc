# ----------------------------------------------------------------------
# func.sdc  Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk  -period 800  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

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

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the reset synchronizers and clock gates work as in use.
set_case_analysis 0 [get_ports scan_mode]

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# clk: north edge
# ======================================================================

set clk_edge [at_mean_arrival clk]

set request_in [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$clk_edge -min 0   $request_in
set_input_delay  {*}$clk_edge -max 320 $request_in
set_output_delay {*}$clk_edge -min 0   [get_ports req_ready]
set_output_delay {*}$clk_edge -max 360 [get_ports req_ready]

set header_out [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$clk_edge -min 0   $header_out
set_output_delay {*}$clk_edge -max 360 $header_out
set_input_delay  {*}$clk_edge -min 0   [get_ports hdr_ready]
set_input_delay  {*}$clk_edge -max 320 [get_ports hdr_ready]

# ======================================================================
# clk: south edge
# ======================================================================

set ack_in [get_ports {ack_valid ack_data[*]}]
set_input_delay  {*}$clk_edge -min 0   $ack_in
set_input_delay  {*}$clk_edge -max 400 $ack_in
set_output_delay {*}$clk_edge -min 0   [get_ports ack_ready]
set_output_delay {*}$clk_edge -max 440 [get_ports ack_ready]

set completion_out [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_edge -min 0   $completion_out
set_output_delay {*}$clk_edge -max 440 $completion_out
set_input_delay  {*}$clk_edge -min 0   [get_ports cpl_ready]
set_input_delay  {*}$clk_edge -max 400 [get_ports cpl_ready]

# ======================================================================
# clk: east edge, test
# ======================================================================

# Chains 0 to 14 run on clk, chain 15 on hclk.
set test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$clk_edge -min 0   $test_in
set_input_delay  {*}$clk_edge -max 400 $test_in

set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_edge -min 0   $test_out
set_output_delay {*}$clk_edge -max 440 $test_out

# ======================================================================
# hclk: west edge, AHB-Lite
# ======================================================================

set hclk_edge [at_mean_arrival hclk]

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$hclk_edge -min 0    $ahb_in
set_input_delay  {*}$hclk_edge -max 1000 $ahb_in

set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$hclk_edge -min 0    $ahb_out
set_output_delay {*}$hclk_edge -max 1000 $ahb_out

# hclk: scan chain 15
set_input_delay  {*}$hclk_edge -min 0    [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_edge -max 1000 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_edge -min 0    [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -max 1000 [get_ports {scan_out[15]}]

# ======================================================================
# Resets
# ======================================================================

# The resets are asynchronous and take no share of the period outside the
# block, so the bounds below cover their whole path from the pin. A share
# here would be charged to the assertion paths, which run through the
# synchronizer's clear into the synchronous resets and the port masks.
set_input_delay {*}$clk_edge  0 [get_ports rst_n]
set_input_delay {*}$hclk_edge 0 [get_ports hresetn]

# rst_n is asynchronous and feeds only the core reset synchronizer. Its
# paths from the pin are bounded to one clk period.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]

# rst_n has no hold relation to clk, because the synchronizer takes it.
set_false_path -hold -from [get_ports rst_n]

# hresetn is asynchronous and feeds only the fabric reset synchronizer.
# Its wire gets the same bound as rst_n.
set_max_delay -ignore_clock_latency 800 -from [get_ports hresetn]

# hresetn has no hold relation to hclk, because the synchronizer takes it.
set_false_path -hold -from [get_ports hresetn]

# ======================================================================
# Crossing between clk and hclk
# ======================================================================

# Acknowledge and read data cross from clk to hclk. The acknowledge passes
# a two-flop synchronizer and the read data are held while it is high, so
# the paths are bounded to one clk period rather than timed.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks hclk]

# Request and command cross from hclk to clk, the request through a
# synchronizer and the command held while it is high. Same bound.
set_max_delay -ignore_clock_latency 800 -from [get_clocks hclk] -to [get_clocks clk]

# clk and hclk are asynchronous, so hold between them has no meaning: the
# synchronizers and the held data cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Hold from hclk to clk has no meaning either, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

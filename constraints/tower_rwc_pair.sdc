# CLOCKS
# shift.sdc sets shift_period, and both clocks then run at it.
set clk_period 1000
set aclk_period 2000
if {[info exists shift_period]} {
  set clk_period $shift_period
  set aclk_period $shift_period
}

create_clock -name clk -period $clk_period [get_ports clk]

# aclk is divided from clk outside the pair with rising edges aligned, so the two clocks are timed together as synchronous.
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports {west_* east_*}]
set_load 10 [get_ports {north_* axi_* scan_out*}]

# RESETS
# rst_n and aresetn assert asynchronously and reach both instances, where each enters its own
# two-flop synchroniser. Their spread across the pair is bounded to one clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n aresetn}]

# The synchronisers release the resets on a clock edge, so the pins carry no hold or removal check.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# aresetn clears the AXI4-Lite valid and ready outputs of each instance at once. The block's
# constraints declare that path false, so its timing views carry no arc from aresetn to those
# outputs, and the pair needs no exception of its own.

# PORT BUDGETS
# The pair has no register of its own, so the budgets count from the clock edge at its clock
# ports, and the instance views carry their own insertion delay.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# STREAM
# The neighbours of the pair keep their own share of the boundary path to 350 ps, as each
# instance does, so 650 ps is left outside.
set west_inputs [get_ports west_*]
set_input_delay {*}$clk_outside -max 650 $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$clk_outside -max 650 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# NORTH RESULTS
set north_inputs [get_ports north_ready*]
set_input_delay {*}$clk_outside -max 550 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs

set north_outputs [get_ports {north_valid* north_i* north_q* north_index*}]
set_output_delay {*}$clk_outside -max 550 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# AXI4-LITE
set axi_inputs [get_ports {axi_awvalid* axi_awaddr* axi_wvalid* axi_wdata* axi_wstrb* axi_bready* axi_arvalid* axi_araddr* axi_rready*}]
set_input_delay {*}$aclk_outside -max 900 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready* axi_wready* axi_bvalid* axi_bresp* axi_arready* axi_rvalid* axi_rdata* axi_rresp*}]
set_output_delay {*}$aclk_outside -max 900 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# SCAN
# Each instance has eight chains, of which the first seven run on clk and the last on aclk. The
# pair's scan_in[7:0] and scan_out[7:0] serve u_rwc0, bits 15 to 8 u_rwc1.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_outside -max 500 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set aclk_scan_inputs [get_ports {scan_in[7] scan_in[15]}]
set_input_delay {*}$aclk_outside -max 500 $aclk_scan_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_scan_inputs

set aclk_scan_outputs [get_ports {scan_out[7] scan_out[15]}]
set_output_delay {*}$aclk_outside -max 500 $aclk_scan_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_scan_outputs

# scan_en and scan_mode reach both domains of both instances. They are left free of case
# analysis here, and each sign-off mode holds them constant.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max 500 $test_controls
set_input_delay {*}$clk_outside -min 0 $test_controls
set_input_delay {*}$aclk_outside -max 500 -add_delay $test_controls
set_input_delay {*}$aclk_outside -min 0 -add_delay $test_controls

# CLOCKS
# shift.sdc sets shift_period, and both clocks then run at it.
set clk_period 1000
set aclk_period 2000
if {[info exists shift_period]} {
  set clk_period $shift_period
  set aclk_period $shift_period
}

create_clock -name clk -period $clk_period [get_ports clk]

# aclk is divided from clk outside the block with rising edges aligned, so the two clocks are timed together as synchronous.
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# HOLD GUARD BAND INTO THE SRAMS
# The same typical view gives the SRAMs' hold values at FF, so the closure ECO repairs every SRAM
# input to at least 20 ps of hold at FF over the 10 ps uncertainty here, against 5 ps between
# registers, and tools/hold_margin.tcl holds the routed block to both (doc/integration.rst).

# DRIVERS AND LOADS
# Timing models count a driving cell on a clock port into every arc, so the views are written with ideal clock ports.
if {[info exists timing_model_views]} {
  set driven_ports [all_inputs -no_clocks]
} else {
  set driven_ports [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_ports

set_load 4 [get_ports {west_* east_*}]
set_load 10 [get_ports {north_* axi_* scan_out*}]

# RESETS
# rst_n and aresetn assert asynchronously, and each reaches its registers through a two-flop
# synchroniser (bypassed in scan shift). Their spread across the block is bounded to one clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n aresetn}]

# The synchronisers release the resets on a clock edge, so the pins carry no hold or removal check.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# aresetn clears the AXI4-Lite valid and ready outputs at once. The master is in the same reset and
# does not sample them until after the release, so this path has no timing requirement.
set_false_path -from [get_ports aresetn] -to [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# STREAM
# An abutted neighbour keeps its own share of the boundary path to 350 ps, so 650 ps is left outside.
set west_inputs [get_ports west_*]
set_input_delay {*}$clk_outside -max 650 $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs

set east_outputs [get_ports east_*]
set_output_delay {*}$clk_outside -max 650 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# NORTH RESULTS
set north_inputs [get_ports north_ready]
set_input_delay {*}$clk_outside -max 550 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs

set north_outputs [get_ports {north_valid north_i* north_q* north_index*}]
set_output_delay {*}$clk_outside -max 550 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$aclk_outside -max 900 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$aclk_outside -max 900 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# SCAN
# Chains 0 to 6 run on clk and chain 7 on aclk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 500 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set_input_delay {*}$aclk_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$aclk_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[7]}]

# scan_en and scan_mode reach both domains. They are left free of case analysis here, so that timing
# repair sees shift and functional paths alike, and each sign-off mode holds them constant.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max 500 $test_controls
set_input_delay {*}$clk_outside -min 0 $test_controls
set_input_delay {*}$aclk_outside -max 500 -add_delay $test_controls
set_input_delay {*}$aclk_outside -min 0 -add_delay $test_controls

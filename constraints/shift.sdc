# SCAN SHIFT MODE
# The mode must be set before tower_rwc.sdc creates the clocks and the port budgets.
if {[llength [all_clocks]] > 0} {
  error "read shift.sdc before tower_rwc.sdc"
}

# The tester shifts at 100 MHz on both clocks.
set shift_period 10000

# Shift enable is high, so every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high, so rst_n and aresetn bypass the synchronisers and reach the registers from their pins.
set_case_analysis 1 [get_ports scan_mode]

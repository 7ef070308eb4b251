# FUNCTIONAL MODE
# The mode must be set before tower_rwc.sdc creates the clocks and the port budgets.
if {[llength [all_clocks]] > 0} {
  error "read func.sdc before tower_rwc.sdc"
}

# Shift enable is low in operation, so every scan flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in operation, so the registers take their resets from the synchronisers.
set_case_analysis 0 [get_ports scan_mode]

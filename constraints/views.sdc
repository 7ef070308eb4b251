# TIMING MODEL VIEWS
# A driving cell's delay goes into every setup and hold value of the model, and the top then
# counts its own driver again (about 15 ps at SS, and optimistic for hold). OpenSTA cannot take a
# driving cell off a port again, so the block constraints are read with set_driving_cell
# disabled, and every input except the clocks gets a fixed transition instead.
set timing_model_views 1
set view_input_transition 20

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] tower_rwc.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

set_input_transition $view_input_transition [all_inputs -no_clocks]

# PLACEMENT AND REPAIR
# The flow copies this file into its results folder, so the pair's file is named from the project root.
# scan_en and scan_mode only select a mode, and sign-off holds them constant in each one, so
# their paths get neither setup nor hold repair here.
source constraints/tower_rwc_pair.sdc
set_false_path -from [get_ports {scan_en scan_mode}]

# PLACEMENT AND REPAIR
# The flow copies this file into its results folder, so the functional file is named from the project root.
# The flow works from the functional constraints. scan_en and scan_mode only select a mode, and
# sign-off holds them constant in each one, so their paths get neither setup nor hold repair here.
# Timed at 1 GHz, the paths from scan_en to some 11,000 scan enable pins set the placed WNS at -199 ps.
source constraints/tower_rwc.sdc
set_false_path -from [get_ports {scan_en scan_mode}]

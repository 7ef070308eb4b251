# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# PAIR GRID
# The M8 and M9 straps stand for the SoC grid, and the M9 straps are the supply pins. Below them, the
# grid serves only the port bands: the instances block M1 to M7, so pdngen keeps those straps
# off them.
define_pdn_grid -name pair -voltage_domains CORE -pins M9

add_pdn_stripe -grid pair -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid pair -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid pair -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid pair -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid pair -layer M7 -width 0.288 -spacing 0.384 -pitch 10.8 -offset 2.7

# At this offset each band holds one VDD and one VSS strap of M8, and over the instances the
# straps cross the block's M7 straps at the feed points that the block is signed off with.
add_pdn_stripe -grid pair -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid pair -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid pair -layers {M1 M2}
add_pdn_connect -grid pair -layers {M2 M5}
add_pdn_connect -grid pair -layers {M5 M6}

# The V6 bars keep 48 nm apart at this cut pitch, where the deck wants 45.
add_pdn_connect -grid pair -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pair -layers {M7 M8}

# The default V8 array breaks the cut spacing that the layout check reads.
add_pdn_connect -grid pair -layers {M8 M9} -cut_pitch 0.114

# BLOCK INSTANCES
# The M7 straps of each instance are its supply pins, and the M8 straps land on them.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells tower_rwc
add_pdn_connect -grid blocks -layers {M7 M8}

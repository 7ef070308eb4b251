# The platform gives M8 and M9 no resistance, and the supply analysis of the final report stops
# without it (PSM-0021). The values are the extraction rules' sheet resistances. No signal runs
# on either layer, so their capacitance is left negligible.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

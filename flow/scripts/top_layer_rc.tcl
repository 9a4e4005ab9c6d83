# M8 and M9 resistance for the flow's own drop analysis

# The platform gives M8 and M9 none, and the final report's analyze_power_grid
# then stops (PSM-0021). These are the extraction rules' figures in kohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

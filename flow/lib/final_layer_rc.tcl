# M8 AND M9 RESISTANCE
# The platform gives the top two layers no resistance, and the drop analysis of the final report
# stops on them (PSM-0021). The values follow the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NET NAMES
source $::env(FLOW_LIB)/final_names.tcl

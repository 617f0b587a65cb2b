# ECO EXTRACTION
# The ECO stage's first session (flow/backend.mk): it extracts the detailed route's own database
# and writes the SPEF that the repair session (flow/lib/eco_route.tcl) reads. Extraction rewrites
# the wires that it reads and drops the router's patches (a database written after it lost them,
# and sign-off counted 6,627 M2 area faults), so the session that keeps the routed wires for an
# incremental route does not extract them itself.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

# A net named like an instance reads back from SPEF as that instance's pins: in run 63's ECO the
# clock nets of the tree step's buffers lost their wires (STA-1652), and the ECO read setup
# -1.7 ps at SS on a path that the final report read at -16.3 ps. The repair session renames the
# same nets before it reads this file.
source $::env(FLOW_LIB)/final_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_drt.spef

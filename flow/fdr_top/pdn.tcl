# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The straps are pins on M9, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 is kept sparse because the ECO's completion routes cross the reseq on it.
# At this pitch the straps still take only about 12% of its tracks there.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal routes, so their straps are the widest the rules allow.
# The offset puts the VSS M8 strap over the row where the reseq's current enters.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
# Same M9 centres as before, so the bump feed points stay valid.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut arrays break the via spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are full-height M5 straps, and the IR solver draws each
# partition's current from the midpoints of those pins. A pair of M6 straps
# is centred on that row, with more at half the core pitch. The 0.54 um halo
# on the north and south edges keeps the core's M5 straps over the first rail
# outside each partition. East and west keep 1.08 um, so that no M7 strap
# lands on the end of a channel M6 strap.
define_pdn_grid -name reseq -macro -cells reseq -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid reseq -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.618
add_pdn_connect -grid reseq -layers {M5 M6}
add_pdn_connect -grid reseq -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name slices -macro -cells flow_slice -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 2.508
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# CORE QUEUE MACROS
# Three M5 pairs over the middle of each macro. They stay clear of both long
# edges because the signal pins sit on one of them, depending on orientation.
define_pdn_grid -name queues -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.828 \
  -number_of_straps 3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

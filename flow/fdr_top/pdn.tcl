# BUMP ARRAY
# Staggered on a 25 um grid centred on the die, each rail's bumps 50 um apart
# and 16 um across. The M9 straps below follow it, and flow/fdr_top/bumps.tcl
# writes the feed points once the grid is drawn.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_step 25.0
set bump_pad 16.0
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set bump_columns [expr { int(($die_width - $bump_pad) / $bump_step) + 1 }]
set bump_rows [expr { int(($die_height - $bump_pad) / $bump_step) + 1 }]
set bump_x0 [expr { ($die_width - ($bump_columns - 1) * $bump_step) / 2 }]
set bump_y0 [expr { ($die_height - ($bump_rows - 1) * $bump_step) / 2 }]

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
# M9 has five pairs to the 50 um bump pitch, each VSS strap midway between two
# VDD straps, and a VDD strap 5 um to either side of each VDD bump. Every
# bump then stands midway between two straps of its rail, and the straps move
# with the array when the die's width changes. At the 8 um pitch of run 60 a
# bump met one strap or two, depending on its place along the die.
set m9_offset [expr { fmod($bump_x0 + 5.0 - [[$block getCoreArea] xMin] / double($dbu), 10.0) }]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $m9_offset \
  -starts_with POWER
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

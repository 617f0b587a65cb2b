source $::env(SCRIPTS_DIR)/util.tcl

# One corner per session. With several loaded, every view gets the slow corner's clock-to-output,
# which hides hold at the top.
set scene $::env(VIEW_CORNER)
set ::env(CORNERS) $scene
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# The view SDC has no set_driving_cell. write_timing_model would otherwise count the clock port's
# driver into every arc, and the top would read hold about 25 ps better than flat timing does.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# INPUT SLEW
# write_timing_model gives each input pin scalar setup and hold constraints, taken at the input
# slew that the SDC sets: without one, at an ideal edge. The top then reads a partition's input
# as if its slew were zero. In flat timing of the top's run 44, u_slice3's req_valid came over
# 27.2 fF of top wire at 226 ps, its input buffer took 138 ps, and the path failed setup by
# 20.1 ps at SS, where the top's sign-off on the views gave +8.3 ps.
# The views are therefore characterized at a late input slew of 80 ps, and the same 80 ps is the
# input pins' slew limit below, so that the top's repair and sign-off keep every partition input
# at or under the slew that its setup constraint allows for. On flow_slice's run 47 database at
# SS, 80 ps raised the setup constraints by 22.4 to 29.6 ps (120 ps: 29.8 to 44.8). Hold
# constraints stay at the ideal edge, the early case, which the -max alone leaves unchanged.
set view_input_slew 80
set_input_transition -max $view_input_slew [all_inputs -no_clocks]

# A placed database has no extracted parasitics yet, so its early views use estimated wires.
if { $::env(VIEW_SPEF) == "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set view $::env(VIEW_DIR)/${design}_$scene.lib
write_timing_model -library_name ${design}_$scene -cell_name $design $view

# INPUT SLEW LIMIT
# write_timing_model gives the view's input pins no slew limit, so neither the top's repair nor
# its sign-off limited the slew that reaches a partition's first cells: flat timing of the top's
# run 44 read 294 cells at the slices' inputs over the 320 ps limit at SS, up to 693 ps, behind
# top-level wires that the top's own sign-off passed. Every input pin of the view gets the slew
# at which its constraints were characterized (above), well inside the cell libraries' 320 ps
# with the wire inside the partition from the pin to its first cell.
set stream [open $view]
set text [read $stream]
close $stream
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $view_input_slew;" text]
set pins [regexp -all {\n\s*pin\("[^"]*"\) \{\n\s*direction : input;} $text]
if { $pins == 0 || $inputs < $pins } {
  utl::error FLW 939 "views: $inputs input directions for $pins input pins in $view"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream
utl::info FLW 948 "views: slew limit $view_input_slew ps on $inputs input pins and buses of $view"

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

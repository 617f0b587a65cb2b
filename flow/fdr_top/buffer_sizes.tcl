# BUFFER SIZES
# Sourced by the top's global placement, resizing, global route and ECO, the stages whose repair
# inserts buffers. The resizer prunes its buffer list to a few sizes before it rebuffers a net.
# The reseq of run 46 presents 25.2 fF at its drop_seq[0] input (its input buffer stands 89 um
# from the pin), and the views limit every partition input to 80 ps (64 ps after the 20% slew
# margin): no size left in the pruned list could drive that pin, and the top's global placement
# stopped in its first timing-driven repair with RSZ-2008 ("wire step options empty") on
# drop_seq[0]'s driver. The same stage with the whole list passed both timing-driven repairs
# (a trial at 4 threads, the control stopping again).
#
# With the whole list, repair_timing of this OpenROAD build stops at once with signal 11 (trials
# on the placed top, with the floorplan's move sequence and with the default one; set and cleared
# again, it runs). The setting is also written into the database, so a later stage's
# repair_timing crashed on it (run 49's detailed placement). The list is therefore whole only
# inside repair_design and inside global placement (flow/fdr_top/pre_global_place.tcl, cleared
# again in flow/fdr_top/global_place.tcl), and cleared everywhere else.
proc whole_buffer_list { whole } {
  log_cmd set_opt_config -disable_buffer_pruning [expr { $whole ? "true" : "false" }]
}
whole_buffer_list 0
if { [info commands repair_design_pruned_list] == "" } {
  rename repair_design repair_design_pruned_list
  proc repair_design { args } {
    whole_buffer_list 1
    set code [catch { uplevel 1 [list repair_design_pruned_list {*}$args] } result options]
    whole_buffer_list 0
    return -options $options $result
  }
}

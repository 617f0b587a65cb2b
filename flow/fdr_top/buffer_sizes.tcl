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
# With the whole list, repair_timing of this OpenROAD build stops at once with signal 11 (the
# top's floorplan stage, and trials on the placed top with the default and the floorplan's move
# sequence); with the option set and cleared again it runs. So the list stays whole for global
# placement and repair_design, and repair_timing runs on the pruned list.
log_cmd set_opt_config -disable_buffer_pruning true
if { [info commands repair_timing_whole_list] == "" } {
  rename repair_timing repair_timing_whole_list
  proc repair_timing { args } {
    set_opt_config -disable_buffer_pruning false
    set code [catch { uplevel 1 [list repair_timing_whole_list {*}$args] } result options]
    set_opt_config -disable_buffer_pruning true
    return -options $options $result
  }
}

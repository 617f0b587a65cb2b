# BUFFER SIZES
# Sourced at the start of every top-level stage that repairs (floorplan, global placement,
# resizing, the tree's repair, global route, the ECO). The resizer prunes its buffer list to a
# few sizes before it rebuffers a net. The reseq of run 46 presents 25.2 fF at its drop_seq[0]
# input (its input buffer stands 89 um from the pin), and the views limit every partition input
# to 80 ps (64 ps after the 20% slew margin): no size left in the pruned list could drive that
# pin, and the top's global placement stopped in its first timing-driven repair with RSZ-2008
# ("wire step options empty") on drop_seq[0]'s driver. The same stage with the whole list
# passed both timing-driven repairs (run 49's trial at 4 threads).
log_cmd set_opt_config -disable_buffer_pruning true

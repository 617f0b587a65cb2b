# Global placement's timing-driven repair calls the resizer from inside the placer, so the whole
# buffer list (flow/fdr_top/buffer_sizes.tcl) is set for the stage and cleared again by
# flow/fdr_top/global_place.tcl before the database is written.
source $::env(BLOCK_DIR)/buffer_sizes.tcl
whole_buffer_list 1

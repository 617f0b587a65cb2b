# Reads the slew report named by SLEW_REPORT with flat timing's own reader and prints its count.
source [file join [file dirname [file normalize [info script]]] .. .. flow lib slew_count.tcl]
set counts [count_slew_report $::env(SLEW_REPORT) {fdr_top u_slice0 u_reseq}]
puts [format "flat slew: %d pins over, worst %.1f ps, fdr_top %d, u_slice0 %d, u_reseq %d" \
  [dict get $counts pins] [dict get $counts worst] [dict get $counts over fdr_top] \
  [dict get $counts over u_slice0] [dict get $counts over u_reseq]]

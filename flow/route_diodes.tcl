# Global routing's last step (POST_GLOBAL_ROUTE_TCL): diodes for SRAM pins that the repairs at
# global route moved to new nets. The tree stage gave every SRAM input and every gate on an
# SRAM output its diode (flow/clock_tree.tcl, flow/macro_diodes.tcl); a buffer that the repair
# here put ahead of an SRAM input, or behind an SRAM output, starts a net without one.
# New diodes are legalized and their nets, with those of any cell that the legalizer moved,
# routed again.
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
if {[fec_macro_diodes route_diode] > 0} {
  detailed_placement
  global_connect
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
check_placement -verbose

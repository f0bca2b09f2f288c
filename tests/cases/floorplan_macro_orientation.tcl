# ============================================================================
# floorplan_macro_orientation.tcl   Bank 2 turned to face away from the spine
# ============================================================================

set case_orient {u_bank2 R0}

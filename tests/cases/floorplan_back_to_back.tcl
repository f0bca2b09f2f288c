# ============================================================================
# floorplan_back_to_back.tcl   Copy descriptors lifted away from bank 1
# ============================================================================

set case_shift {u_copy_desc 0.0 60.0}

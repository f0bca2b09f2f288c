# ============================================================================
# floorplan_utilization.tcl   Target utilization far from the placed figure
# ============================================================================

set utilization_target 0.80

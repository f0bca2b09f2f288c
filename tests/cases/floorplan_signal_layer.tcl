# ============================================================================
# floorplan_signal_layer.tcl   Signals let onto TopMetal1
# ============================================================================

set signal_layers {Metal2 TopMetal1}

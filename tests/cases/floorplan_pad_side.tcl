# ============================================================================
# floorplan_pad_side.tcl   Scan output pads of ports 0 and 2 swapped
# ============================================================================

set case_swap_pads {u_pad_rmii0_txd0 u_pad_rmii2_txd0}

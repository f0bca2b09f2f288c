# ============================================================================
# floorplan_channel_mouth.tcl   Stream table moved into the south channel
# ============================================================================

set case_shift {u_stream_table -60.0 0.0}

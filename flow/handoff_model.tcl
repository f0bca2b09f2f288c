# ============================================================================
# handoff_model.tcl   Liberty timing model of the chip at one corner
# ============================================================================

# Each corner's model is written in a session of its own. With several
# corners loaded, a generated model takes clock-to-output delays of the
# slow corner into the fast one.
source flow/handoff_corners.tcl
set_thread_count $::env(FLOW_THREADS)

set top     $::env(FLOW_TOP)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

foreach library [corner_libraries $corner $::env(FLOW_MACROS)] {
    read_liberty $library
}
read_db $::env(FLOW_INPUT_DB)
read_spef $handoff/${top}_$corner.spef
read_sdc $handoff/check/func_model.sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib

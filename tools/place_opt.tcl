# ============================================================================
# place_opt.tcl   Router's optimization settings for the placed netlist
# ============================================================================

# Sourced by the placement stage before its setup repair. laypnr's setup
# repair weighs each step's area against the slack it gains, and by default
# stops while a path far from the target is still missed (RSZ-9933). The
# core has room (the outline is set at 53% utilization), so a percent of the
# period is given a higher price in area here.
set_opt_config -area_per_period 20

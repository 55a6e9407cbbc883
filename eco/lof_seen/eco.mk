# ============================================================================
# eco.mk : the latched LOF change is made in metal alone
# ============================================================================

ECO_KIND := metal

include eco/lof_seen/unit.mk

# Unit bench runs of the change, in CI and in make signoff
ECO_UNIT_TARGETS := lof-unit lof-unit-faults

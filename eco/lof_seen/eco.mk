# ============================================================================
# eco.mk : the latched LOF change is made in metal alone
# ============================================================================

ECO_KIND := metal

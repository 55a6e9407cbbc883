# ============================================================================
# clock_hooks.tcl : clock tree options of the router's own
# ============================================================================

# The router's tree builder skews registers on purpose unless its skew is
# bounded
proc balanced_tree_options {max_skew} {
  list -max_skew $max_skew
}

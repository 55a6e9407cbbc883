# ============================================================================
# layout_hooks.tcl : layout steps that only the router's own commands do
# ============================================================================

# Routing layers of the given nets, which repair and both routers keep to
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

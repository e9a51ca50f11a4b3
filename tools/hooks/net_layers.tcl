# Layer range for single nets, which the global and detailed routers and the
# repairs keep to. Ways into pins may leave the range.
proc keep_nets_on_layers {nets layers} {
  if {[llength $nets] == 0} {
    return
  }
  set_net_routing -layers $layers [get_nets $nets]
}

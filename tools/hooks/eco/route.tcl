# Routing of a functional ECO by the layout tool: the first call opens the session
# before any edit, the second places nothing (every other cell is locked), routes
# the changed nets in detail and returns the tool's figures.
proc eco_route_open {} {
  follow_edits
}

proc eco_route_changed {route_args} {
  return [follow_edits -detailed -route_args $route_args]
}

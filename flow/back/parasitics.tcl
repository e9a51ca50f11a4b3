# ROUTED PARASITICS
# A routed stage's SPEF comes from flow/back/extract.tcl, which extracts as sign-off does.
# The platform has one set of rules, so the one file is read for each corner.
proc read_routed_parasitics {spef corners constraints} {
  source tools/hooks/routed_timing.tcl
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  # Port budgets count from the mean clock arrival, which needs the wires, so the
  # constraints are read again. Port loads set by them reach the timer only with
  # the SPEF read once more.
  set ::clock_tree_built 1
  use_constraints $constraints
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

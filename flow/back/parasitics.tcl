# ROUTED PARASITICS
# Extracted as sign-off does it: the per-cut resistances of its drop analysis on the via
# layers and the platform's rules. The platform has one set of rules, so one SPEF serves
# every corner, each reading it by read_spef -corner.
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc read_routed_parasitics {spef corners constraints} {
  global platform cut_resistances
  source tools/hooks/routed_timing.tcl
  foreach {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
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

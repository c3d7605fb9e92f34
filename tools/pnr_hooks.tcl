# ----------------------------------------------------------------------
# pnr_hooks.tcl  laypnr options and checks for the layout stages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Without -max_skew the tree builder spends skew on slack. It is also
# told to copy no gate of the clock network, which keeps the clock logic
# as synthesis left it.
proc clock_tree_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -no_gate_clones]
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# Extraction stops at an open or short unless told to keep its result.
# Those that the router leaves are counted in its own report, so the
# result is kept. Extraction for timing alone leaves out the coupling
# list that a SPEF needs.
proc extraction_options {use} {
  switch -- $use {
    timing  { return {-allow_connection_faults -for_timing} }
    spef    { return {-allow_connection_faults} }
    default { error "extraction_options: unknown use $use" }
  }
}

# ----------------------------------------------------------------------
# Routing check
# ----------------------------------------------------------------------

# The router's checker alone, on the wires as they stand
proc check_routing {report} {
  detailed_route -check_only -output_drc $report
}

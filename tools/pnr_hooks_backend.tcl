# CLOCK TREE LIMITS
# The tree builder spends skew on data paths unless a skew limit bounds it.
proc pnr_clock_tree_limits {skew} {
  list -max_skew $skew
}

# TEST PORT BUFFERS
# Repair leaves the nets of ports under case analysis unbuffered unless told to
# take them too.
proc pnr_buffer_case_ports {} {
  repair_design -case_ports
}

# REPAIR ON EXTRACTED WIRES
# Setup and hold on the routed wires, each round routed and extracted again and
# taken back where it loses.
proc pnr_repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# ROUTER MARKERS
# The router's own pass over the markers that detailed routing left.
proc pnr_mend_route {} {
  set left [finish_route]
  puts "router markers left after mending: $left"
}

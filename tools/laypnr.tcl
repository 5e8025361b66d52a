# laypnr's own options to OpenROAD's commands, read by flow/tpd/setup.tcl through PNR_OPTIONS

# The tree builder spends skew on timing unless -max_skew bounds it, and may copy clock gates.
set tree_options {-max_skew 0.2 -no_gate_clones}

# Detailed routing stops with its violations left after 90 minutes.
set route_options {-droute_time_limit 5400}

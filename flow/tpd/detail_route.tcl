source flow/tpd/setup.tcl
set clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/5_1_grt.guide

# FILL
# Fill cells go in before detailed routing, which then routes round them. Decap cells stay out, since beside
# some cells they break the Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1 {*}$route_options
set antenna_count [check_antennas -report_file $build_dir/reports/5_2_route.antenna.rpt]
set unrouted [count_unrouted]

# The database is saved before extraction, which drops the router's patches.
save_stage 5_2_route

# REPORTS
extract_stage 5_2_route
report_figures 5_2_route 1
append_figures 5_2_route [list \
    "drc_markers [count_markers $build_dir/reports/5_2_route.drc.rpt]" \
    "unrouted_nets $unrouted" \
    "antenna_violations $antenna_count"]
report_clock_tree 5_2_route
report_worst_paths 5_2_route
report_sram_hold 5_2_route

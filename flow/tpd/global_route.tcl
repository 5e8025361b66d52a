source flow/tpd/setup.tcl
set clock_tree_built 1
load_stage $build_dir/4_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# LAYER ADJUSTMENTS
# Capacity kept back on each layer for detailed routing. Metal1 holds the rails and the cells' pins. Heavier
# cuts on Metal2 and Metal3 (0.65 and 0.5) overflowed at the mouths of the SRAM channels and sent nets round
# them by up to nine times their length, and 0.3 still lost 0.2 ns to detours against these.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2-Metal5 0.1

# GLOBAL ROUTE
# A route that ends with overflow is kept, so that its congestion report can be read.
global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_figures 5_1_grt_first 1

# REPAIR
# One round on the global routes, with the SRAM hold margin, after which only the nets of changed cells are
# routed again. Setup and hold keep route_setup_margin and route_hold_margin in hand for the detailed routes. Cells are never sized down, since a cell sized down for the slack of its first route missed by
# over a nanosecond once its net was routed again round a crowded area. A second round lost as much as the first
# gained.
global_route -start_incremental
repair_design
set route_setup_margin 0.05
set route_hold_margin 0.03
repair_timing -setup -skip_size_down -setup_margin $route_setup_margin
in_each_mode {set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]}
repair_timing -hold -skip_size_down -hold_margin $route_hold_margin
in_each_mode {unset_clock_uncertainty -hold [sram_clock_pins]}
read_constraints
keep_group_to south_band {^(u_dispatch|u_packer)\.}
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build_dir/reports/5_1_grt.antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_figures 5_1_grt 1
append_figures 5_1_grt [list "overflow_gcells [count_markers $build_dir/reports/5_1_grt.congestion.rpt]"]
report_clock_tree 5_1_grt
report_worst_paths 5_1_grt
report_sram_hold 5_1_grt
write_guides $build_dir/5_1_grt.guide
save_stage 5_1_grt

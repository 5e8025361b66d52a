source flow/tpd/setup.tcl
load_stage $build_dir/2_floorplan.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
set placement_density 0.65
global_placement -timing_driven -density $placement_density

source flow/tpd/stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer next to its pin, the scan ports now too. The test inputs are held by case
# analysis, which buffer_ports skips, and the clock gets its tree later.
buffer_ports -inputs -outputs

# REPAIR
# Repair passes over nets that case analysis holds constant, so the shift enable (on every flop) and test mode
# would keep all their loads. Their case analysis is lifted for the repair and the constraints read again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_figures 3_place 1
report_worst_paths 3_place
save_stage 3_place

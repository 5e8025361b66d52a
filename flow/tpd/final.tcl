source flow/tpd/setup.tcl
set clock_tree_built 1
load_stage $build_dir/5_3_eco.odb

# CHECKS
# The violations are those that the last detailed routing, in the repair stage, left.
check_placement
set antenna_count [check_antennas -report_file $build_dir/reports/6_final.antenna.rpt]
set unrouted [count_unrouted]

# OUTPUTS
save_stage 6_final
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# REPORTS
# The layout is the repair stage's as it was saved, so the SPEF that OpenROAD's extractor wrote there serves and
# saves an extraction. The timing reports on that extraction read it too, and it must not look older than the
# database, which make would take for a stale SPEF.
file copy -force $build_dir/5_3_eco.open.spef $build_dir/6_final.open.spef
file mtime $build_dir/6_final.open.spef [clock seconds]
read_corner_spef $build_dir/6_final.open.spef
report_figures 6_final 1
append_figures 6_final [list \
    "drc_markers [count_markers $build_dir/reports/5_3_eco.drc.rpt]" \
    "unrouted_nets $unrouted" \
    "antenna_violations $antenna_count"]
report_clock_tree 6_final
report_worst_paths 6_final
report_sram_hold 6_final

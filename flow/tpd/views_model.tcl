source flow/tpd/setup.tcl
set clock_tree_built 1
set corner $::env(VIEWS_CORNER)

# ONE CORNER
# The session holds only this corner's views and parasitics, because a model written with two corners loaded
# mixes their delays.
foreach liberty $liberty_files($corner) {
    read_liberty $liberty
}
read_db $build_dir/6_final.odb
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name tpd_$corner -cell_name $design $::env(VIEWS_OUTPUT)

# Extraction of a routed layout with OpenROAD's extractor, the engine that sign-off runs, for the post-route repair,
# the final stage and the timing reports. The layout comes as DEF (EXTRACT_DEF, or else the final one), since the
# router's database is not OpenROAD's. The rules file and the cut resistance are the flow's own (the technology
# LEF's), and the result is nominal: the stages and reports scale it to each corner.
source flow/tpd/setup.tcl
foreach lef $lef_files {
    read_lef $lef
}
if {[info exists ::env(EXTRACT_DEF)]} {
    read_def $::env(EXTRACT_DEF)
} else {
    read_def $build_dir/6_final.def
}
restore_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)

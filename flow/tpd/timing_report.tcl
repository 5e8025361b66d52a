source flow/tpd/setup.tcl
set clock_tree_built 1

# One mode at one corner, as sign-off times them
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set corners [list $corner]
set sdc_files [list constraints/tpd_$mode.sdc]
set name $stage.$mode.$corner
load_stage $build_dir/$stage.odb

# PARASITICS
# The router's own extraction, or, with REPORT_SPEF, a nominal SPEF of the same layout from another extractor,
# scaled to the corner as the flow scales its own. The constraints are read again after the parasitics in both
# cases, as sign-off reads them.
if {[info exists ::env(REPORT_SPEF)]} {
    set name $stage.$::env(REPORT_EXTRACTION).$mode.$corner
    set spef $build_dir/$name.spef
    exec python3 flow/scripts/scale_spef.py $::env(REPORT_SPEF) $spef \
        --resistance 1.0 --capacitance $corner_capacitance($corner)
    read_spef -corner $corner $spef
    file delete $spef
    read_constraints
} else {
    extract_stage $name
    file delete $build_dir/$name.spef
}

# FIGURES
set figures [list \
    "stage $stage" \
    "extraction [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_EXTRACTION) : {router}}]" \
    "mode $mode" \
    "corner $corner" \
    [format "setup_wns_ns %.4f" [sta::worst_slack -max]] \
    [format "setup_tns_ns %.4f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ns %.4f" [sta::worst_slack -min]] \
    [format "hold_tns_ns %.4f" [sta::total_negative_slack -min]]]
foreach side {max min} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        error "timing report: no $side path in $mode at $corner"
    }
    lappend figures "worst_${side}_path [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
}
set file [open $build_dir/reports/$name.rpt w]
puts $file [join $figures \n]
close $file
puts [join $figures \n]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build_dir/reports/$name.hold.rpt

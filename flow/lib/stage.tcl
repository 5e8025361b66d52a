# Reads the views, the design of the previous stage and the constraints, and sets the wire estimate.
proc load_stage {input} {
    foreach liberty $::liberty_files {
        read_liberty $liberty
    }
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        foreach lef $::lef_files {
            read_lef $lef
        }
        read_verilog $input
        link_design $::design
    }
    read_constraints
    source $::rc_file
}

# The SDC is read again after the clock tree, with ::clock_tree_built set.
proc read_constraints {} {
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    foreach sdc $::sdc_files {
        read_sdc $sdc
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Microns to database units and back
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc report_figures {stage {timing 0}} {
    set report $::build_dir/reports/$stage.rpt
    file mkdir [file dirname $report]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set lines [list \
        "stage $stage" \
        [format "cells %d" $cells] \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "macro_area_um2 %.1f" $macro_area] \
        [format "core_area_um2 %.1f" $core_area] \
        [format "utilization_pct %.2f" $utilization]]
    if {$timing} {
        lappend lines [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
        lappend lines [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
    }
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# The worst setup paths, one a line, and the same grouped by the units at their ends
proc report_worst_paths {stage {count 1000}} {
    set paths [open $::build_dir/reports/$stage.paths.tsv w]
    puts $paths "slack_ns\tstartpoint\tendpoint"
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        puts $paths [format "%.3f\t%s\t%s" $slack $from $to]
        set key [list [unit_of $from] [unit_of $to]]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0]
        }
        dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
    close $paths
    set summary [open $::build_dir/reports/$stage.groups.tsv w]
    puts $summary "worst_slack_ns\tendpoints\tfrom\tto"
    dict for {key value} $groups {
        puts $summary [format "%.3f\t%d\t%s\t%s" {*}$value {*}$key]
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build_dir/reports/$stage.checks.rpt
}

# The instance path of a pin or port without its last level, such as gen_engine[0].u_engine.u_fht
proc unit_of {pin} {
    set inst [lindex [split $pin /] 0]
    if {![string match *.* $inst]} {
        return top
    }
    return [join [lrange [split $inst .] 0 end-1] .]
}

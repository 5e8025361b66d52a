# Timing of one stage in one mode at one corner, as sign-off times them, with every failing endpoint and the
# paths of each interface that the budgets name: the worst paths, SRAM reads and writes, clock gate enables,
# ports and reset recovery. REPORT_STAGE is 3_place (ideal clocks, with the plan's arrivals where
# REPORT_ARRIVALS is 1) or a routed stage (propagated clocks, with the nominal SPEF of REPORT_SPEF scaled to
# the corner). The reports go to REPORT_DIR.
source flow/tpd/setup.tcl
source flow/tpd/planned_arrivals.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set out $::env(REPORT_DIR)
file mkdir $out
set corners [list $corner]
set sdc_files [list constraints/tpd_$mode.sdc]
set routed [expr {$stage ne "3_place"}]
set arrivals [expr {!$routed && [info exists ::env(REPORT_ARRIVALS)] && $::env(REPORT_ARRIVALS)}]
set clock_tree_built $routed
set name $stage.$mode.$corner[expr {$arrivals ? {.planned} : {}}]
load_stage $build_dir/$stage.odb

# PARASITICS
if {$routed} {
    set spef $out/$name.spef
    exec python3 flow/scripts/scale_spef.py $::env(REPORT_SPEF) $spef \
        --resistance 1.0 --capacitance $corner_capacitance($corner)
    read_spef -corner $corner $spef
    file delete $spef
    read_constraints
} else {
    estimate_parasitics -placement
}
set gates [planned_gate_arrivals]
if {$arrivals} {
    apply_planned_arrivals
}

proc slack_list {side args} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 500000 -endpoint_path_count 1 \
            -sort_by_slack {*}$args] {
        lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    return $rows
}

proc write_rows {file rows} {
    set channel [open $file w]
    puts $channel "slack_ns\tstartpoint\tendpoint"
    foreach row $rows {
        puts $channel [format "%.4f\t%s\t%s" {*}$row]
    }
    close $channel
}

proc worst_of {rows} {
    if {[llength $rows] == 0} {
        return "none"
    }
    return [format "%.4f" [lindex $rows 0 0]]
}

proc failing_of {rows} {
    set count 0
    foreach row $rows {
        if {[lindex $row 0] < 0} {
            incr count
        }
    }
    return $count
}

# FIGURES AND FAILING ENDPOINTS
set failing_setup [slack_list max -slack_max 0.0]
set failing_hold [slack_list min -slack_max 0.0]
write_rows $out/$name.setup_failing.tsv $failing_setup
write_rows $out/$name.hold_failing.tsv $failing_hold
set figures [list \
    "stage $stage" \
    "mode $mode" \
    "corner $corner" \
    "clocks [expr {$routed ? {propagated} : ($arrivals ? {ideal, planned arrivals} : {ideal})}]" \
    [format "period_ns %.3f" [get_property [get_clocks *] period]] \
    [format "setup_wns_ns %.4f" [sta::worst_slack -max]] \
    [format "setup_tns_ns %.4f" [sta::total_negative_slack -max]] \
    "setup_failing_endpoints [llength $failing_setup]" \
    [format "hold_wns_ns %.4f" [sta::worst_slack -min]] \
    [format "hold_tns_ns %.4f" [sta::total_negative_slack -min]] \
    "hold_failing_endpoints [llength $failing_hold]"]

# INTERFACES
# Each interface's timed paths, one a line, with its worst slack and failing count in the figures.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
    -filter "name == GATE"]
set reset_pins [get_pins -hierarchical */RESET_B]
set stream_inputs [get_ports {in_data[*] in_valid in_sop in_eop in_cfg out_ready}]
set stream_outputs [get_ports {in_ready out_data[*] out_valid out_sop out_eop out_status}]
foreach {tag side selection} [list \
        sram_read max [list -from $srams] \
        sram_write max [list -to $sram_inputs] \
        sram_write_hold min [list -to $sram_inputs] \
        gate_enable max [list -to $gate_pins] \
        gate_enable_hold min [list -to $gate_pins] \
        port_input max [list -from $stream_inputs] \
        port_input_hold min [list -from $stream_inputs] \
        port_output max [list -to $stream_outputs] \
        port_output_hold min [list -to $stream_outputs] \
        reset_recovery max [list -rise_to $reset_pins] \
        reset_removal min [list -rise_to $reset_pins]] {
    set rows [slack_list $side {*}$selection]
    write_rows $out/$name.$tag.tsv $rows
    lappend figures "${tag}_timed [llength $rows]" "${tag}_wns_ns [worst_of $rows]" \
        "${tag}_failing [failing_of $rows]"
    report_checks -path_delay $side {*}$selection -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout input_pins nets} -digits 3 > $out/$name.$tag.rpt
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins nets} -digits 3 > $out/$name.worst.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins nets} -digits 3 > $out/$name.worst_hold.rpt

# CLOCK GATES
# The sinks of each gate, its planned latency, and on a routed stage the arrivals at its clock pin and at the
# flops behind it.
set channel [open $out/$name.gates.tsv w]
puts $channel "gate\tsinks\tplanned_ns\tgate_clock_late_ns\tsink_late_min_ns\tsink_late_max_ns"
foreach gate $gates {
    lassign $gate inst sinks latency
    set row [list $inst $sinks [format %.2f $latency]]
    if {$routed} {
        set gate_arrival [lindex [clock_arrival [get_pins $inst/CLK] $corner] 1]
        set sink_arrivals {}
        set pending [list [[[[ord::get_db_block] findInst $inst] findITerm GCLK] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$sink getMaster] getName]]} {
                    lappend pending [[$sink getFirstOutput] getNet]
                } else {
                    set arrival [clock_arrival [get_pins [$sink getName]/[[$iterm getMTerm] getName]] $corner]
                    if {$arrival ne ""} {
                        lappend sink_arrivals [lindex $arrival 1]
                    }
                }
            }
        }
        lappend row [format %.3f $gate_arrival] [format %.3f [tcl::mathfunc::min {*}$sink_arrivals]] \
            [format %.3f [tcl::mathfunc::max {*}$sink_arrivals]]
    }
    puts $channel [join $row \t]
}
close $channel

set channel [open $out/$name.rpt w]
puts $channel [join $figures \n]
close $channel
puts [join $figures \n]

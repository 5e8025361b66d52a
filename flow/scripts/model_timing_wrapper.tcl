source flow/tpd/setup.tcl
set corner $::env(MODEL_CORNER)

# MODEL IN A WRAPPER
read_liberty [lindex $liberty_files($corner) 0]
read_liberty $::env(MODEL_LIBERTY)
read_verilog $::env(MODEL_VERILOG)
link_design tpd_wrapper

# CLOCK INSERTION
# The port budgets refer to the block's registers, which the model stands for by its clock pin and its insertion
# delay. The insertion is either the model's own (its latest register, not derated) at the slew that the clock
# port's driver gives, derated as the constraints derate the chip's clock paths, or given in nanoseconds as early
# and late. The budgets are read once it is known.
read_sdc $::env(MODEL_SDC_CLOCK)
if {$::env(MODEL_INSERTION) eq "model"} {
    sta::with_output_to_variable text {
        report_clock_latency -include_internal_latency -digits 4
    }
    if {![regexp {rise -> rise.*?([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $text -> early late]} {
        error "no internal clock latency in:\n$text"
    }
    set insertion(early) [expr {$late * $::env(MODEL_DERATE_EARLY)}]
    set insertion(late) [expr {$late * $::env(MODEL_DERATE_LATE)}]
} else {
    lassign $::env(MODEL_INSERTION) insertion(early) insertion(late)
}
puts [format "insertion early %.4f late %.4f" $insertion(early) $insertion(late)]
read_sdc $::env(MODEL_SDC_BUDGETS)

# PORT SLACKS
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

set out [open $::env(MODEL_OUTPUT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        puts $out [join [list port $name $direction [worst_slack max -from $port] [worst_slack min -from $port]] \t]
    } elseif {$direction eq "output"} {
        puts $out [join [list port $name $direction [worst_slack max -to $port] [worst_slack min -to $port]] \t]
    }
}
puts $out [join [list insertion model $insertion(early) $insertion(late)] \t]
close $out

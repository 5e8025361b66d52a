source flow/tpd/setup.tcl
set clock_tree_built 1
set corner $::env(MODEL_CORNER)

# ONE CORNER
foreach liberty $liberty_files($corner) {
    read_liberty $liberty
}
read_db $build_dir/6_final.odb
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each output
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

proc rising_arrival {pin} {
    sta::with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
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

# CLOCK REFERENCE
# Arrivals behind the clock port's driving cell, at the first load of its net, and at the register that the port
# budgets refer to. The port itself reads the arrival ahead of its driver.
set loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
if {[llength $loads] == 0} {
    error "the clock port drives no pin"
}
puts $out [join [list arrival clock_port {*}[rising_arrival [lindex $loads 0]]] \t]
puts $out [join [list arrival reference {*}[rising_arrival [get_pins $::env(MODEL_REFERENCE)]]] \t]
close $out

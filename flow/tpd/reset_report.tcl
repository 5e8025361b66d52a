source flow/tpd/setup.tcl
set clock_tree_built 1
set stage $::env(REPORT_STAGE)
load_stage $build_dir/$stage.odb
extract_stage ${stage}_reset
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# TREES
# Each reset net is followed from its gate through every buffer and inverter down to the reset pins: the gate
# behind the second synchronizer stage, and behind it the gates of the engines' and the port side's reset
# registers. A chain is a run of buffers that each drive one buffer and nothing else.
proc gate_behind {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2_* $master]} {
                return [[$iterm getInst] getFirstOutput]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    error "reset report: [$inst getName] drives no reset gate"
}

set roots {}
# The database may keep the brackets of a register's name escaped.
foreach pattern {{^u_reset_sync\.sync_stage2\$_DFF_P} {^engine_reset_pipe\\?\[\d+\\?\]\$_DFF_P} {^port_reset_pipe\$_DFF_P}} {
    set found 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend roots [list [$inst getName] [gate_behind $inst]]
            incr found
        }
    }
    if {$found == 0} {
        error "reset report: no register matches $pattern in $stage"
    }
}


set report [open $build_dir/reports/$stage.reset.rpt w]
puts $report "stage $stage"
set units [dict create]
set all_buffers 0
set all_depth 0
set all_chain 0
foreach root $roots {
    lassign $root register gate
    set buffers 0
    set designed 0
    set sinks {}
    set longest_chain 0
    set max_depth 0
    set pending [list [list [$gate getNet] 0 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net depth chain
        set pending [lrange $pending 1 end]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                incr buffers
                if {[string match reset_tree* [$inst getName]]} {
                    incr designed
                }
                set next_chain [expr {[llength $loads] == 1 ? $chain + 1 : 1}]
                set longest_chain [expr {max($longest_chain, $next_chain)}]
                lappend pending [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}] $next_chain]
            } else {
                lappend sinks $iterm
                set max_depth [expr {max($max_depth, $depth)}]
            }
        }
    }
    if {[llength $sinks] == 0} {
        error "reset report: the gate behind $register reaches no pin"
    }
    puts $report [format "tree %s: %d pins, %d buffers (%d of the designed tree), depth %d, longest chain %d" \
        [string map {{$_DFF_PP0_} {} {$_DFF_P_} {}} $register] [llength $sinks] $buffers $designed $max_depth \
        $longest_chain]
    if {[string match u_reset_sync* $register]} {
        continue
    }
    set all_buffers [expr {$all_buffers + $buffers}]
    set all_depth [expr {max($all_depth, $max_depth)}]
    set all_chain [expr {max($all_chain, $longest_chain)}]

    # Sinks by unit. A load other than a reset pin (the port side's synchronous clear) is data, and normal timing
    # covers it.
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] ne "RESET_B"} {
            puts $report "data load on $register: $name/[[$iterm getMTerm] getName]"
            continue
        }
        if {[regexp {^gen_engine\\?\[(\d+)\\?\]\.} $name -> engine]} {
            set unit "engine $engine"
        } else {
            set unit "ports"
        }
        dict lappend units $unit "$name/[[$iterm getMTerm] getName]"
    }
}
dict for {unit pins} $units {
    puts $report "reset_sinks_[string map {{ } _} $unit] [llength $pins]"
}
if {[llength [dict filter $units key {engine *}]] != 4} {
    error "reset report: the reset pins of two engines were not found"
}
puts $report "reset_buffers $all_buffers"
puts $report "reset_depth $all_depth"
puts $report "reset_longest_chain $all_chain"

# RECOVERY, REMOVAL AND RELEASE
# Recovery and removal are the checks of the sinks' asynchronous pins. The release spread is the range of the
# late and early arrivals of the rising edge at the sinks of both engines.
foreach corner $corners {
    set recovery {}
    set removal {}
    set release [dict create]
    dict for {unit pins} $units {
        set late {}
        set early {}
        set targets [get_pins $pins]
        foreach path_end [find_timing_paths -rise_to $targets -path_delay max -corner $corner \
                -group_path_count [llength $pins] -endpoint_path_count 1] {
            lappend recovery [get_property $path_end slack]
            lappend late [get_property $path_end arrival]
        }
        foreach path_end [find_timing_paths -rise_to $targets -path_delay min -corner $corner \
                -group_path_count [llength $pins] -endpoint_path_count 1] {
            lappend removal [get_property $path_end slack]
            lappend early [get_property $path_end arrival]
        }
        if {[llength $late] != [llength $pins] || [llength $early] != [llength $pins]} {
            error "reset report: $unit has [llength $pins] reset pins but [llength $late] late and [llength $early] early paths at $corner"
        }
        set tag [string map {{ } _} $unit]
        puts $report [format "release_%s_%s_ns %.3f %.3f" $tag $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        dict set release $unit [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    set engines [dict filter $release key {engine *}]
    set first [tcl::mathfunc::min {*}[lmap {unit times} $engines {lindex $times 0}]]
    set last [tcl::mathfunc::max {*}[lmap {unit times} $engines {lindex $times 1}]]
    puts $report [format "recovery_wns_%s_ns %.3f" $corner [tcl::mathfunc::min {*}$recovery]]
    puts $report [format "removal_wns_%s_ns %.3f" $corner [tcl::mathfunc::min {*}$removal]]
    puts $report [format "release_spread_engines_%s_ns %.3f" $corner [expr {$last - $first}]]
}
# ASSERTION AT THE OUTPUTS
# The timer does not follow an asynchronous clear to the register's output unless told to. With the clear arcs
# followed, every output that a clear changes is timed against its output budget, from the clock edge that
# launches the clear. in_ready and out_valid should have no clear and fall through their data pins, which the
# normal timing covers; that path is reported too.
set misses {}
foreach corner $corners {
    set sta_preset_clear_arcs_enabled 1
    set cleared {}
    set worst {}
    foreach path_end [find_timing_paths -to [all_outputs] -through [get_pins -hierarchical */RESET_B] \
            -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path_end endpoint]]
        lappend cleared $port
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port [get_full_name [get_property $path_end startpoint]]]
        }
    }
    set sta_preset_clear_arcs_enabled 0
    if {[llength $cleared] == 0} {
        error "reset report: no output is changed by a clear at $corner"
    }
    lassign $worst slack port start
    puts $report [format "clear_to_output_%s: %d outputs, worst %s from %s" $corner [llength $cleared] $port $start]
    puts $report [format "clear_to_output_wns_%s_ns %.3f" $corner $slack]
    if {$slack < 0} {
        lappend misses "$port at $corner by [format %.3f $slack] ns"
    }
    foreach port {in_ready out_valid} {
        if {$port in $cleared} {
            puts $report "clear_to_handshake_$corner $port"
        }
        set path_end [find_timing_paths -to [get_ports $port] -path_delay max -corner $corner]
        if {[llength $path_end] != 1} {
            error "reset report: $port has no timed path at $corner"
        }
        puts $report [format "handshake_%s_%s_ns %.3f from %s" $port $corner [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]]]
    }
}
close $report
puts [exec cat $build_dir/reports/$stage.reset.rpt]
if {[llength $misses] > 0} {
    file rename -force $build_dir/reports/$stage.reset.rpt $build_dir/reports/$stage.reset.failed.rpt
    error "reset report: an output changed by a clear misses its budget: [join $misses {, }]"
}

source flow/tpd/setup.tcl
load_stage $build_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ROOT
# The kit's buffer of the RTL (sg13g2_buf_16) is the root of the tree. It is placed at the clock pin, at the core's
# west edge in the SRAM channel at mid-height; the tree builder moves it to the middle of the die (see TREE).
set root [$block findInst u_clock_buffer.u_cell]
set clock_pin [$block findBTerm clk]
lassign [$clock_pin getFirstPinLocation] found clock_x clock_y
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set root_x [microns [$core xMin]]
set root_y [expr {[microns [$core yMin]] + floor(([microns $clock_y] - [microns [$core yMin]]) / $row_height) * $row_height}]
place_inst -name u_clock_buffer.u_cell -location [list $root_x $root_y] -status PLACED
set root_net [[$root findITerm X] getNet]

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, so that it is balanced over the clock gates
# and the registers alone. They are hung on it again below, earlier than the registers.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        foreach pin {A_CLK B_CLK} {
            [$inst findITerm $pin] disconnect
        }
    }
}

# TREE
# Clusters of 8 sinks at most, which is the library's fanout limit. The clock gates of the RTL stay the only
# gating level and are not copied. A bound on the distance between buffers doubled the depth of the tree, so
# none is set.
set cluster_size 8
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$tree_options
report_cts -out_file $build_dir/reports/4_cts.cts.rpt

# The tree builder moves the root to the middle of the die and drives it from the clock pin through two buffers
# or inverters that stand away from the line between them, so that the clock runs out and back again. They are
# removed, and the clock net repair below buffers the wire from the pin to the root along its length. The latest register's clock
# at slow after the post-route repair came to 2.946 ns so, against 3.008 ns with them (runs 010 and 009).
set clock_net [$clock_pin getNet]
set root_input [$root findITerm A]
set upstream {}
set inverters 0
set net [$root_input getNet]
while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
        error "the clock reaches the root through [$net getName], which no buffer or inverter drives"
    }
    if {$kind eq "inv"} {
        incr inverters
    }
    lappend upstream [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
}
if {$inverters % 2 != 0} {
    error "the clock reaches the root through $inverters inverters"
}
$root_input disconnect
$root_input connect $clock_net
foreach buffer $upstream {
    set output [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
puts "clock root: [llength $upstream] cells ahead of it removed, $inverters of them inverters"

# SRAM CLOCKS
# Each SRAM port gets a clock buffer of its own, fed from a net of the tree above the clock gates whose clock
# comes early enough, and a lead over the earliest register by the late arrival at slow. The read port (B_CLK)
# leads by 0.75 ns, which its read captures need (clock to output 5.3 ns at slow). The write port (A_CLK) leads
# by 0.3 ns only: its data arrive live from the extrinsic stage, so every picosecond of lead comes off their
# setup, and its input hold (0.6 to 1.4 ns at slow) keeps about 0.25 ns at that lead.
set sram_leads {B_CLK 0.75 A_CLK 0.3}
set sram_clock_margin 0.05
set sram_clock_buffer sg13g2_buf_8
estimate_parasitics -placement
set register_min 1e9
foreach pin [register_clock_pins] {
    set register_min [expr {min($register_min, [lindex [clock_arrival $pin slow] 1])}]
}
set sram_targets [dict map {pin lead} $sram_leads {expr {$register_min - $lead - $sram_clock_margin}}]
set sram_target [tcl::mathfunc::max {*}[dict values $sram_targets]]
puts [format "SRAM clocks: registers from %.3f ns, read clocks by %.3f ns, write clocks by %.3f ns" $register_min \
    [dict get $sram_targets B_CLK] [dict get $sram_targets A_CLK]]

# Taps are the nets from the root through buffers and inverters alone, up to the SRAMs' target, that carry the
# rising edge.
set taps {}
set pending [list $root_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    if {$arrival ne "" && [lindex $arrival 1] > $sram_target} {
        continue
    }
    if {$arrival ne ""} {
        lappend taps [list $net [lindex $arrival 1] {*}[[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
puts "SRAM clocks: [llength $taps] taps"

# Each buffer stands beside the driver of its tap, so that its long wire to the SRAM hangs on the buffer and not
# on the tree. It takes the nearest tap that leaves tap_delay to reach the target, within tap_window of that, or
# else the nearest earlier one. A buffer that comes out late moves to an earlier tap, by what it missed.
set tap_delay 0.15
set tap_window 0.3
set tap_fanout 8
set sram_buffers {}
set sram_repeaters {}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    dict for {pin target} $sram_targets {
        [$inst findITerm $pin] connect $root_net
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/$pin] \
            -buffer_name sram_clock -net_name sram_clock]
        lassign [[$inst findITerm $pin] getAvgXY] found x y
        dict set sram_buffers $name/$pin [list [$block findInst [get_full_name $buffer]] [expr {$target - $tap_delay}] \
            $x $y $target]
    }
}
for {set round 1} {$round <= 8} {incr round} {
    dict for {pin entry} $sram_buffers {
        lassign $entry buffer latest pin_x pin_y
        set best {}
        foreach tap $taps {
            lassign $tap net arrival x y
            if {$arrival > $latest} {
                continue
            }
            # A tap whose driver already has the library's fanout limit takes no further buffer.
            if {$net ne [[$buffer findITerm A] getNet] && [net_loads $net] >= $tap_fanout} {
                continue
            }
            set rank [expr {($arrival < $latest - $tap_window ? 1e9 : 0) + abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $rank < [lindex $best 0]} {
                set best [linsert $tap 0 $rank]
            }
        }
        # Where no tap is early enough, the earliest with room is taken.
        if {$best eq ""} {
            foreach tap $taps {
                lassign $tap net arrival x y
                if {$net ne [[$buffer findITerm A] getNet] && [net_loads $net] >= $tap_fanout} {
                    continue
                }
                if {$best eq "" || $arrival < [lindex $best 2]} {
                    set best [linsert $tap 0 0]
                }
            }
        }
        if {$best eq ""} {
            error "no clock tap has room for the buffer of $pin"
        }
        lassign $best rank net arrival x y
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
    }
    estimate_parasitics -placement
    set late {}
    dict for {pin entry} $sram_buffers {
        lassign $entry buffer latest pin_x pin_y target
        set arrival [lindex [clock_arrival [get_pins $pin] slow] 1]
        puts [format "round %d: %-50s %.3f ns (target %.3f) from %s" $round $pin $arrival $target \
            [[[$buffer findITerm A] getNet] getName]]
        if {$arrival > $target} {
            dict set sram_buffers $pin [list $buffer [expr {$latest - ($arrival - $target) - 0.02}] $pin_x $pin_y $target]
            lappend late [format "%s %.3f ns late" $pin [expr {$arrival - $target}]]
        }
    }
    if {[llength $late] == 0} {
        break
    }
}
# A clock that is still late runs a long wire from a tap near the middle of the die: a second buffer halfway
# along takes half of it.
if {[llength $late] > 0} {
    set late {}
    dict for {pin entry} $sram_buffers {
        lassign $entry buffer latest pin_x pin_y target
        if {[lindex [clock_arrival [get_pins $pin] slow] 1] <= $target} {
            continue
        }
        lassign [$buffer getLocation] x y
        set repeater [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin] \
            -location [list [microns [expr {($x + $pin_x) / 2}]] [microns [expr {($y + $pin_y) / 2}]]] \
            -buffer_name sram_clock -net_name sram_clock]
        lappend sram_repeaters [get_full_name $repeater]
    }
    estimate_parasitics -placement
    dict for {pin entry} $sram_buffers {
        lassign $entry buffer latest pin_x pin_y target
        set arrival [lindex [clock_arrival [get_pins $pin] slow] 1]
        if {$arrival > $target} {
            lappend late [format "%s %.3f ns late" $pin [expr {$arrival - $target}]]
        }
    }
    puts "SRAM clocks: [llength $sram_repeaters] repeaters halfway"
}

# A late SRAM clock would first show after routing, where repair cannot help.
if {[llength $late] > 0} {
    error "SRAM clocks still late after eight rounds: [join $late {, }]"
}

# Repair leaves the SRAM clock buffers as they stand.
dict for {pin entry} $sram_buffers {
    set_dont_touch [[lindex $entry 0] getName]
}
foreach repeater $sram_repeaters {
    set_dont_touch $repeater
}

# CONSTRAINTS
# Clocks are propagated from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
# Setup first, then hold at both corners, with the SRAM hold margin. Setup is repaired with a margin for the
# detours that routing adds round the crowded mouths of the SRAM channels.
repair_clock_nets
estimate_parasitics -placement
repair_design
set route_setup_margin 0.4
repair_timing -setup -setup_margin $route_setup_margin
in_each_mode {set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]}
repair_timing -hold
in_each_mode {unset_clock_uncertainty -hold [sram_clock_pins]}
read_constraints

# DETAILED PLACEMENT
keep_group_to south_band {^(u_dispatch|u_packer)\.}
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_figures 4_cts 1
report_clock_tree 4_cts
report_worst_paths 4_cts
report_sram_hold 4_cts

# SRAM read captures at slow, which the read clocks' lead is built for
set read_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name == B_CLK"]
set path_end [find_timing_paths -from $read_clocks -path_delay max -corner slow]
if {[llength $path_end] != 1} {
    error "no SRAM read capture is timed at slow"
}
set read_slack [get_property $path_end slack]
append_figures 4_cts [list [format "sram_read_wns_slow_ns %.3f" $read_slack]]
puts [format "SRAM read captures at slow: worst %.3f ns, %s" $read_slack [expr {$read_slack >= 0.05 ? "above +0.05 ns" : "BELOW +0.05 ns"}]]
save_stage 4_cts

# RESET TREES
# Each engine and the port side take the synchronized reset through a register of their own and a gate that
# selects the raw reset in test mode. Each gate drives the reset pins of its region's control registers (about 630
# for each engine and 270 for the port side). Buffered by repair alone, these nets ran 35 buffers deep in chains
# of up to 15 (run 012), so each is built here as a tree of clusters of 8 pins by halving, bottom up.
set block [ord::get_db_block]
set reset_nets {}
set reset_roots {}
# The database may keep the brackets of a register's name escaped.
foreach pattern {{^engine_reset_pipe\\?\[\d+\\?\]\$_DFF_P} {^port_reset_pipe\$_DFF_P}} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        incr found
        set pending [list [[$inst findITerm Q] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {![$iterm isInputSignal]} {
                    continue
                } elseif {[string match sg13g2_mux2_* $master]} {
                    lappend reset_nets [[[$iterm getInst] getFirstOutput] getNet]
                    lappend reset_roots [list $inst [$iterm getInst]]
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend pending [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
        }
    }
    if {$found == 0} {
        error "reset tree: no register matches $pattern"
    }
}
if {[llength $reset_nets] != 3} {
    error "reset tree: [llength $reset_nets] reset gates found, 3 expected"
}

# Buffers that synthesis or an earlier repair left on the nets go first. An empty list would strip every buffer.
set pending $reset_nets
set old_buffers {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers [$inst getName]
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
if {[llength $old_buffers] > 0} {
    remove_buffers $old_buffers
}

# Splits points {name x y} by halves along the wider side until each part holds size points at most.
proc split_by_halves {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_halves [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_halves [lrange $sorted $half end] $size]]
}

# Each tree starts from its register and gate, which are moved to the middle of the pins that they reset, so that
# no branch runs further than half the region. The halving goes on up to one buffer beside the gate. Left where
# placement put them, near the synchronizer, the roots gave trees 46 buffers deep that missed recovery by 0.78 ns
# at placement (run 012).
set reset_cluster 8
set reset_buffers {}
foreach reset_net $reset_nets root $reset_roots {
    set net_name [$reset_net getName]
    set loads {}
    foreach iterm [$reset_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
        }
    }
    set sinks [llength $loads]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / $sinks}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 2}]] / $sinks}]
    foreach inst $root {
        $inst setLocation [expr {round($middle_x)}] [expr {round($middle_y)}]
        $inst setPlacementStatus PLACED
    }
    set levels 0
    while {$levels == 0 || [llength $loads] > 1} {
        set next {}
        set buffer_cell [expr {$levels == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        foreach cluster [split_by_halves $loads $reset_cluster] {
            set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lmap point $cluster {lindex $point 0}]] \
                -location [list [microns $x] [microns $y]] -buffer_name reset_tree -net_name reset_tree]
            lappend reset_buffers [get_full_name $buffer]
            lappend next [list [get_full_name $buffer]/A $x $y]
        }
        set loads $next
        incr levels
    }
    puts [format "reset tree: %s, %d pins, %d levels, root at %.0f %.0f um" $net_name $sinks $levels \
        [microns $middle_x] [microns $middle_y]]
}

# KEPT FROM REPAIR
# The tree's cells and nets are kept from every later repair. With the cells alone kept, repair strung repeaters
# on the upper branches for slews far inside the library's limits, 31 buffers deep in chains of 13 (run 012).
set reset_tree_nets {}
set pending $reset_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend reset_tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match reset_tree* [[$iterm getInst] getName]]} {
            lappend pending [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
}
set_dont_touch $reset_buffers
set_dont_touch [get_nets $reset_tree_nets]
puts "reset tree: [llength $reset_buffers] buffers and [llength $reset_tree_nets] nets kept"

# RESET FEED
# The synchronizer's gate stands in the middle of the core and the three reset registers with their gates in the
# middle of their regions, 0.9 to 1.3 mm away. Repair strung 20 repeaters on that net, 9 deep in a chain of 7 (run
# 020). Each register and gate that sits at one place take a sg13g2_buf_16 of their own beside the synchronizer's
# gate, which drives the whole branch; the buffers and the branches are kept from repair.
set feed_driver {}
foreach iterm [[[[$block findInst {u_reset_sync.sync_stage2$_DFF_P_}] findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set feed_driver [$iterm getInst]
    }
}
if {$feed_driver eq ""} {
    error "reset feed: no gate behind the synchronizer"
}
set feed_net [[$feed_driver getFirstOutput] getNet]
set pending [list $feed_net]
set old_buffers {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers [$inst getName]
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
if {[llength $old_buffers] > 0} {
    remove_buffers $old_buffers
}
# Each load joins the branch of the nearest reset register: the port side's synchronous clear stands beside
# its register.
set feed_groups [dict create]
foreach iterm [$feed_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    foreach root $reset_roots {
        lassign [[lindex $root 0] getLocation] root_x root_y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance "$root_x $root_y"]
        }
    }
    dict lappend feed_groups [lindex $nearest 1] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
lassign [$feed_driver getLocation] feed_x feed_y
set feed_buffers {}
set feed_nets {}
set offset 0
dict for {place pins} $feed_groups {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] \
        -location [list [microns $feed_x] [expr {[microns $feed_y] + $offset}]] \
        -buffer_name reset_feed -net_name reset_feed]
    set offset [expr {$offset + 2 * $row_height}]
    lappend feed_buffers [get_full_name $buffer]
    lappend feed_nets [[[[$block findInst [get_full_name $buffer]] getFirstOutput] getNet] getName]
    puts [format "reset feed: %s to %s at %.0f %.0f um" [get_full_name $buffer] [join $pins {, }] \
        {*}[lmap value $place {microns $value}]]
}
if {[dict size $feed_groups] != 3} {
    error "reset feed: [dict size $feed_groups] branches, 3 expected"
}
set_dont_touch $feed_buffers
set_dont_touch [get_nets $feed_nets]

source flow/tpd/setup.tcl
load_stage $build_dir/1_synth.v
set block [ord::get_db_block]

# OUTLINE
# The core holds the cells with every flop already counted as a scan flop, and the SRAMs, at 62%. The die is 3:2
# and the core sits at least 20 um inside it, by whole site widths across and whole rows up. The SRAM columns
# stand on the core's west and east edges, and the wires that run up past their outer ends overflowed a margin
# of 20 um at their lowest corners, so the margin is 30 um across. The outline was frozen with release 1.0's
# RTL (die 3572.16 x 2381.40 um), and later releases keep its core whatever their cells' utilization.
set utilization 0.62
set core_margin {30.24 22.68}
set frozen_core {3511.68 2336.04}
set outline_args [list $build_dir/1_synth.v --scan-flop $scan_flop --no-scan {u_reset_sync.*} \
    --utilization $utilization --aspect 1.5 --margin {*}$core_margin --site 0.48 3.78 --core {*}$frozen_core]
foreach lef $lef_files {
    lappend outline_args --lef $lef
}
foreach flop $flop_masters {
    lappend outline_args --flop $flop
}
set outline_script [exec python3 flow/scripts/outline.py {*}$outline_args]
eval $outline_script
set file [open $build_dir/reports/outline.tcl w]
puts $file $outline_script
close $file

initialize_floorplan -site CoreSite -die_area $outline(die_area) -core_area $outline(core_area)

# TRACKS
# Metal1 to Metal5 on the cells' grid (0.48 um across, 0.42 um along the rows), from the die's corner.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# SRAM COLUMNS
# Each engine's seven SRAMs stand in one column, engine 0 at the west edge of the core and engine 1 mirrored at the
# east edge, stacked from the north edge. Their pins lie on the bottom edge of the view, so R0 and MY both face them
# south, into a channel that holds the read capture flops and the write registers. The channel SRAMs are lowest,
# nearest the dispatcher. Channels of 80 um overflowed at their open ends in global routing, so they are 100 um.
set channel_height 100.0
set column_order {u_ext_sram0 u_ext_sram1 u_ext_sram2 u_ext_sram3 u_ch_sram0 u_ch_sram1 u_ch_sram2}
set column_orient {0 R0 1 MY}

set core [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 14} {
    error "expected 14 SRAMs, found [llength $srams]"
}
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set column_pitch [expr {ceil(($sram_height + $channel_height) / $row_height) * $row_height}]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set top_y [expr {$core_lly + floor(($core_ury - $core_lly - $sram_height) / $row_height) * $row_height}]
set column_x [dict create \
    0 $core_llx \
    1 [expr {$core_llx + floor(($core_urx - $core_llx - $sram_width) / $site_width) * $site_width}]]

foreach inst $srams {
    set name [$inst getName]
    if {![regexp {gen_engine\\?\[(\d)\\?\]\.u_engine\.(u_\w+_sram\d)\.u_macro$} $name -> engine unit]} {
        error "SRAM $name is not in an engine's column"
    }
    set slot [lsearch -exact $column_order $unit]
    set y [expr {$top_y - $slot * $column_pitch}]
    $inst setOrient [dict get $column_orient $engine]
    $inst setLocation [dbu [dict get $column_x $engine]] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "%-44s %s at %.2f %.2f" $name [dict get $column_orient $engine] [dict get $column_x $engine] $y]
}
set column_bottom [expr {$top_y - [llength $column_order] * $column_pitch + $sram_height}]

# KEEP-OUT
# No cell within 10 um of an SRAM: the rows are cut around each one.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The placer filled the channels with engine logic, whose nets all leave by the channel's open end and overflowed
# there. Soft blockages keep global placement out of each channel but for a strip along the SRAM's pins, which
# holds the capture flops and the write registers, and out of a strip beside each column's open side, so that
# the wires that turn out of the channels find room. The strip reaches a channel height below the column, where
# the wires up the column's side turn in. Legalization and repair may still use them. Partial blockages (a
# density cap) are not used, since legalization took them as hard and moved cells by up to 600 um.
set pin_strip 24.0
set mouth_width 50.0
foreach inst $srams {
    set box [$inst getBBox]
    set llx [microns [$box xMin]]
    set urx [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set below [expr {$bottom - $column_pitch + $sram_height}]
    if {$below < $column_bottom + 1.0} {
        continue
    }
    create_blockage -region [list $llx [expr {$below + $macro_halo}] $urx \
        [expr {$bottom - $macro_halo - $pin_strip}]] -soft
}
set column_top [expr {$top_y + $sram_height + $macro_halo}]
set column_low [expr {$top_y - ([llength $column_order] - 1) * $column_pitch - $channel_height}]
set west_edge [expr {$core_llx + $sram_width + $macro_halo}]
set east_edge [expr {[dict get $column_x 1] - $macro_halo}]
create_blockage -region [list $west_edge $column_low [expr {$west_edge + $mouth_width}] $column_top] -soft
create_blockage -region [list [expr {$east_edge - $mouth_width}] $column_low $east_edge $column_top] -soft

# STREAM PINS
# The south pins follow the demodulator's bus in the frozen order of pins_south.txt, west to east, centred on the
# south edge.
set south_pin_layer Metal4
set south_pin_pitch 10.0
set south_pins {}
set file [open flow/tpd/pins_south.txt]
foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend south_pins $line
    }
}
close $file
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set south_x0 [expr {$die_width / 2 - ([llength $south_pins] - 1) * $south_pin_pitch / 2}]
foreach port $south_pins {
    set x [expr {round(($south_x0 + [lsearch -exact $south_pins $port] * $south_pin_pitch) / 0.48) * 0.48}]
    place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
}

# CLOCK, RESET AND SCAN PINS
# The clock pin sits in the SRAM channel nearest mid-height of the west edge, so its trunk enters the core between
# two macros. Reset, test and scan pins sit below the SRAM column.
set west_pin_layer Metal3
set west_pin_pitch 10.0
set clock_y $die_height
for {set slot 0} {$slot < [llength $column_order]} {incr slot} {
    set channel_y [expr {$top_y - $slot * $column_pitch - ($column_pitch - $sram_height) / 2}]
    if {abs($channel_y - $die_height / 2) < abs($clock_y - $die_height / 2)} {
        set clock_y $channel_y
    }
}
place_pin -pin_name clk -layer $west_pin_layer -location [list 0 [expr {round($clock_y / 0.42) * 0.42}]] \
    -force_to_die_boundary

set west_pins {rst_n test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_y0 [expr {$column_bottom - 2 * $west_pin_pitch}]
set west_pin_pitch [expr {min($west_pin_pitch, ($west_y0 - $core_lly) / ([llength $west_pins] - 1))}]
foreach port $west_pins {
    set y [expr {round(($west_y0 - [lsearch -exact $west_pins $port] * $west_pin_pitch) / 0.42) * 0.42}]
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
}

# SCAN FLOPS
source flow/tpd/scan.tcl

# SOUTH BAND
# The dispatcher and the packer, port registers among them, are held to a band along the south edge under the
# stream pins, sized for their cells at 45% so that repair has room.
set band_cells {}
set band_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(u_dispatch|u_packer)\.} [$inst getName]]} {
        lappend band_cells $inst
        set master [$inst getMaster]
        set band_area [expr {$band_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set band_width [expr {([llength $south_pins] - 1) * $south_pin_pitch + 200.0}]
set band_height [expr {max(ceil($band_area / 0.45 / $band_width / $row_height), 10) * $row_height}]
set band_llx [expr {round(($die_width - $band_width) / 2 / $site_width) * $site_width}]
set band [odb::dbRegion_create $block south_band]
odb::dbBox_create $band [dbu $band_llx] [$core yMin] [dbu [expr {$band_llx + $band_width}]] \
    [dbu [expr {$core_lly + $band_height}]]
set band_group [odb::dbGroup_create $band south_band]
foreach inst $band_cells {
    $band_group addInst $inst
}
puts [format "south band: %d cells, %.0f um2, %.1f x %.1f um" [llength $band_cells] $band_area $band_width $band_height]

report_figures 2_1_floorplan
save_stage 2_1_floorplan

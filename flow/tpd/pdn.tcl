source flow/tpd/setup.tcl
load_stage $build_dir/2_1_floorplan.odb

# SUPPLY NETS
# The SRAMs' array supply (VDDARRAY!) runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails joined by via stacks to vertical TopMetal1 straps, which are the block's supply pins. At 0.5 W
# (above the 0.3 W expected) spread over the logic, a rail carries about 0.65 uA/um and has 0.31 ohm/um, so with
# straps of one net every 100 um it drops i r P^2 / 8 = 0.25 mV midway, and the via stack at each crossing adds
# under 0.1 mV. The block then uses about 1% of the 32 mV (3% of 1.08 V) and leaves the rest to the chip's grid.
set strap_width 4.0
set strap_pitch 100.0
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer $supply_layer -width $strap_width -pitch $strap_pitch -offset 20.0 \
    -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_layer]

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes. Horizontal Metal5 straps over each macro
# cross all of them and join the TopMetal1 straps above. VDD! covers only the lowest 47 um of the macro, so the
# 20 um pitch puts three VDD straps across it.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $supply_layer]

pdngen

report_figures 2_floorplan
save_stage 2_floorplan

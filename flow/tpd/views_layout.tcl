source flow/tpd/setup.tcl
read_db $build_dir/6_final.odb

# ABSTRACT
# Shapes grow by the default factor and merge, so the obstructions follow the block's metal on Metal1 to
# TopMetal1 and leave room between the straps. TopMetal2 carries nothing of the block.
write_abstract_lef $::env(VIEWS_LEF)

# NETLISTS
write_verilog $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_SUPPLY)

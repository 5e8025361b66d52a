source flow/tpd/setup.tcl
set clock_tree_built 1

# The constraints are read after both corners' parasitics, so that the register that stands for the mean clock
# arrival is chosen from the routed tree at both corners.
define_corners {*}$corners
foreach corner $corners {
    foreach liberty $liberty_files($corner) {
        read_liberty -corner $corner $liberty
    }
}
read_db $build_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}
read_sdc $::env(VIEWS_SDC)

# DRIVING CELLS
# write_sdc names the slow corner's library in every set_driving_cell, which a session of the fast corner alone
# does not hold. The option is dropped, so that the driver comes from whichever library is read.
set written $::env(VIEWS_OUTPUT).full
write_sdc -digits 4 $written
set in [open $written]
set text [read $in]
close $in
set count [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set out [open $::env(VIEWS_OUTPUT) w]
puts -nonewline $out $text
close $out
file delete $written
puts "driving cells without a library: $count"

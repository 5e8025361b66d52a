source flow/tpd/setup.tcl
set corner $::env(VIEWS_CORNER)
exec python3 flow/scripts/scale_spef.py $build_dir/6_final.open.spef $::env(VIEWS_OUTPUT) \
    --resistance 1.0 --capacitance $corner_capacitance($corner) >@ stdout

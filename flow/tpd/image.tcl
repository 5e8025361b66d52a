source flow/tpd/setup.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply grid
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopVia1 Layers/Metal1} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)

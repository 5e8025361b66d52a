include = ["signoff/tpd.limits.toml", "signoff/tpd_eco.frozen.toml"]
# Release 1.1: the functional ECO on release 1.0's routed database (make eco), with its patched sources
name = "tpd-eco"
design = "build/tpd_eco/design.json"
# Tool time-outs scaled for about 230,000 placed cells
patience = 3

# The ECO's build folder and release 1.0's, whose routed database is the start
[vars]
build = "tpd_eco"
start = "tpd"

[files]
synth = "build/$build/1_synth.v"
def = "build/$build/6_final.def"
gds = "build/$build/6_final.gds"

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# OTHER PORTS
# Clock, reset, test and scan pins get the stream ports' driver, load and budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpd_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous; both its assertion and its release pass the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the synchronizer is bypassed and the tester holds rst_n high during shift"

# DECKS
# The extra rules run on one core and take over an hour on a die of this size; a release run leaves them out too.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# Release 1.1's committed abstract and timing models equal the ones that make eco-views writes from its layout.
[[rebuilt]]
committed = "views/1.1/tpd.lef"
built = "build/$build/views/tpd.lef"

[[rebuilt]]
committed = "views/1.1/tpd_slow.lib"
built = "build/$build/views/tpd_slow.lib"

[[rebuilt]]
committed = "views/1.1/tpd_fast.lib"
built = "build/$build/views/tpd_fast.lib"

# FROZEN LAYOUT
# The ECO keeps release 1.0's ports, pins, outline, placement and clock tree; the frozen table, with the cells
# that the patch removes and adds to the clock tree as its exceptions, is generated from the patch report.
# The plan's estimate for the change (Implementation plan, Release 1.1 ECO)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# FAULTS
# The release's own faults, planted in the sources that the patches go onto. The clock gate and access benches
# run on the patched copy, since its engines carry the new count registers.
[[fault]]
name = "clock_gate_enable"
patch = "tests/faults/clock_gate_enable.patch"
command = "make eco-src && bash build/tpd_eco/src/tools/clock_gate_bench.sh"
says = "clock ran while idle"

[[fault]]
name = "first_pass_read"
patch = "tests/faults/first_pass_read.patch"
command = "make eco-src && bash build/tpd_eco/src/tools/access_bench.sh"
says = "[extrinsic reads]"

[[fault]]
name = "store_load_enable"
patch = "tests/faults/store_load_enable.patch"
command = "make eco-src && bash build/tpd_eco/src/tools/access_bench.sh"
says = "loaded at an edge with no vector"

include = "signoff/tpd.limits.toml"
design = "design.json"
# Tool time-outs scaled for about 230,000 placed cells
patience = 3

# The build folder; another holds a trial layout (-D build=NAME)
[vars]
build = "tpd"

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

# POWER
# Release 1.2 draws at least 10% less than release 1.1's 376.7 mW on the same workload (run 017).
[[goal]]
figure = "power_mw"
max = 339

# HAND-OFF VIEWS
# Release 1.2's committed abstract and timing models equal the ones that make views writes from this layout.
[[rebuilt]]
committed = "views/1.2/tpd.lef"
built = "build/$build/views/tpd.lef"

[[rebuilt]]
committed = "views/1.2/tpd_slow.lib"
built = "build/$build/views/tpd_slow.lib"

[[rebuilt]]
committed = "views/1.2/tpd_fast.lib"
built = "build/$build/views/tpd_fast.lib"

# FAULTS
# An engine clock gate held open changes no port, so the sign-off bench can't see it; the clock gate bench must.
[[fault]]
name = "clock_gate_enable"
patch = "tests/faults/clock_gate_enable.patch"
command = "make clock-gate-bench"
says = "clock ran while idle"

# A stage gate held open loads its bank while the valid is low, which changes no port; the clock gate
# bench must name the gate.
[[fault]]
name = "search_gate_enable"
patch = "tests/faults/search_gate_enable.patch"
command = "make clock-gate-bench"
says = "u_search.u_out_gate clock ran while its bank holds"

# An extrinsic SRAM read in a frame's first pass, or a write store load without a vector, costs power and changes
# no port; the access bench must see both.
[[fault]]
name = "first_pass_read"
patch = "tests/faults/first_pass_read.patch"
command = "make access-bench"
says = "[extrinsic reads]"

[[fault]]
name = "store_load_enable"
patch = "tests/faults/store_load_enable.patch"
command = "make access-bench"
says = "loaded at an edge with no vector"

# Extrinsic writes in the frame's last pass are overwritten before any read, so no port shows them.
[[fault]]
name = "last_pass_write"
patch = "tests/faults/last_pass_write.patch"
command = "make access-bench"
says = "[extrinsic writes]"

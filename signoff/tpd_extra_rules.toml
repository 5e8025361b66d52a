include = "signoff/tpd.limits.toml"
name = "tpd-extra-rules"
design = "design.json"
patience = 3

[files]
synth = "build/tpd/1_synth.v"
def = "build/tpd/6_final.def"
gds = "build/tpd/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's extra rules, which the release configuration leaves out for the size of the die. Run alone with
# --only drc; density belongs to the chip after its fill.
[decks]
extra_rules = true

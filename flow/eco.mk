# RELEASE 1.1 ECO
# Release 1.1 is a functional ECO on release 1.0's routed database. The patches under eco/ go onto a copy of the
# sources in $(ECO_SRC), whose synthesis is the new netlist. flow/scripts/eco_patch.py finds the cells that make
# the routed netlist equal to it, and flow/eco/eco.tcl adds, places and routes them on release 1.0's 6_final.odb.
# Release 1.0's build in $(BUILD) stays as it is.
ECO_BUILD := build/tpd_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_COPIED := $(shell find rtl model tb tests scripts tools flow constraints -type f -not -name '*.pyc') design.json \
	Makefile
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START := $(BUILD)/6_final.odb

.PHONY: eco-src eco-synth eco eco-gds eco-reports eco-views eco-views-commit eco-check-views eco-equivalence \
	eco-equivalence-fault


# The ECO's rules stay out of the sessions that run release rules on its folder.
ifneq ($(BUILD),$(ECO_BUILD))

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

# PATCHED SOURCES
# The copy holds the sources, benches, scripts and flow, so that the project's own checks run on it as they run
# on release 1.0. The case files are generated again by the patched model.
$(ECO_BUILD)/stamps/src: $(ECO_COPIED) $(ECO_PATCHES) flow/scripts/eco_design.py FORCE
	$(stamp)

$(ECO_SRC)/.patched: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > /dev/null
	python3 flow/scripts/eco_design.py design.json $(ECO_SRC) $(ECO_BUILD)/design.json
	touch $@

# SYNTHESIS
$(ECO_BUILD)/stamps/1_synth: $(ECO_SRC)/.patched $(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/tpd_func.sdc FORCE
	$(stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/1_synth
	@mkdir -p $(ECO_BUILD)/logs
	KIT=ihp SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN) > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)
	cp $(ECO_BUILD)/synth/tpd.v $@

# PATCH
# Connection dumps of both netlists, and the edits between them with their report.
$(ECO_BUILD)/eco/start.dump: $(ECO_START) flow/eco/dump.tcl flow/tpd/setup.tcl
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) ECO_DUMP_IN=$< ECO_DUMP_OUT=$@ $(PNR) flow/eco/dump.tcl > $(ECO_BUILD)/logs/start_dump.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/start_dump.log; exit 1)

$(ECO_BUILD)/eco/synth.dump: $(ECO_BUILD)/1_synth.v flow/eco/dump.tcl flow/tpd/setup.tcl
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) ECO_DUMP_IN=$< ECO_DUMP_OUT=$@ $(PNR) flow/eco/dump.tcl > $(ECO_BUILD)/logs/synth_dump.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/synth_dump.log; exit 1)

$(ECO_BUILD)/eco/edits.tcl: $(ECO_BUILD)/eco/start.dump $(ECO_BUILD)/eco/synth.dump flow/scripts/eco_patch.py
	python3 flow/scripts/eco_patch.py --old $(ECO_BUILD)/eco/start.dump --new $(ECO_BUILD)/eco/synth.dump \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --tcl $@ \
		--report $(ECO_BUILD)/eco/patch.json > $(ECO_BUILD)/logs/eco_patch.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/eco_patch.log; exit 1)

# The sign-off configuration's frozen table, committed as signoff/tpd_eco.frozen.toml
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/eco/edits.tcl flow/scripts/eco_frozen.py
	python3 flow/scripts/eco_frozen.py $(ECO_BUILD)/eco/patch.json signoff/tpd_eco.frozen.toml

# ECO STAGE
$(ECO_BUILD)/stamps/6_final: $(ECO_START) $(ECO_BUILD)/eco/edits.tcl $(FLOW_COMMON) flow/eco/eco.tcl FORCE
	$(stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/6_final
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	start=$$(date +%s); \
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_BUILD)/eco/edits.tcl $(PNR) flow/eco/eco.tcl \
		> $(ECO_BUILD)/logs/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/6_final.log; exit 1; }; \
	echo "run_time_s $$(($$(date +%s) - start))" >> $(ECO_BUILD)/reports/6_final.rpt
	@test -f $(ECO_BUILD)/6_final.def

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(GDS_LEF_FILES) \
		--map-files $(PLATFORM_DIR)/sg13g2.map --reference-dir $$(realpath $(ECO_BUILD))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=tpd -rd in_def=$(ECO_BUILD)/6_final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_final_gds.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/6_final_gds.log; exit 1)

# REPORTS, VIEWS AND EQUIVALENCE
# The release's rules run on the ECO's build folder, with its database taken as made, so that none of release
# 1.0's stages runs there.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds

eco-reports: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) timing-report reset-report

# Release 1.1's views; its abstract and timing models are committed under views/1.1 beside release 1.0's.
ECO_VIEWS_HEADER = Generated by make eco-views from $(ECO_BUILD)/6_final.odb. Do not edit: run make eco-views \
	eco-views-commit.

eco-views: $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) views VIEWS_HEADER="$(ECO_VIEWS_HEADER)"

eco-views-commit: eco-views
	@mkdir -p views/1.1
	cp $(addprefix $(ECO_BUILD)/views/,$(COMMITTED_VIEWS)) views/1.1/

eco-check-views: eco-views
	$(ECO_MAKE) check-views check-views-fault

# The final netlist is proved equal to the patched RTL.
eco-equivalence: $(ECO_BUILD)/6_final.odb $(ECO_SRC)/.patched
	$(ECO_MAKE) equivalence EQUIV_STAGE=6_final RTL_FILES="$(ECO_RTL)"

# The proof seen failing on a bad input: the same job on the final netlist with the output buffer of out_valid
# replaced by an inverter must end with a difference.
ECO_EQUIV_FAULT := $(ECO_BUILD)/equivalence_fault

eco-equivalence-fault: eco-equivalence flow/scripts/plant_netlist_fault.py
	rm -rf $(ECO_EQUIV_FAULT)
	mkdir -p $(ECO_EQUIV_FAULT)/inputs
	cp $(ECO_BUILD)/equivalence/inputs/ref.v $(ECO_BUILD)/equivalence/inputs/ref.v.boxes $(ECO_EQUIV_FAULT)/inputs/
	python3 flow/scripts/plant_netlist_fault.py --invert-output out_valid $(ECO_BUILD)/equivalence/inputs/6_final.v \
		$(ECO_EQUIV_FAULT)/inputs/6_final.v
	$(ECO_MAKE) -o $(ECO_EQUIV_FAULT)/inputs/ref.v -o $(ECO_EQUIV_FAULT)/inputs/6_final.v \
		$(ECO_EQUIV_FAULT)/6_final.differs EQUIV_DIR=$(ECO_EQUIV_FAULT) EQUIV_STAGE=6_final RTL_FILES="$(ECO_RTL)"
	@echo "eco-equivalence-fault: the proof found the planted difference"

# SIGN-OFF OF RELEASE 1.1
# Release 1.0 and the ECO from their sources, the ECO's views and reports, the sign-off command on the ECO with
# the release bars, and the project's own checks on it. The layout checks read the ECO's build; the benches that
# take RTL run in the patched copy, on its own sources and cases, and the sky130 reference is synthesized from it.
ECO_ABS := $(abspath $(ECO_BUILD))
signoff: $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds eco-views eco-reports
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed; $$*"; }; \
	run signoff run signoff/tpd_eco.toml --release -j 2 --out build/signoff/tpd-eco $(SIGNOFF_ARGS); \
	run $(ECO_MAKE) check-views check-views-fault; \
	run $(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.odb eco-equivalence; \
	run $(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.odb eco-equivalence-fault; \
	run bash $(ECO_SRC)/scripts/check_loop.sh; \
	run bash $(ECO_SRC)/tools/check_xprop.sh; \
	run bash $(ECO_SRC)/tools/clock_gate_bench.sh; \
	run bash $(ECO_SRC)/tools/access_bench_fault.sh; \
	run python3 flow/scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(ECO_BUILD)/6_final.def; \
	run python3 flow/scripts/check_stage.py --build $(ECO_BUILD) --pending signoff/pending; \
	run python3 flow/scripts/check_clock.py --build $(ECO_BUILD); \
	run python3 flow/scripts/compare_signoff.py --signoff build/signoff/tpd-eco/report.json \
		--reports $(ECO_BUILD)/reports --stage 6_final.open; \
	run bash tools/scan_shift.sh $(ECO_BUILD)/6_final.v; \
	run bash $(ECO_SRC)/scripts/port_check_sky130.sh $(ECO_ABS); \
	run python3 scripts/port_check_ihp.py --build $(ECO_BUILD) --def $(ECO_BUILD)/6_final.def \
		--netlist $(ECO_BUILD)/1_synth.v --sky130-netlist $(ECO_BUILD)/sky130/tpd.v; \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

endif

NUM_THREADS ?= 12
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS PDK_ROOT FLOW_HOME

BUILD := build/tpd
SDC_FILES := constraints/tpd_func.sdc constraints/tpd_shift.sdc

include tools/tools.mk

# The RTL list is design.json's, with the IHP kit's wrappers; the sky130 reference takes the same list with its own.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SKY130_RTL_FILES := $(subst rtl/ihp/,rtl/sky130/,$(RTL_FILES))

.PHONY: all synth synth-sky130 floorplan pdn place cts grt route eco final gds image final-image check-floorplan \
	check-clock check-stage signoff-early equivalence ci layout-picture signoff clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
synth-sky130: $(BUILD)/sky130/tpd.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
image: $(BUILD)/3_place.png
final-image: $(BUILD)/6_final.png

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. Its stamp lists their checksums and is written
# only when these differ, so a file that is touched or rebuilt alike does not count.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a layout stage: $(1) is the script in flow/tpd, $(2) the database it writes. Its run time goes into the
# stage's figures.
define layout_stage
	@mkdir -p $(BUILD)/logs
	start=$$(date +%s); \
	BUILD_DIR=$(BUILD) $(PNR) flow/tpd/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }; \
	echo "run_time_s $$(($$(date +%s) - start))" >> $(BUILD)/reports/$(2).rpt
	@test -f $(BUILD)/$(2).odb
endef

FLOW_COMMON := flow/tpd/setup.tcl flow/lib/stage.tcl flow/scripts/scale_spef.py tools/tools.mk $(PNR_OPTIONS) $(SDC_FILES)

# SYNTHESIS
$(BUILD)/stamps/1_synth: $(RTL_FILES) design.json tools/synth.tcl tools/tools.mk constraints/tpd_func.sdc FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	@mkdir -p $(BUILD)/logs
	KIT=ihp SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(BUILD)/logs/1_synth.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	cp $(BUILD)/synth/tpd.v $@

$(BUILD)/stamps/sky130_synth: $(SKY130_RTL_FILES) design.json tools/synth.tcl tools/tools.mk constraints/tpd_func.sdc FORCE
	$(stamp)

$(BUILD)/sky130/tpd.v: $(BUILD)/stamps/sky130_synth
	@mkdir -p $(BUILD)/logs
	KIT=sky130 SYNTH_DIR=$(BUILD)/sky130 RTL_FILES="$(SKY130_RTL_FILES)" $(SYNTH_RUN) > $(BUILD)/logs/sky130_synth.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/sky130_synth.log; exit 1)

# FLOORPLAN, SCAN FLOPS AND GRID
$(BUILD)/stamps/2_1_floorplan: $(BUILD)/1_synth.v $(FLOW_COMMON) flow/tpd/floorplan.tcl flow/tpd/scan.tcl \
		flow/tpd/pins_south.txt flow/scripts/outline.py FORCE
	$(stamp)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/2_1_floorplan
	$(call layout_stage,floorplan,2_1_floorplan)

$(BUILD)/stamps/2_floorplan: $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/tpd/pdn.tcl FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan
	$(call layout_stage,pdn,2_floorplan)

# PLACEMENT
$(BUILD)/stamps/3_place: $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/tpd/place.tcl flow/tpd/stitch.tcl \
		flow/tpd/reset_tree.tcl flow/tpd/planned_arrivals.tcl FORCE
	$(stamp)

$(BUILD)/3_place.odb: $(BUILD)/stamps/3_place
	$(call layout_stage,place,3_place)

# CLOCK TREE
$(BUILD)/stamps/4_cts: $(BUILD)/3_place.odb $(FLOW_COMMON) flow/tpd/clock.tcl FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/4_cts
	$(call layout_stage,clock,4_cts)

# ROUTING
$(BUILD)/stamps/5_1_grt: $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/tpd/global_route.tcl FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/5_1_grt
	$(call layout_stage,global_route,5_1_grt)

$(BUILD)/stamps/5_2_route: $(BUILD)/5_1_grt.odb $(FLOW_COMMON) flow/tpd/detail_route.tcl FORCE
	$(stamp)

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/5_2_route
	$(call layout_stage,detail_route,5_2_route)

# POST-ROUTE REPAIR
$(BUILD)/stamps/5_3_eco: $(BUILD)/5_2_route.odb $(FLOW_COMMON) flow/tpd/eco.tcl flow/tpd/extract_open.tcl FORCE
	$(stamp)

$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/5_3_eco
	$(call layout_stage,eco,5_3_eco)

# FINAL
$(BUILD)/stamps/6_final: $(BUILD)/5_3_eco.odb $(FLOW_COMMON) flow/tpd/final.tcl FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(BUILD)/stamps/6_final
	$(call layout_stage,final,6_final)

# The GDS is merged by KLayout with the ORFS utilities where they lie. The technology file gets the LEF files by
# paths that count from the DEF's real folder, since build is a link.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(GDS_LEF_FILES) \
		--map-files $(PLATFORM_DIR)/sg13g2.map --reference-dir $$(realpath $(BUILD))

# The SRAM's GDS holds bit cells that are empty by design, as in the ORFS platform's settings.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=tpd -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_final_gds.log; exit 1)

# PICTURE AND CHECKS
# The picture is drawn by OpenROAD from the DEF.
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/tpd/image.tcl
	BUILD_DIR=$(BUILD) IMAGE_DEF=$(BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/tpd/image.tcl > $(BUILD)/logs/3_place_image.log 2>&1

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/tpd/image.tcl
	BUILD_DIR=$(BUILD) IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/tpd/image.tcl > $(BUILD)/logs/6_final_image.log 2>&1

check-floorplan: $(BUILD)/3_place.odb
	python3 flow/scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/3_place.def

# Insertion delay and SRAM clock lead of the final stage at the slow corner
check-clock:
	python3 flow/scripts/check_clock.py --build $(BUILD)

# ENGINE CLOCK GATES
# Each engine's gated clock must stop while the engine is idle and run while it decodes. Each stage gate must pass
# exactly the edges that load its bank, and every gate of the block must pass the clock in scan shift.
.PHONY: clock-gate-bench
clock-gate-bench:
	bash tools/clock_gate_bench.sh

# SRAM READS, WRITES AND STORE LOADS
# SRAM reads and writes and write store loads of both engines against the pass schedule; the fault run passes only
# if the bench passes on the RTL and fails on each patch in tests/faults that adds an idle read, load or write.
.PHONY: access-bench access-bench-fault
access-bench:
	bash tools/access_bench.sh

access-bench-fault:
	bash tools/access_bench_fault.sh

# RESET AT THE HANDSHAKE OUTPUTS
# in_ready and out_valid must fall at the edge that the interface specification gives after rst_n falls in mid
# traffic; the fault run passes only if the bench passes on the RTL and fails on the asynchronous clear.
.PHONY: reset-bench reset-bench-fault
reset-bench:
	bash tools/reset_bench.sh

reset-bench-fault:
	bash tools/reset_bench_fault.sh

# TIMING AND RESET REPORTS
# Each mode at each corner is timed in a session of its own, as sign-off times them, with its port budgets read
# after the extraction. The reset report gives the reset trees' depth, buffers and chains, recovery and removal,
# and the spread of the release over the engines.
REPORT_MODES := func shift
REPORT_CORNERS := slow typ fast
TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(BUILD)/reports/6_final.$(mode).$(corner).rpt))
# The same reports on OpenROAD's extraction of the final DEF, the engine that sign-off runs. The router's own
# extraction reads setup at slow about 23 ps worse than sign-off's (run 012, run 014), so these are the flow's
# figures to set against sign-off.
OPEN_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(BUILD)/reports/6_final.open.$(mode).$(corner).rpt))
.PHONY: timing-report reset-report
timing-report: $(TIMING_REPORTS) $(OPEN_REPORTS)
reset-report: $(BUILD)/reports/6_final.reset.rpt

$(TIMING_REPORTS): NUM_THREADS = 2
$(TIMING_REPORTS): $(BUILD)/reports/6_final.%.rpt: $(BUILD)/6_final.odb flow/tpd/timing_report.tcl $(FLOW_COMMON)
	stem=$*; BUILD_DIR=$(BUILD) REPORT_STAGE=6_final REPORT_MODE=$${stem%%.*} REPORT_CORNER=$${stem#*.} \
		$(PNR) flow/tpd/timing_report.tcl > $(BUILD)/logs/6_final.$*.log 2>&1 || (tail -20 $(BUILD)/logs/6_final.$*.log; exit 1)

$(BUILD)/6_final.open.spef: $(BUILD)/6_final.odb flow/tpd/extract_open.tcl flow/tpd/setup.tcl flow/lib/stage.tcl
	BUILD_DIR=$(BUILD) EXTRACT_OUTPUT=$@ openroad -no_init -no_splash -threads 1 -exit flow/tpd/extract_open.tcl \
		> $(BUILD)/logs/6_final_open_extraction.log 2>&1 || (tail -20 $(BUILD)/logs/6_final_open_extraction.log; exit 1)

$(OPEN_REPORTS): NUM_THREADS = 2
$(OPEN_REPORTS): $(BUILD)/reports/6_final.open.%.rpt: $(BUILD)/6_final.odb $(BUILD)/6_final.open.spef \
		flow/tpd/timing_report.tcl $(FLOW_COMMON)
	stem=$*; BUILD_DIR=$(BUILD) REPORT_STAGE=6_final REPORT_MODE=$${stem%%.*} REPORT_CORNER=$${stem#*.} \
		REPORT_SPEF=$(BUILD)/6_final.open.spef REPORT_EXTRACTION=open \
		$(PNR) flow/tpd/timing_report.tcl > $(BUILD)/logs/6_final.open.$*.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/6_final.open.$*.log; exit 1)

# The flow's worst setup and hold in each mode and corner, on OpenROAD's extraction, against a sign-off run's
# (SIGNOFF_REPORT, a report.json with the slack check): fails where they are more than 10 ps apart.
SIGNOFF_REPORT ?= build/signoff/tpd/report.json
.PHONY: compare-signoff
compare-signoff: $(OPEN_REPORTS)
	python3 flow/scripts/compare_signoff.py --signoff $(SIGNOFF_REPORT) --reports $(BUILD)/reports --stage 6_final.open

$(BUILD)/reports/6_final.reset.rpt: $(BUILD)/6_final.odb flow/tpd/reset_report.tcl $(FLOW_COMMON)
	BUILD_DIR=$(BUILD) REPORT_STAGE=6_final $(PNR) flow/tpd/reset_report.tcl > $(BUILD)/logs/6_final_reset.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/6_final_reset.log; exit 1)

# SPEED REPORTS
# A stage in each mode at slow and fast, timed as sign-off times them, with its failing endpoints, worst paths and
# interface paths (flow/tpd/speed_report.tcl), summed up by unit and register bank. SPEED_STAGE is 6_final, on
# OpenROAD's extraction, or 3_place with ideal clocks, where SPEED_ARRIVALS=1 applies the plan's clock arrivals.
# SPEED_BUILD times the layout of another build folder.
SPEED_STAGE ?= 6_final
SPEED_ARRIVALS ?= 0
SPEED_BUILD ?= $(BUILD)
SPEED_SUFFIX = $(if $(filter 1,$(SPEED_ARRIVALS)),.planned)
SPEED_DIR ?= $(SPEED_BUILD)/speed/$(SPEED_STAGE)
.PHONY: speed-report
speed-report: NUM_THREADS = 2
speed-report:
	@mkdir -p $(SPEED_DIR)
	@failed=0; pids=; for run in func.slow func.fast shift.slow shift.fast; do \
	  BUILD_DIR=$(SPEED_BUILD) REPORT_STAGE=$(SPEED_STAGE) REPORT_MODE=$${run%.*} REPORT_CORNER=$${run#*.} \
	    REPORT_DIR=$(SPEED_DIR) REPORT_ARRIVALS=$(SPEED_ARRIVALS) REPORT_SPEF=$(SPEED_BUILD)/6_final.open.spef \
	    $(PNR) flow/tpd/speed_report.tcl > $(SPEED_DIR)/$(SPEED_STAGE).$$run$(SPEED_SUFFIX).log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -5 $(SPEED_DIR)/*.log; exit 1; fi
	python3 flow/scripts/speed_summary.py $(SPEED_DIR) --stage $(SPEED_STAGE) $(if $(SPEED_SUFFIX),--suffix $(SPEED_SUFFIX))

# SCAN SHIFT
# The chains of the final netlist are traced, and a pattern is shifted through all of them in the simulator.
.PHONY: scan-shift
scan-shift: $(BUILD)/6_final.odb
	bash tools/scan_shift.sh $(BUILD)/6_final.v

# The last stage that has figures is checked for timing and routing faults that signoff/pending does not list.
# STAGE names another stage.
check-stage:
	python3 flow/scripts/check_stage.py --build $(BUILD) $(if $(STAGE),--stage $(STAGE)) --pending signoff/pending

SIGNOFF_EARLY_DIR ?= build/signoff-early
signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/tpd.toml --early $(BUILD)/3_place.def --out $(SIGNOFF_EARLY_DIR)

include flow/views.mk

# EQUIVALENCE
# The netlist of the last stage database that exists is compared with the RTL in functional mode, with the scan
# outputs left out. EQUIV_STAGE names another stage.
LAYOUT_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
EQUIV_STAGE ?= $(lastword 3_place $(basename $(notdir $(wildcard $(LAYOUT_STAGES:%=$(BUILD)/%.odb)))))
EQUIV_DIR := $(BUILD)/equivalence

$(EQUIV_DIR)/inputs/$(EQUIV_STAGE).v: $(BUILD)/$(EQUIV_STAGE).odb flow/tpd/netlist.tcl flow/tpd/setup.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	BUILD_DIR=$(BUILD) NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$@ NETLIST_REMOVE_PORTS="scan_out*" \
		$(PNR) flow/tpd/netlist.tcl > $(BUILD)/logs/$(EQUIV_STAGE)_netlist.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/$(EQUIV_STAGE)_netlist.log; exit 1)

include tools/equivalence.mk

equivalence: $(EQUIV_DIR)/$(EQUIV_STAGE).pass

# The proof seen failing on bad inputs: the same job must end with a difference on two copies of the final
# netlist, one with the output buffer of out_valid replaced by an inverter and one with the D inputs of the
# in_ready and out_valid registers swapped. The swap shows within a few ticks of the reset. A swap of two out_data
# registers shows only once a frame has been decoded, far deeper than the search reaches, and stays undecided.
EQUIV_FAULT_DIR := $(BUILD)/equivalence_fault
EQUIV_FAULTS := inverted swapped
.PHONY: equivalence-fault

equivalence-fault: flow/scripts/plant_netlist_fault.py
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=6_final
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/inputs
	cp $(EQUIV_DIR)/inputs/ref.v $(EQUIV_DIR)/inputs/ref.v.boxes $(EQUIV_FAULT_DIR)/inputs/
	python3 flow/scripts/plant_netlist_fault.py --invert-output out_valid $(EQUIV_DIR)/inputs/6_final.v \
		$(EQUIV_FAULT_DIR)/inputs/6_final_inverted.v
	python3 flow/scripts/plant_netlist_fault.py --swap-registers in_ready out_valid $(EQUIV_DIR)/inputs/6_final.v \
		$(EQUIV_FAULT_DIR)/inputs/6_final_swapped.v
	for fault in $(EQUIV_FAULTS); do \
		$(MAKE) --no-print-directory -o $(EQUIV_FAULT_DIR)/inputs/ref.v -o $(EQUIV_FAULT_DIR)/inputs/6_final_$$fault.v \
			$(EQUIV_FAULT_DIR)/6_final_$$fault.differs EQUIV_DIR=$(EQUIV_FAULT_DIR) EQUIV_STAGE=6_final_$$fault \
			|| exit 1; \
	done
	@echo "equivalence-fault: the proof found both planted differences"

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

# PORT CHECKS
.PHONY: port-check-sky130 port-check-ihp

port-check-sky130:
	bash scripts/port_check_sky130.sh $(BUILD)

port-check-ihp: $(BUILD)/3_place.odb $(BUILD)/sky130/tpd.v
	python3 scripts/port_check_ihp.py --build $(BUILD)

# PICTURE FOR THE README
# runs/placed.png shows the placed block by unit, at 5 um a pixel: engine 0 blue, engine 1 orange, the south band
# green, SRAMs grey, stream pins red and the other pins yellow.
.PHONY: placed-picture unit-area pin-table
placed-picture: $(BUILD)/3_place.odb flow/scripts/placed_picture.py
	python3 flow/scripts/placed_picture.py $(BUILD)/3_place.def runs/placed.png --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# SIZE BY UNIT AND PIN TABLE
# Cells, area, flops and clock gates of each unit of the synthesized netlist, and the integration notes' pin table
unit-area: $(BUILD)/1_synth.v
	python3 scripts/unit_area.py --netlist $<

pin-table: $(BUILD)/6_final.odb
	python3 scripts/pin_table.py --def $(BUILD)/6_final.def

# CHIP FEED
# Sign-off feeds each supply only where the chip's TopMetal2 straps cross the block's TopMetal1 straps of that net.
# The pitch of one net's straps and the centre of the lowest VDD strap are the chip's, as the integration notes
# give them; VSS lies half a pitch above VDD.
CHIP_STRAP_PITCH := 664.7
CHIP_STRAP_FIRST_VDD := 27.46
.PHONY: power-sources
power-sources: $(BUILD)/6_final.odb flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py --def $(BUILD)/6_final.def --pitch $(CHIP_STRAP_PITCH) \
		--first-vdd $(CHIP_STRAP_FIRST_VDD) --toml signoff/tpd.toml

# The release's layout picture (runs/layout-1.2.png) is this target's output, drawn from the final DEF at 5 um a pixel.
LAYOUT_PICTURE ?= runs/layout-1.3.png
layout-picture: $(BUILD)/6_final.odb flow/tpd/image.tcl
	BUILD_DIR=$(BUILD) IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$(LAYOUT_PICTURE) IMAGE_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/tpd/image.tcl > $(BUILD)/logs/layout_picture.log 2>&1

# SIGN-OFF
# The whole block from its sources to the GDS and its views, the sign-off command with the release bars, and the
# project's own checks. It runs outside CI; signoff/pending lists what it still finds open. Every step runs even when an earlier one fails, and the target
# fails if any did. SIGNOFF_ARGS passes further options to the sign-off command (--record renews runs/signoff.csv).
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(BUILD)/6_final.gds views timing-report reset-report
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed; $$*"; }; \
	run signoff run signoff/tpd.toml --release -j 2 --out build/signoff/tpd $(SIGNOFF_ARGS); \
	run $(VIEWS_CHECK); \
	run $(MAKE) --no-print-directory check-views-fault; \
	run $(MAKE) --no-print-directory -o $(BUILD)/6_final.odb equivalence-fault; \
	run bash scripts/check_loop.sh; \
	run bash tools/check_xprop.sh; \
	run bash tools/clock_gate_bench.sh; \
	run bash tools/access_bench_fault.sh; \
	run python3 flow/scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/3_place.def; \
	run python3 flow/scripts/check_stage.py --build $(BUILD) --pending signoff/pending; \
	run python3 flow/scripts/check_clock.py --build $(BUILD); \
	run python3 flow/scripts/compare_signoff.py --signoff build/signoff/tpd/report.json --reports $(BUILD)/reports \
		--stage 6_final.open; \
	run bash tools/scan_shift.sh $(BUILD)/6_final.v; \
	run bash scripts/port_check_sky130.sh $(BUILD); \
	run python3 scripts/port_check_ihp.py --build $(BUILD); \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

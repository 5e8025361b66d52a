NUM_THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS PDK_ROOT FLOW_HOME

BUILD := build/tpd
SDC_FILES := constraints/tpd_func.sdc constraints/tpd_shift.sdc

include tools/tools.mk

# The RTL list is design.json's, with the IHP kit's wrappers; the sky130 reference takes the same list with its own.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SKY130_RTL_FILES := $(subst rtl/ihp/,rtl/sky130/,$(RTL_FILES))

.PHONY: all synth synth-sky130 floorplan pdn place image check-floorplan signoff-early clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
synth-sky130: $(BUILD)/sky130/tpd.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
image: $(BUILD)/3_place.png

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. Its stamp lists their checksums and is written
# only when these differ, so a file that is touched or rebuilt alike does not count.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a layout stage: $(1) is the script in flow/tpd, $(2) the database it writes.
define layout_stage
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) $(PNR) flow/tpd/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || (tail -20 $(BUILD)/logs/$(2).log; exit 1)
	@test -f $(BUILD)/$(2).odb
endef

FLOW_COMMON := flow/tpd/setup.tcl flow/lib/stage.tcl tools/tools.mk $(SDC_FILES)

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
$(BUILD)/stamps/3_place: $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/tpd/place.tcl flow/tpd/stitch.tcl FORCE
	$(stamp)

$(BUILD)/3_place.odb: $(BUILD)/stamps/3_place
	$(call layout_stage,place,3_place)

# PICTURE AND CHECKS
# The picture is drawn by OpenROAD from the DEF.
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/tpd/image.tcl
	BUILD_DIR=$(BUILD) IMAGE_DEF=$(BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/tpd/image.tcl > $(BUILD)/logs/3_place_image.log 2>&1

check-floorplan: $(BUILD)/3_place.odb
	python3 flow/scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/3_place.def

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/tpd.toml --early $(BUILD)/3_place.def

clean:
	rm -rf $(BUILD)

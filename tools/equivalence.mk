# EQUIVALENCE
# eqcheck compares the netlist of a layout stage with a reference that gatesyn writes from the RTL. It refuses a
# path through a symbolic link and inputs in its own folder, so it runs in the real folder with the inputs one
# below. Only exit 0 is a pass; a run out of budget ends with 2. A proof of the final netlist takes about 80 s on
# four threads, and the budget leaves room for a slower machine.
EQUIV_WALL_S ?= 300
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

$(EQUIV_DIR)/inputs/ref.v: $(RTL_FILES) design.json tools/equivalence.mk
	@mkdir -p $(@D) $(BUILD)/logs
	$(SYNTH) ref --top tpd $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --threads $(NUM_THREADS) \
		--findings $(EQUIV_DIR)/inputs/ref.findings -o $@ $(RTL_FILES) > $(BUILD)/logs/equivalence_ref.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/equivalence_ref.log; exit 1)

$(EQUIV_DIR)/$(EQUIV_STAGE).yaml: tools/equivalence.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	sed -e 's|@NETLIST@|$(EQUIV_STAGE).v|' -e 's|@STAGE@|$(EQUIV_STAGE)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
		-e 's|@THREADS@|$(NUM_THREADS)|' -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|" -e 's|,]|]|' \
		tools/equivalence.yaml > $@

$(EQUIV_DIR)/$(EQUIV_STAGE).pass: $(EQUIV_DIR)/$(EQUIV_STAGE).yaml $(EQUIV_DIR)/inputs/ref.v $(EQUIV_DIR)/inputs/$(EQUIV_STAGE).v
	@rm -f $@
	cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && \
		$(EQUIV) --config $(EQUIV_STAGE).yaml > $(EQUIV_STAGE).out 2>&1; status=$$?; \
		echo "exit $$status after $$(( $$(date +%s) - start )) s" > $(EQUIV_STAGE).time; \
		tail -1 $(EQUIV_STAGE).out; cat $(EQUIV_STAGE).time; test $$status -eq 0
	grep -h 'Verdict' $(EQUIV_DIR)/$(EQUIV_STAGE).out | sed 's/.*Verdict: //' > $@

# The same job on a netlist with a planted fault, where only the verdict of a difference passes (exit 1): a
# proof, no answer, a crash or a run out of budget fails.
$(EQUIV_DIR)/$(EQUIV_STAGE).differs: $(EQUIV_DIR)/$(EQUIV_STAGE).yaml $(EQUIV_DIR)/inputs/ref.v \
		$(EQUIV_DIR)/inputs/$(EQUIV_STAGE).v
	@rm -f $@
	cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && \
		$(EQUIV) --config $(EQUIV_STAGE).yaml > $(EQUIV_STAGE).out 2>&1; status=$$?; \
		echo "exit $$status after $$(( $$(date +%s) - start )) s" > $(EQUIV_STAGE).time; \
		tail -1 $(EQUIV_STAGE).out; cat $(EQUIV_STAGE).time; test $$status -eq 1
	grep -h 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/$(EQUIV_STAGE).out | sed 's/.*Verdict: //' > $@
	@test -s $@

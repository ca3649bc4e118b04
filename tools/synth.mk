# synthesis: one netlist a level, the slice first, the top with the slice as a black box
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

SYNTH_ENV = SS_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF="$(TECH_LEF)" \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

SYNTH_FILES_plu_slice ?= $(SLICE_RTL_FILES)
SYNTH_FILES_yuma_plu ?= $(RTL_FILES)

define synth_rule
$(BUILD)/$(1)/synth/$(1).v: $$(call content,tools/synth.tcl $$(SYNTH_FILES_$(1)) $$(call sdc_file,$(1)_func) constraints/environment.sdc)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	@echo "synthesis of $(1) in $$(@D)"
	@$(SYNTH_ENV) SYNTH_FILES="$$(SYNTH_FILES_$(1))" SYNTH_SDC=$$(call sdc_file,$(1)_func) $(GATESYN) --run-record $$(@D)/synth.run.json \
		tools/synth.tcl $(1) $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $$(@D)/synth.log
	@cat $$(@D)/counts.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

.PHONY: synth
synth: $(foreach level,$(LEVELS),synth-$(level))

# equivalence of the placed slice with its RTL
# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with its inputs one level below. Scan is compared in the
# functional mode: scan_en and test_mode are held low and scan_out, which the chains
# drive in the layout and the RTL ties low, is taken off both sides.
EQUIV_DIR = $(shell readlink -f $(BUILD))/plu_slice/equiv
EQUIV_NETLIST ?= $(BUILD)/plu_slice/place/3_gpl.v
equiv_comma := ,
equiv_libs = $(subst $() $(),$(equiv_comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))

.PHONY: equiv-plu_slice
equiv-plu_slice: $(EQUIV_NETLIST) $(BUILD)/plu_slice/synth/plu_slice.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top plu_slice $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(SYNTH_FILES_plu_slice) \
		> $(EQUIV_DIR)/reference.log 2>&1 || (cat $(EQUIV_DIR)/reference.log; exit 1)
	perl -0pe 's/(module plu_slice\s*\([^;]*?),\s*scan_out\s*\)/$$1)/; s/(module plu_slice\s*\([^;]*?)\bscan_out\s*,/$$1/;' \
		-e 's/\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/placed.v
	cp -r $(BUILD)/plu_slice/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/placed.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: plu_slice" \
		"verilog_design2_top: plu_slice" \
		"liberty_files: [$(equiv_libs)]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk]" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"ignored_cells: [TAPCELL*, FILLER*, DECAP*]" \
		"hints: ['in/stages']" \
		"threads: 4" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

# hand-off folder: every view that chip integration takes, with its manifest
# The release's views and folders are chosen in timing.mk. The slices' views
# are release 1.0's in releases 1.0 and 1.1, and the variant's own in releases
# 1.2 and 1.3.
HANDOFF_WORK := $(BUILD)/$(HANDOFF_NAME)_work
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_RUN = $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -no_init -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_SCRIPT = $(HANDOFF_PYTHON) scripts/handoff_manifest.py
# HANDOFF_UNIT_VIEWS=no leaves out the unit's LEF and Liberty and their checks, for trials only
HANDOFF_UNIT_VIEWS ?= yes
HANDOFF_BUILDS ?= final-plu_slice abstract-plu_slice $(RELEASE_TOP_TARGET) $(if $(filter 1.4,$(RELEASE)),check-masks)

# constraints by mode and corner
# A written SDC names the corner's library in its driving cells, so each corner
# gets its own. The slice's come from its routed database, and the top's from
# both levels linked, as the top's database holds the slices as abstracts.
HANDOFF_CORNERS := slow fast
HANDOFF_SDCS = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc)))

sdc_inputs_plu_slice = flow/common/write_sdc.tcl flow/common/open.tcl $(if $(VARIANT),$(VARIANT_SCRIPTS))
sdc_inputs_yuma_plu = flow/yuma_plu/write_sdc.tcl scripts/flat_open.tcl
sdc_views_plu_slice = $(SLICE_FINAL)/plu_slice.def
sdc_views_yuma_plu = $(SLICE_FINAL)/plu_slice.def $(RELEASE_TOP_FINAL)/yuma_plu.def
sdc_env_plu_slice = $(SLICE_ENV) SPEF=$(SLICE_FINAL)/plu_slice.spef
sdc_env_yuma_plu = FLAT_CLOCKS=propagated SLICE_NETLIST=$(SLICE_FINAL)/plu_slice.v \
	TOP_NETLIST=$(RELEASE_TOP_FINAL)/yuma_plu.v SLICE_SPEF=$(SLICE_FINAL)/plu_slice.spef \
	TOP_SPEF=$(RELEASE_TOP_FINAL)/yuma_plu.spef

define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc: $$(call content,$$(sdc_inputs_$(1)) $$(call sdc_file,$(1)_$(2)) \
		constraints/environment.sdc) $$(sdc_views_$(1))
	mkdir -p $$(@D)/logs
	$$(sdc_env_$(1)) LIBS="$$(call flat_libs,$(3))" SDC=$$(call sdc_file,$(1)_$(2)) SDC_OUT=$$@ \
		$$(HANDOFF_RUN) -log $$(@D)/logs/$(1)_$(2)_$(3).log $$(firstword $$(sdc_inputs_$(1))) > /dev/null
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# flat netlist
$(HANDOFF_WORK)/yuma_plu.v: $(RELEASE_TOP_FINAL)/yuma_plu.v $(SLICE_FINAL)/plu_slice.v
	mkdir -p $(@D)
	cat $^ > $@

# equivalence of the flat netlist with the RTL
# The slice's module is proved once, and the top's with plu_slice as a box at
# its pins, so the two jobs cover all eight instances at the size of one level
# each. Scan is held off as in equiv-plu_slice, and scan_out leaves both sides.
# Releases 1.1 and 1.2 are proved against the patched RTL. Release 1.1's top
# holds release 1.0's gates and the new cones of the patched synthesis, so
# both syntheses give hints. Releases 1.2 and 1.3 synthesized the patched RTL
# afresh, so their own synthesis gives them.
HANDOFF_EQUIV_DIR = $(shell readlink -f $(BUILD))/$(HANDOFF_NAME)_work/equiv
ifeq ($(RELEASE),1.0)
handoff_equiv_rtl_plu_slice = $(SLICE_RTL_FILES)
handoff_equiv_rtl_yuma_plu = $(RTL_FILES)
handoff_equiv_hints_yuma_plu = $(BUILD)/yuma_plu/synth
HANDOFF_EQUIV_INPUTS := $(BUILD)/yuma_plu/synth/yuma_plu.v
else
handoff_equiv_rtl_plu_slice = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SLICE_RTL_FILES))
handoff_equiv_rtl_yuma_plu = $(ECO_RTL_FILES)
ifneq ($(filter 1.2 1.3,$(RELEASE)),)
handoff_equiv_hints_yuma_plu = $(BUILD)/yuma_plu/synth
HANDOFF_EQUIV_INPUTS := $(ECO_SOURCE)/applied $(BUILD)/yuma_plu/synth/yuma_plu.v
else ifeq ($(RELEASE),1.4)
# release 1.4's top is the base's gates with the patch on spares, proved
# against release 1.4's RTL
handoff_equiv_rtl_yuma_plu = $(METAL_ECO_RTL_FILES)
handoff_equiv_hints_yuma_plu = $(METAL_ECO_SYNTH) $(BUILD)/yuma_plu/synth
HANDOFF_EQUIV_INPUTS = $(METAL_ECO_SOURCE)/applied $(METAL_ECO_SYNTH)/yuma_plu.v $(BUILD)/yuma_plu/synth/yuma_plu.v
else
handoff_equiv_hints_yuma_plu = $(ECO_DIR)/synth $(BUILD)/yuma_plu/synth
HANDOFF_EQUIV_INPUTS := $(ECO_SOURCE)/applied $(ECO_DIR)/synth/yuma_plu.v
endif
endif
handoff_equiv_hints_plu_slice = $(BUILD)/plu_slice/synth
handoff_equiv_box_yuma_plu = --blackbox plu_slice
handoff_hint_name = in/stages_$(notdir $(patsubst %/synth,%,$(1)))
HANDOFF_EQUIV_LIBS = $(SS_LIBS) $(MACRO_LIBS)
HANDOFF_EQUIV_THREADS ?= 4
HANDOFF_EQUIV_WALL ?= 3600

$(HANDOFF_WORK)/equiv/%.pass: $(HANDOFF_WORK)/yuma_plu.v $(BUILD)/plu_slice/synth/plu_slice.v $(HANDOFF_EQUIV_INPUTS)
	rm -rf $(HANDOFF_EQUIV_DIR)/$* $@
	mkdir -p $(HANDOFF_EQUIV_DIR)/$*/in
	$(GATESYN) ref --top $* $(handoff_equiv_box_$*) $(foreach lib,$(HANDOFF_EQUIV_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(HANDOFF_EQUIV_DIR)/$*/in/reference.v $(handoff_equiv_rtl_$*) \
		> $(HANDOFF_EQUIV_DIR)/$*/reference.log 2>&1 || (cat $(HANDOFF_EQUIV_DIR)/$*/reference.log; exit 1)
	perl -ne 'print if /^module $*\b/ .. /^endmodule/' $< \
		| perl -0pe 's/(module $*\s*\([^;]*?),\s*scan_out\s*\)/$$1)/; s/(module $*\s*\([^;]*?)\bscan_out\s*,/$$1/;' \
		-e 's/\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;/wire$$1 scan_out;/' > $(HANDOFF_EQUIV_DIR)/$*/in/netlist.v
	test $$(grep -c '^module ' $(HANDOFF_EQUIV_DIR)/$*/in/netlist.v) -eq 1
	$(foreach hints,$(handoff_equiv_hints_$*),cp -r $(hints)/stages $(HANDOFF_EQUIV_DIR)/$*/$(call handoff_hint_name,$(hints)) &&) true
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: $*" \
		"verilog_design2_top: $*" \
		"liberty_files: [$(subst $() $(),$(equiv_comma) ,$(foreach lib,$(HANDOFF_EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk]" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"ignored_cells: [TAPCELL*, FILLER*, DECAP*]" \
		"hints: [$(subst $() $(),$(equiv_comma) ,$(foreach hints,$(handoff_equiv_hints_$*),'$(call handoff_hint_name,$(hints))'))]" \
		"threads: $(HANDOFF_EQUIV_THREADS)" \
		"budget_wall_s: $(HANDOFF_EQUIV_WALL)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		> $(HANDOFF_EQUIV_DIR)/$*/job.yaml
	cd $(HANDOFF_EQUIV_DIR)/$* && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; echo "equivalence of $* in the flat netlist: exit $$status"; exit $$status
	touch $@

.PHONY: handoff-equiv
handoff-equiv: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/equiv/$(level).pass)

# folder content: name, level, the target that built it, source
handoff_view = --view $(1) $(2) $(3) $(4)
HANDOFF_VIEWS = \
	$(call handoff_view,yuma_plu.gds,yuma_plu,$(RELEASE_TOP_TARGET),$(RELEASE_TOP_FINAL)/yuma_plu.gds) \
	$(if $(filter yes,$(HANDOFF_UNIT_VIEWS)),\
		$(call handoff_view,yuma_plu.lef,yuma_plu,unit-views,$(UNIT_DIR)/yuma_plu.lef) \
		$(foreach corner,$(ABSTRACT_CORNERS),\
			$(call handoff_view,yuma_plu_$(corner).lib,yuma_plu,unit-views,$(UNIT_DIR)/yuma_plu_$(corner).lib))) \
	$(call handoff_view,yuma_plu.v,yuma_plu+plu_slice,handoff,$(HANDOFF_WORK)/yuma_plu.v) \
	$(call handoff_view,yuma_plu.spef,yuma_plu,$(RELEASE_TOP_TARGET),$(RELEASE_TOP_FINAL)/yuma_plu.spef) \
	$(call handoff_view,plu_slice.spef,plu_slice,final-plu_slice,$(SLICE_FINAL)/plu_slice.spef) \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_view,$(level)_$(mode)_$(corner).sdc,$(level),handoff,$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc)))) \
	$(call handoff_view,plu_slice.lef,plu_slice,abstract-plu_slice,$(SLICE_ABSTRACT)/plu_slice.lef) \
	$(foreach corner,$(ABSTRACT_CORNERS),\
		$(call handoff_view,plu_slice_$(corner).lib,plu_slice,abstract-plu_slice,$(SLICE_ABSTRACT)/plu_slice_$(corner).lib)) \
	$(call handoff_view,budgets.rst,plu_slice,doc,doc/budgets.rst) \
	$(call handoff_view,bus_plan.rst,yuma_plu,doc,doc/bus_plan.rst) \
	$(call handoff_view,bus_plan.txt,yuma_plu,bus-plan,$(RELEASE_FLAT_DIR)/bus_plan.txt) \
	$(if $(filter 1.3 1.4,$(RELEASE)),\
		$(call handoff_view,plu_slice.spares.csv,plu_slice,final-plu_slice,$(SLICE_FINAL)/plu_slice.spares.csv) \
		$(call handoff_view,yuma_plu.spares.csv,yuma_plu,$(RELEASE_TOP_TARGET),$(RELEASE_TOP_FINAL)/yuma_plu.spares.csv)) \
	$(if $(filter 1.4,$(RELEASE)),\
		$(call handoff_view,masks.txt,yuma_plu,check-masks,$(METAL_ECO_DIR)/masks.txt))

# clock periods that every SDC of the folder must give, by level and mode
# A longer period than the release's only adds slack, so the folder's flat
# timing alone would pass an SDC of the wrong release.
HANDOFF_SHIFT_PERIOD := 10000
HANDOFF_PERIODS = $(foreach level,$(LEVELS),--period $(level)_func clk $(RELEASE_CLOCK_PERIOD) \
	--period $(level)_shift clk $(HANDOFF_SHIFT_PERIOD)) --period yuma_plu_func axi_clk $(RELEASE_AXI_PERIOD)

HANDOFF_SOURCES = $(HANDOFF_SDCS) \
	$(HANDOFF_WORK)/yuma_plu.v $(foreach level,$(LEVELS),$(HANDOFF_WORK)/equiv/$(level).pass)

# The build's own flat timing comes first: its bus plan tables go into the
# folder, and its figures are what the folder's must repeat.
.PHONY: handoff-folder handoff-check handoff-timing handoff-bad handoff
handoff-folder: $(HANDOFF_BUILDS) $(if $(filter yes,$(HANDOFF_UNIT_VIEWS)),unit-views)
	$(MAKE) $(HANDOFF_SOURCES)
	$(MAKE) flat-timing bus-plan FLAT_VIEWS=$(RELEASE_VIEWS) FLAT_DIR=$(RELEASE_FLAT_DIR)
	$(HANDOFF_SCRIPT) collect --out $(HANDOFF_DIR) $(HANDOFF_VIEWS)

handoff-check:
	$(HANDOFF_SCRIPT) check --dir $(HANDOFF_DIR) $(HANDOFF_VIEWS) $(HANDOFF_PERIODS)

# flat timing on the folder's files, then the same table as from the build's views
HANDOFF_FLAT_DIR = $(BUILD)/flat/$(HANDOFF_NAME)
handoff-timing:
	$(MAKE) flat-timing FLAT_VIEWS=handoff HANDOFF_DIR=$(HANDOFF_DIR) FLAT_DIR=$(HANDOFF_FLAT_DIR)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		build=$(RELEASE_FLAT_DIR)/$$run/summary.txt; folder=$(HANDOFF_FLAT_DIR)/$$run/summary.txt; \
		if [ ! -s $$build ] || [ ! -s $$folder ]; then echo "$$run: no figures to compare"; failed=1; \
		elif ! cmp -s $$build $$folder; then \
			echo "$$run differs from the build's views:"; cat $$build $$folder; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "flat timing of the release $(RELEASE) folder repeats the build's figures"; \
	exit $$failed

# Each case edits a copy of the folder, and passes only if every read-back
# that it names (check, timing) rejects the copy. Timing runs one mode and
# corner to save time.
HANDOFF_CASES := $(call release_cases,tests/cases/handoff,*.case)
HANDOFF_BAD_MODE ?= func
HANDOFF_BAD_CORNER ?= slow
# The timing read-back's make is named through a variable, so that make -n
# prints the loop and does not run it, as the loop writes the bad copies.
HANDOFF_BAD_MAKE = $(MAKE)
handoff-bad:
	@failed=0; \
	for case in $(HANDOFF_CASES); do \
		copy=$(HANDOFF_WORK)/bad/$$(basename $$case .case); \
		$(HANDOFF_SCRIPT) bad --dir $(HANDOFF_DIR) --to $$copy --case $$case > /dev/null || { failed=1; continue; }; \
		for readback in $$(sed -n 's/^reject //p' $$case); do \
			if [ $$readback = check ]; then \
				output=$$($(HANDOFF_SCRIPT) check --dir $$copy --skip-gds $(HANDOFF_VIEWS) $(HANDOFF_PERIODS) 2>&1); status=$$?; \
				found=$$(echo "$$output" | grep -m1 '^FAIL '); \
			else \
				output=$$($(HANDOFF_BAD_MAKE) --no-print-directory flat-timing FLAT_VIEWS=handoff HANDOFF_DIR=$$copy \
					FLAT_DIR=$$copy.flat FLAT_MODES=$(HANDOFF_BAD_MODE) FLAT_CORNERS=$(HANDOFF_BAD_CORNER) 2>&1); \
				status=$$?; found=$$(echo "$$output" | grep -m1 -E 'FAIL|did not run|No rule to make'); \
			fi; \
			if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
				echo "$$readback rejected $$case: $$(echo "$$found" | cut -c1-150)"; \
			else \
				echo "$$readback accepted $$case (exit $$status)"; echo "$$output" | tail -3; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# whole hand-off: the folder, then every read-back, each run even when one before fails
UNIT_CHECKS := check-unit-lef check-unit-lef-bad check-unit-model check-unit-model-bad
handoff:
	$(MAKE) handoff-folder
	@failed=""; \
	for step in handoff-check handoff-timing $(if $(filter yes,$(HANDOFF_UNIT_VIEWS)),$(UNIT_CHECKS)) handoff-bad; do \
		echo "== $$step"; \
		$(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off steps that failed:$$failed"; exit 1; fi; \
	echo "every hand-off step passed"

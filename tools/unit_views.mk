# views of the whole unit for chip integration: the router writes the LEF and
# one Liberty view a corner from the routed top, each in a session of its own
UNIT_THREADS ?= 4
UNIT_RUN = $(LAYPNR) -threads $(UNIT_THREADS) -no_splash -no_init -exit
UNIT_DIR ?= $(RELEASE_UNIT_DIR)
UNIT_SCRIPTS := flow/yuma_plu/unit_views.tcl flow/common/open.tcl $(TOP_SDC) constraints/environment.sdc \
	$(if $(VARIANT),$(VARIANT_SCRIPTS))

# The views script opens its stage by the name 6_route, so the release's
# routed top is linked under that name in a folder of its own.
unit_database = mkdir -p $(UNIT_DIR)/database && ln -sfn $(abspath $(RELEASE_TOP_DB)) $(UNIT_DIR)/database/6_route.odb
UNIT_ENV = $(TOP_ENV) RESULTS_DIR=$(UNIT_DIR)/database

$(UNIT_DIR)/yuma_plu.lef: $(call content,$(UNIT_SCRIPTS)) $(RELEASE_TOP_DB) $(SLICE_ABSTRACT)/plu_slice.lef
	mkdir -p $(@D)/logs
	$(unit_database)
	$(UNIT_ENV) UNIT_DIR=$(@D) UNIT_VIEW=lef $(UNIT_RUN) -log $(@D)/logs/lef.log flow/yuma_plu/unit_views.tcl

# the slices are timed through their own abstract of the same corner
$(UNIT_DIR)/yuma_plu_%.lib: $(call content,$(UNIT_SCRIPTS)) $(RELEASE_TOP_DB) $(RELEASE_TOP_FINAL)/yuma_plu.spef \
		$(SLICE_ABSTRACT)/plu_slice.lef $(SLICE_ABSTRACT)/plu_slice_%.lib
	mkdir -p $(@D)/logs
	$(unit_database)
	$(UNIT_ENV) LIBS="$(call abstract_libs,$*) $(SLICE_ABSTRACT)/plu_slice_$*.lib" FINAL_DIR=$(RELEASE_TOP_FINAL) \
		UNIT_DIR=$(@D) UNIT_VIEW=$* $(UNIT_RUN) -log $(@D)/logs/$*.log flow/yuma_plu/unit_views.tcl

UNIT_VIEWS := $(UNIT_DIR)/yuma_plu.lef $(foreach corner,$(ABSTRACT_CORNERS),$(UNIT_DIR)/yuma_plu_$(corner).lib)

.PHONY: unit-views
unit-views: $(UNIT_VIEWS)

# LEF against the routed DEF
# outline of the RTL freeze, and the bumps that the integration notes assume
UNIT_OUTLINE := 477.792 228.96
UNIT_BUMPS := --vdd-bump-x 7.2 --vss-bump-x 29.0 --bump-y 25 --bump-pitch 50
CHECK_UNIT_LEF = $(PYTHON) scripts/check_unit_lef.py --lef $(UNIT_DIR)/yuma_plu.lef \
	--def $(RELEASE_TOP_FINAL)/yuma_plu.def --outline $(UNIT_OUTLINE) $(UNIT_BUMPS)
UNIT_CASES_DIR := tests/cases/unit_views
UNIT_LEF_CASES := $(call release_cases,$(UNIT_CASES_DIR),lef_*.case)

.PHONY: check-unit-lef check-unit-lef-bad
check-unit-lef: $(UNIT_DIR)/yuma_plu.lef $(RELEASE_TOP_FINAL)/yuma_plu.def
	$(CHECK_UNIT_LEF)

# passes only if the check rejects every bad case
check-unit-lef-bad: check-unit-lef
	@failed=0; \
	for case in $(UNIT_LEF_CASES); do \
		output=$$($(CHECK_UNIT_LEF) --case $$case 2>&1); status=$$?; \
		if [ $$status -eq 1 ] && echo "$$output" | grep -q '^FAIL '; then \
			echo "rejected $$case: $$(echo "$$output" | grep -m1 '^FAIL ')"; \
		else \
			echo "accepted $$case (exit $$status)"; echo "$$output" | tail -3; failed=1; \
		fi; \
	done; \
	exit $$failed

# model against flat timing
# The flat sessions load both levels as flat timing does, from the release's
# views, and give each port group's slack and the reference arrivals that the
# port budgets count from. The parent sessions time one instance of the unit's
# views with the same budgets and compare. Setup is compared at the slow
# corner, hold at the fast.
UNIT_CHECK_DIR := $(UNIT_DIR)_check
UNIT_CHECK_CORNERS := slow fast
UNIT_MODEL_CASES := $(call release_cases,$(UNIT_CASES_DIR),model_*.case)

# Both sides must time the release's own clock periods.
UNIT_PERIODS = CLOCK_PERIODS="clk $(RELEASE_CLOCK_PERIOD) axi_clk $(RELEASE_AXI_PERIOD)"
UNIT_FLAT_ENV = $(FLAT_ENV) FLAT_CLOCKS=propagated SDC=$(TOP_SDC) $(UNIT_PERIODS)
UNIT_PARENT_ENV = TECH_LEF="$(TECH_LEF)" UNIT_LEF=$(UNIT_DIR)/yuma_plu.lef PARENT_SDC=$(call sdc_file,yuma_plu_parent) \
	$(UNIT_PERIODS)

# A session that fails leaves no result file, and the comparison fails for it.
define unit_flat_session
-mkdir -p $(UNIT_CHECK_DIR)/flat_$(1) && rm -f $(UNIT_CHECK_DIR)/flat_$(1)/*.csv && \
	$(UNIT_FLAT_ENV) SIDE=flat CORNER=$(1) LIBS="$(call flat_libs,$(1))" \
	SLICE_SPEF=$(call flat_slice_spef,$(1)) TOP_SPEF=$(call flat_top_spef,$(1)) \
	REPORT_DIR=$(UNIT_CHECK_DIR)/flat_$(1) $(UNIT_RUN) -log $(UNIT_CHECK_DIR)/flat_$(1)/session.log \
	scripts/unit_model_timing.tcl > /dev/null || tail -3 $(UNIT_CHECK_DIR)/flat_$(1)/session.log

endef

# $(1) corner, $(2) run folder, $(3) bad case or nothing
define unit_parent_session
-mkdir -p $(2) && rm -f $(2)/compare.txt && \
	$(UNIT_PARENT_ENV) SIDE=parent CORNER=$(1) LIBS="$(call abstract_libs,$(1))" \
	UNIT_LIB_DIR=$(UNIT_DIR) FLAT_DIR=$(UNIT_CHECK_DIR)/flat_$(1) CASE=$(3) REPORT_DIR=$(2) \
	$(UNIT_RUN) -log $(2)/session.log scripts/unit_model_timing.tcl > /dev/null || tail -3 $(2)/session.log

endef

define unit_compare_table
failed=0; \
for corner in $(UNIT_CHECK_CORNERS); do \
	if [ -s $(1)/$$corner/compare.txt ]; then cat $(1)/$$corner/compare.txt; \
	else echo "FAIL $$corner: the parent session gave no result, see $(1)/$$corner"; failed=1; fi; \
	if grep -q '^FAIL' $(1)/$$corner/compare.txt 2>/dev/null; then failed=1; fi; \
done
endef

.PHONY: unit-check-flat check-unit-model check-unit-model-bad
unit-check-flat: scripts/unit_model_timing.tcl $(FLAT_INPUTS)
	$(foreach corner,$(UNIT_CHECK_CORNERS),$(call unit_flat_session,$(corner)))

check-unit-model: $(UNIT_VIEWS) $(call sdc_file,yuma_plu_parent)
	$(MAKE) unit-check-flat FLAT_VIEWS=$(RELEASE_VIEWS)
	$(foreach corner,$(UNIT_CHECK_CORNERS),$(call unit_parent_session,$(corner),$(UNIT_CHECK_DIR)/model/$(corner),))
	@$(call unit_compare_table,$(UNIT_CHECK_DIR)/model); exit $$failed

# Passes only if the check writes a FAIL line for every bad case, at one
# corner at least. A session that stops without a result does not count.
check-unit-model-bad: check-unit-model
	$(foreach case,$(UNIT_MODEL_CASES),$(foreach corner,$(UNIT_CHECK_CORNERS),\
		$(call unit_parent_session,$(corner),$(UNIT_CHECK_DIR)/$(basename $(notdir $(case)))/$(corner),$(case))))
	@failed=0; \
	for case in $(UNIT_MODEL_CASES); do \
		name=$$(basename $$case .case); \
		found=$$(cat $(UNIT_CHECK_DIR)/$$name/*/compare.txt 2>/dev/null | grep -m1 '^FAIL '); \
		if [ -n "$$found" ]; then \
			echo "rejected $$case: $$found"; \
		else \
			echo "accepted $$case"; cat $(UNIT_CHECK_DIR)/$$name/*/compare.txt 2>/dev/null | tail -3; failed=1; \
		fi; \
	done; \
	exit $$failed

# flat timing: the router times both levels linked as one design, one session a mode and corner
FLAT_THREADS ?= 4
FLAT_RUN = $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -no_init -exit

# release whose views the hand-off folder takes
# Release 1.1 is the ECO's routed top on release 1.0's slices. RELEASE=1.0
# builds the frozen release's folder beside it. Release 1.2 is grade 900 and
# release 1.3 the base with spare cells, each with both levels built again from
# release 1.1's sources, in the variant's own folder.
release_of_variant = $(if $(filter 900,$(1)),1.2,$(if $(filter spare,$(1)),1.3))
RELEASE ?= $(or $(call release_of_variant,$(VARIANT)),1.1)
ifeq ($(RELEASE),1.0)
RELEASE_TOP_FINAL := $(TOP_FINAL)
RELEASE_TOP_DB := $(TOP_PLACE)/6_route.odb
RELEASE_TOP_TARGET := final-yuma_plu
RELEASE_VIEWS := final
RELEASE_UNIT_DIR := $(BUILD)/yuma_plu/unit
HANDOFF_NAME ?= handoff-1.0
else ifeq ($(RELEASE),1.1)
RELEASE_TOP_FINAL := $(ECO_VIEWS)
RELEASE_TOP_DB := $(ECO_VIEWS)/yuma_plu.odb
RELEASE_TOP_TARGET := eco-$(ECO)
RELEASE_VIEWS := eco
RELEASE_UNIT_DIR := $(ECO_DIR)/unit
HANDOFF_NAME ?= handoff
else ifneq ($(filter 1.2 1.3,$(RELEASE)),)
RELEASE_TOP_FINAL := $(TOP_FINAL)
RELEASE_TOP_DB := $(TOP_PLACE)/6_route.odb
RELEASE_TOP_TARGET := final-yuma_plu
RELEASE_VIEWS := final
RELEASE_UNIT_DIR := $(BUILD)/yuma_plu/unit
HANDOFF_NAME ?= handoff-$(RELEASE)
else ifeq ($(RELEASE),1.4)
RELEASE_TOP_FINAL = $(METAL_ECO_FINAL)
RELEASE_TOP_DB = $(METAL_ECO_FINAL)/yuma_plu.odb
RELEASE_TOP_TARGET := eco-illegal_op_flag
RELEASE_VIEWS := eco
RELEASE_UNIT_DIR = $(METAL_ECO_DIR)/unit
RELEASE_FLAT_DIR = $(BUILD)/flat/illegal_op_flag
HANDOFF_NAME ?= handoff-1.4
else
$(error RELEASE is $(RELEASE), and only 1.0 to 1.4 are known)
endif
ifneq ($(VARIANT),)
ifneq ($(RELEASE),$(call release_of_variant,$(VARIANT)))
ifneq ($(VARIANT) $(RELEASE),spare 1.4)
$(error variant $(VARIANT) builds release $(call release_of_variant,$(VARIANT)), not $(RELEASE))
endif
endif
endif

# functional clock periods of the release in ps, which the read-backs expect
ifeq ($(RELEASE),1.2)
RELEASE_CLOCK_PERIOD := 1111
RELEASE_AXI_PERIOD := 2222
else
RELEASE_CLOCK_PERIOD := 1250
RELEASE_AXI_PERIOD := 2500
endif

# bad cases named $(2) in folder $(1): a variant's own case takes the place of
# release 1.0's of the same name, since a case may edit a written period
release_cases = $(strip $(foreach name,$(sort $(notdir $(wildcard $(1)/$(2) $(if $(VARIANT),$(1)/$(VARIANT)/$(2))))),\
	$(firstword $(if $(VARIANT),$(wildcard $(1)/$(VARIANT)/$(name))) $(1)/$(name))))

RELEASE_FLAT_DIR ?= $(BUILD)/flat/$(RELEASE_VIEWS)
HANDOFF_DIR ?= $(BUILD)/$(HANDOFF_NAME)

# views: place (wires estimated from placement, ideal clocks), final (the routed views of
# each level), eco (the ECO's routed top on the routed slices), signoff (the sign-off
# runs' own extraction under their --out folders) or handoff (the files of the hand-off
# folder alone)
FLAT_VIEWS ?= final
FLAT_DIR ?= $(BUILD)/flat/$(FLAT_VIEWS)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_libs = $(if $(filter slow,$(1)),$(SS_LIBS),$(FF_LIBS)) $(MACRO_LIBS)

SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/plu_slice
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/yuma_plu
signoff_corner = $(if $(filter slow,$(1)),SS,FF)

ifeq ($(FLAT_VIEWS),place)
FLAT_SLICE_NETLIST ?= $(SLICE_PLACE)/4_place.v
FLAT_TOP_NETLIST ?= $(TOP_PLACE)/4_place.v
FLAT_SLICE_DEF ?= $(SLICE_PLACE)/4_place.def
FLAT_TOP_DEF ?= $(TOP_PLACE)/4_place.def
flat_slice_spef = $(FLAT_DIR)/plu_slice.spef
flat_top_spef = $(FLAT_DIR)/yuma_plu.spef
FLAT_CLOCKS ?= ideal
else ifeq ($(FLAT_VIEWS),signoff)
FLAT_SLICE_NETLIST ?= $(SLICE_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_SLICE_DEF ?= $(SLICE_SIGNOFF_OUT)/layout/final.def
FLAT_TOP_DEF ?= $(TOP_SIGNOFF_OUT)/layout/final.def
flat_slice_spef = $(SLICE_SIGNOFF_OUT)/parasitics/$(call signoff_corner,$(1)).spef
flat_top_spef = $(TOP_SIGNOFF_OUT)/parasitics/$(call signoff_corner,$(1)).spef
FLAT_CLOCKS ?= propagated
else ifeq ($(FLAT_VIEWS),handoff)
# The hand-off netlist holds both levels in one file, and its SDC names the
# corner's library, so there is one a mode and corner. The DEFs serve the bus
# plan alone.
FLAT_SLICE_NETLIST ?= $(HANDOFF_DIR)/yuma_plu.v
FLAT_TOP_NETLIST ?= $(HANDOFF_DIR)/yuma_plu.v
FLAT_SLICE_DEF ?= $(SLICE_FINAL)/plu_slice.def
FLAT_TOP_DEF ?= $(RELEASE_TOP_FINAL)/yuma_plu.def
flat_slice_spef = $(HANDOFF_DIR)/plu_slice.spef
flat_top_spef = $(HANDOFF_DIR)/yuma_plu.spef
flat_sdc = $(HANDOFF_DIR)/yuma_plu_$(1)_$(2).sdc
FLAT_CLOCKS ?= propagated
else ifeq ($(FLAT_VIEWS),eco)
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL)/plu_slice.v
FLAT_TOP_NETLIST ?= $(ECO_VIEWS)/yuma_plu.v
FLAT_SLICE_DEF ?= $(SLICE_FINAL)/plu_slice.def
FLAT_TOP_DEF ?= $(ECO_VIEWS)/yuma_plu.def
flat_slice_spef = $(SLICE_FINAL)/plu_slice.spef
flat_top_spef = $(ECO_VIEWS)/yuma_plu.spef
FLAT_CLOCKS ?= propagated
else
# ASAP7 has one set of extraction rules, so one SPEF a level serves both corners.
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL)/plu_slice.v
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/yuma_plu.v
FLAT_SLICE_DEF ?= $(SLICE_FINAL)/plu_slice.def
FLAT_TOP_DEF ?= $(TOP_FINAL)/yuma_plu.def
flat_slice_spef = $(SLICE_FINAL)/plu_slice.spef
flat_top_spef = $(TOP_FINAL)/yuma_plu.spef
FLAT_CLOCKS ?= propagated
endif

flat_sdc ?= $(call sdc_file,yuma_plu_$(1))
FLAT_ENV = FLAT_CLOCKS=$(FLAT_CLOCKS) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST)

ifeq ($(FLAT_VIEWS),place)
# placed views: each level's wires as its placement step estimated them
$(FLAT_DIR)/plu_slice.spef: scripts/placed_parasitics.tcl $(SLICE_PLACE)/4_place.odb
	mkdir -p $(@D)/logs
	$(SLICE_ENV) LEVEL=plu_slice SPEF=$@ $(FLAT_RUN) -log $(@D)/logs/plu_slice_spef.log \
		scripts/placed_parasitics.tcl > /dev/null

$(FLAT_DIR)/yuma_plu.spef: scripts/placed_parasitics.tcl $(TOP_PLACE)/4_place.odb tools/hooks/yuma_plu_layers.tcl
	mkdir -p $(@D)/logs
	$(TOP_ENV) LEVEL=yuma_plu SPEF=$@ LAYOUT_HOOK=tools/hooks/yuma_plu_layers.tcl $(FLAT_RUN) \
		-log $(@D)/logs/yuma_plu_spef.log scripts/placed_parasitics.tcl > /dev/null
endif

FLAT_INPUTS = scripts/flat_open.tcl $(sort $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_slice_spef,$(corner)) $(call flat_top_spef,$(corner))) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_sdc,$(mode),$(corner)))))

# A session that misses or can't run still lets the others run; the table
# that follows fails for it. $(5) names another run folder and $(6) adds to
# the environment, for bad cases.
define flat_session
-mkdir -p $(FLAT_DIR)/$(or $(5),$(2)_$(3)) && rm -f $(FLAT_DIR)/$(or $(5),$(2)_$(3))/$(4) && \
	$(FLAT_ENV) $(6) MODE=$(2) CORNER=$(3) LIBS="$(call flat_libs,$(3))" SDC=$(call flat_sdc,$(2),$(3)) \
	SLICE_SPEF=$(call flat_slice_spef,$(3)) TOP_SPEF=$(call flat_top_spef,$(3)) \
	REPORT_DIR=$(FLAT_DIR)/$(or $(5),$(2)_$(3)) \
	$(FLAT_RUN) -log $(FLAT_DIR)/$(or $(5),$(2)_$(3))/$(1).log scripts/$(1).tcl > /dev/null \
	|| tail -3 $(FLAT_DIR)/$(or $(5),$(2)_$(3))/$(1).log

endef

# table of the sessions' result lines; a missing line counts as a failure
define flat_table
@failed=0; echo "$(1)"; \
for run in $(2); do \
	if [ -s $(FLAT_DIR)/$$run/$(3) ]; then cat $(FLAT_DIR)/$$run/$(3); \
	else echo "$$run: did not run, see $(FLAT_DIR)/$$run"; failed=1; fi; \
	if grep -q FAIL $(FLAT_DIR)/$$run/$(3) 2>/dev/null; then failed=1; fi; \
done; exit $$failed
endef

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing flat-clocks bus-plan
flat-timing: scripts/flat_timing.tcl $(FLAT_INPUTS)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_session,flat_timing,$(mode),$(corner),summary.txt)))
	$(call flat_table,mode   corner setup (ps)   TNS (ps)  hold (ps)   hold TNS   ends  result,$(FLAT_RUNS),summary.txt)
	@cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/shift_$(corner)/scan_enable.txt)

# clock insertion and skew need a built tree and the functional mode's clocks
flat-clocks: scripts/clock_report.tcl $(FLAT_INPUTS)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,clock_report,func,$(corner),clock.txt))
	$(call flat_table,clock latency (ps),$(foreach corner,$(FLAT_CORNERS),func_$(corner)),clock.txt)

# clock insertion and skew of the ECO's new flops and of every register on the
# clock leaves that they share
ECO_NEW_FLOPS ?= $(ECO_VIEWS)/new_flops.txt
ECO_CLOCK_CASES := $(sort $(wildcard tests/cases/eco_clocks/*.case))

.PHONY: eco-clocks eco-clocks-bad
eco-clocks: FLAT_ENV += NEW_FLOPS=$(ECO_NEW_FLOPS)
eco-clocks: scripts/eco_clock_report.tcl $(FLAT_INPUTS) $(ECO_NEW_FLOPS)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,eco_clock_report,func,$(corner),eco_clock.txt))
	$(call flat_table,clock of the new flops,$(foreach corner,$(FLAT_CORNERS),func_$(corner)),eco_clock.txt)

# Passes only if each case gives a FAIL line at the slow corner. A session that
# stops without its table does not count.
eco-clocks-bad: FLAT_ENV += NEW_FLOPS=$(ECO_NEW_FLOPS)
eco-clocks-bad: scripts/eco_clock_report.tcl $(FLAT_INPUTS) $(ECO_NEW_FLOPS)
	$(foreach case,$(ECO_CLOCK_CASES),$(call flat_session,eco_clock_report,func,slow,eco_clock.txt,$(basename $(notdir $(case))),CASE=$(case)))
	@failed=0; \
	for case in $(ECO_CLOCK_CASES); do \
		table=$(FLAT_DIR)/$$(basename $$case .case)/eco_clock.txt; \
		found=$$(grep -m1 'FAIL ' $$table 2>/dev/null); \
		if [ -n "$$found" ]; then echo "rejected $$case: $$found"; \
		else echo "accepted $$case"; tail -3 $$table 2>/dev/null; failed=1; fi; \
	done; \
	[ -n "$(ECO_CLOCK_CASES)" ] || { echo "no bad cases in tests/cases/eco_clocks"; failed=1; }; \
	exit $$failed

# bus plan tables from the top's layout and the flat paths
FLAT_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef
bus-plan: scripts/bus_plan.py
	$(PYTHON) scripts/bus_plan.py --top-def $(FLAT_TOP_DEF) --slice-def $(FLAT_SLICE_DEF) \
		--lef $(FLAT_LEFS) --paths $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/paths.csv) \
		> $(FLAT_DIR)/bus_plan.txt
	@echo "bus plan tables in $(FLAT_DIR)/bus_plan.txt"

# worst path of each request port at each corner, in the functional mode
.PHONY: port-paths
port-paths: scripts/port_paths.tcl $(FLAT_INPUTS)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,port_paths,func,$(corner),ports.txt))
	$(call flat_table,request ports,$(foreach corner,$(FLAT_CORNERS),func_$(corner)),ports.txt)

# worst setup and hold through each spare that a metal-only ECO uses, by mode and corner
PATCH_SPARES ?= $(ECO_VIEWS)/yuma_plu.spares.csv
.PHONY: patch-paths
patch-paths: FLAT_ENV += PATCH_SPARES=$(PATCH_SPARES)
patch-paths: scripts/patch_paths.tcl $(FLAT_INPUTS) $(PATCH_SPARES)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_session,patch_paths,$(mode),$(corner),patch.txt)))
	$(call flat_table,mode   corner spare              setup (ps) at              hold (ps) at,$(FLAT_RUNS),patch.txt)

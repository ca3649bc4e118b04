# layout stages: the router runs the scripts in flow/, one session a stage
LAYPNR ?= laypnr
# results repeat exactly only at one thread count, so it is fixed
LAYOUT_THREADS := 8
LAYPNR_RUN = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -no_init -exit

SLICE_NETLIST ?= $(BUILD)/plu_slice/synth/plu_slice.v
TOP_NETLIST ?= $(BUILD)/yuma_plu/synth/yuma_plu.v
SLICE_SDC ?= $(call sdc_file,plu_slice_func)
TOP_SDC ?= $(call sdc_file,yuma_plu_func)

SLICE_PLACE := $(BUILD)/plu_slice/place
SLICE_ABSTRACT := $(BUILD)/plu_slice/abstract
TOP_PLACE := $(BUILD)/yuma_plu/place

LAYOUT_ENV = FLOW_DIR=$(FLOW_DIR) TOOL_STEPS=tools/steps PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
	CELL_LEFS="$(CELL_LEFS)"

SLICE_ENV = $(LAYOUT_ENV) MACRO_LEFS="$(MACRO_LEFS)" LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
	NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) RESULTS_DIR=$(SLICE_PLACE)

TOP_ENV = $(LAYOUT_ENV) MACRO_LEFS="$(SLICE_ABSTRACT)/plu_slice.lef" \
	LIBS="$(SS_LIBS) $(SLICE_ABSTRACT)/plu_slice_slow.lib" \
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS_DIR=$(TOP_PLACE)

# the checks that end the flow through global placement with an error
CHECKED_RUN = --run-record $(@D)/logs/$(basename $(@F)).json --no-guess $(if $(LAYOUT_ALLOW),--allow $(LAYOUT_ALLOW))
# A variant's top times each link's top side against the slice's budget by an
# input or output delay at the slice pin, which takes over that pin's check in
# the slice's view, as the router's warning STA-3442 says.
LAYOUT_ALLOW ?= $(if $(VARIANT),STA-3442)

SLICE_SCRIPTS := flow/common/open.tcl flow/plu_slice/settings.tcl \
	$(if $(VARIANT),$(VARIANT_SCRIPTS) $(FLOW_DIR)/plu_slice/settings.tcl $(PIN_TABLE_DIR)/plu_slice/pins.tcl)

# slice
$(SLICE_PLACE)/2_floorplan.odb: $(call content,flow/plu_slice/floorplan.tcl tools/hooks/check.tcl $(SLICE_SCRIPTS) $(SLICE_SDC) constraints/environment.sdc) $(SLICE_NETLIST)
	mkdir -p $(@D)/logs
	$(SLICE_ENV) LAYOUT_HOOK=tools/hooks/check.tcl $(LAYPNR_RUN) $(CHECKED_RUN) \
		-log $(@D)/logs/2_floorplan.log flow/plu_slice/floorplan.tcl

$(SLICE_PLACE)/2_1_scan.odb: $(call content,flow/plu_slice/scan.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/2_floorplan.odb
	mkdir -p $(@D)/logs
	$(SLICE_ENV) $(LAYPNR_RUN) -log $(@D)/logs/2_1_scan.log flow/plu_slice/scan.tcl

$(SLICE_PLACE)/3_gpl.odb: $(call content,flow/plu_slice/gpl.tcl tools/hooks/check.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/2_1_scan.odb
	mkdir -p $(@D)/logs
	$(SLICE_ENV) LAYOUT_HOOK=tools/hooks/check.tcl $(LAYPNR_RUN) $(CHECKED_RUN) \
		-log $(@D)/logs/3_gpl.log flow/plu_slice/gpl.tcl

$(SLICE_PLACE)/4_place.odb: $(call content,flow/plu_slice/place.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/3_gpl.odb
	mkdir -p $(@D)/logs
	$(SLICE_ENV) $(LAYPNR_RUN) -log $(@D)/logs/4_place.log flow/plu_slice/place.tcl

# From the clock tree on, stages hold two corners, so hold is repaired fast.
SLICE_ROUTE_ENV = $(SLICE_ENV) FAST_LIBS="$(FF_LIBS) $(MACRO_LIBS)"

$(SLICE_PLACE)/5_cts.odb: $(call content,flow/plu_slice/cts.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/4_place.odb
	mkdir -p $(@D)/logs
	$(SLICE_ROUTE_ENV) $(LAYPNR_RUN) -log $(@D)/logs/5_cts.log flow/plu_slice/cts.tcl

$(SLICE_PLACE)/6_route.odb: $(call content,flow/plu_slice/route.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/5_cts.odb
	mkdir -p $(@D)/logs
	$(SLICE_ROUTE_ENV) $(LAYPNR_RUN) -log $(@D)/logs/6_route.log flow/plu_slice/route.tcl

# hand-off views: DEF, netlist, SPEF and SDC, then the merged GDS
SLICE_FINAL := $(BUILD)/plu_slice/final
$(SLICE_FINAL)/plu_slice.def: $(call content,flow/plu_slice/final.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/6_route.odb
	mkdir -p $(@D)/logs
	$(SLICE_ROUTE_ENV) FINAL_DIR=$(@D) $(LAYPNR_RUN) -log $(@D)/logs/final.log flow/plu_slice/final.tcl
$(SLICE_FINAL)/plu_slice.v $(SLICE_FINAL)/plu_slice.spef: $(SLICE_FINAL)/plu_slice.def

.PHONY: floorplan-plu_slice gpl-plu_slice place-plu_slice cts-plu_slice route-plu_slice final-plu_slice abstract-plu_slice
floorplan-plu_slice: $(SLICE_PLACE)/2_floorplan.odb
gpl-plu_slice: $(SLICE_PLACE)/3_gpl.odb
place-plu_slice: $(SLICE_PLACE)/4_place.odb
cts-plu_slice: $(SLICE_PLACE)/5_cts.odb
route-plu_slice: $(SLICE_PLACE)/6_route.odb
final-plu_slice: $(SLICE_FINAL)/plu_slice.def $(SLICE_FINAL)/plu_slice.gds $(if $(filter spare,$(VARIANT)),$(SLICE_FINAL)/plu_slice.spares.csv)

# abstract: the LEF and one timing view a corner, each in a session of its own
ABSTRACT_CORNERS := slow typical fast
abstract_libs = $(if $(filter slow,$(1)),$(SS_LIBS),$(if $(filter fast,$(1)),$(FF_LIBS),$(TT_LIBS))) $(MACRO_LIBS)

$(SLICE_ABSTRACT)/plu_slice.lef: $(call content,flow/plu_slice/abstract.tcl flow/common/open.tcl) $(SLICE_PLACE)/6_route.odb
	mkdir -p $(@D)/logs
	$(SLICE_ENV) ABSTRACT_DIR=$(@D) ABSTRACT_CORNER=lef $(LAYPNR_RUN) -log $(@D)/logs/lef.log flow/plu_slice/abstract.tcl

$(SLICE_ABSTRACT)/plu_slice_%.lib: $(call content,flow/plu_slice/abstract.tcl flow/common/open.tcl) $(SLICE_FINAL)/plu_slice.def
	mkdir -p $(@D)/logs
	$(SLICE_ENV) LIBS="$(call abstract_libs,$*)" ABSTRACT_DIR=$(@D) ABSTRACT_CORNER=$* FINAL_DIR=$(SLICE_FINAL) \
		$(LAYPNR_RUN) -log $(@D)/logs/$*.log flow/plu_slice/abstract.tcl

abstract-plu_slice: $(SLICE_ABSTRACT)/plu_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_ABSTRACT)/plu_slice_$(corner).lib)

TOP_SCRIPTS := flow/common/open.tcl flow/yuma_plu/settings.tcl \
	$(if $(VARIANT),$(VARIANT_SCRIPTS) $(FLOW_DIR)/yuma_plu/settings.tcl $(PIN_TABLE_DIR)/yuma_plu/pins.tcl)
TOP_VIEWS := $(SLICE_ABSTRACT)/plu_slice.lef $(SLICE_ABSTRACT)/plu_slice_slow.lib

# top
$(TOP_PLACE)/2_floorplan.odb: $(call content,flow/yuma_plu/floorplan.tcl tools/hooks/check.tcl $(TOP_SCRIPTS) $(TOP_SDC) constraints/environment.sdc) $(TOP_NETLIST) $(TOP_VIEWS)
	mkdir -p $(@D)/logs
	$(TOP_ENV) LAYOUT_HOOK=tools/hooks/check.tcl $(LAYPNR_RUN) $(CHECKED_RUN) \
		-log $(@D)/logs/2_floorplan.log flow/yuma_plu/floorplan.tcl

$(TOP_PLACE)/2_1_scan.odb: $(call content,flow/yuma_plu/scan.tcl $(TOP_SCRIPTS)) $(TOP_PLACE)/2_floorplan.odb
	mkdir -p $(@D)/logs
	$(TOP_ENV) $(LAYPNR_RUN) -log $(@D)/logs/2_1_scan.log flow/yuma_plu/scan.tcl

$(TOP_PLACE)/3_gpl.odb: $(call content,flow/yuma_plu/gpl.tcl tools/hooks/check.tcl $(TOP_SCRIPTS)) $(TOP_PLACE)/2_1_scan.odb
	mkdir -p $(@D)/logs
	$(TOP_ENV) LAYOUT_HOOK=tools/hooks/check.tcl $(LAYPNR_RUN) $(CHECKED_RUN) \
		-log $(@D)/logs/3_gpl.log flow/yuma_plu/gpl.tcl

$(TOP_PLACE)/4_place.odb: $(call content,flow/yuma_plu/place.tcl $(TOP_SCRIPTS) tools/hooks/yuma_plu_place.tcl) $(TOP_PLACE)/3_gpl.odb
	mkdir -p $(@D)/logs
	$(TOP_ENV) LAYOUT_HOOK=tools/hooks/yuma_plu_place.tcl $(LAYPNR_RUN) -log $(@D)/logs/4_place.log flow/yuma_plu/place.tcl

TOP_ROUTE_ENV = $(TOP_ENV) FAST_LIBS="$(FF_LIBS) $(SLICE_ABSTRACT)/plu_slice_fast.lib" \
	LAYOUT_HOOK=tools/hooks/yuma_plu_layers.tcl

$(TOP_PLACE)/5_cts.odb: $(call content,flow/yuma_plu/cts.tcl tools/hooks/yuma_plu_layers.tcl $(TOP_SCRIPTS)) \
		$(TOP_PLACE)/4_place.odb $(SLICE_ABSTRACT)/plu_slice_fast.lib
	mkdir -p $(@D)/logs
	$(TOP_ROUTE_ENV) $(LAYPNR_RUN) -log $(@D)/logs/5_cts.log flow/yuma_plu/cts.tcl

$(TOP_PLACE)/6_route.odb: $(call content,flow/yuma_plu/route.tcl tools/hooks/yuma_plu_layers.tcl $(TOP_SCRIPTS)) \
		$(TOP_PLACE)/5_cts.odb
	mkdir -p $(@D)/logs
	$(TOP_ROUTE_ENV) $(LAYPNR_RUN) -log $(@D)/logs/6_route.log flow/yuma_plu/route.tcl

TOP_FINAL := $(BUILD)/yuma_plu/final
$(TOP_FINAL)/yuma_plu.def: $(call content,flow/yuma_plu/final.tcl $(TOP_SCRIPTS)) $(TOP_PLACE)/6_route.odb
	mkdir -p $(@D)/logs
	$(TOP_ROUTE_ENV) FINAL_DIR=$(@D) $(LAYPNR_RUN) -log $(@D)/logs/final.log flow/yuma_plu/final.tcl
$(TOP_FINAL)/yuma_plu.v $(TOP_FINAL)/yuma_plu.spef: $(TOP_FINAL)/yuma_plu.def

.PHONY: cts-yuma_plu route-yuma_plu final-yuma_plu
cts-yuma_plu: $(TOP_PLACE)/5_cts.odb
route-yuma_plu: $(TOP_PLACE)/6_route.odb
final-yuma_plu: $(TOP_FINAL)/yuma_plu.def $(TOP_FINAL)/yuma_plu.gds $(if $(filter spare,$(VARIANT)),$(TOP_FINAL)/yuma_plu.spares.csv)

.PHONY: floorplan-yuma_plu gpl-yuma_plu place-yuma_plu place
floorplan-yuma_plu: $(TOP_PLACE)/2_floorplan.odb
gpl-yuma_plu: $(TOP_PLACE)/3_gpl.odb
place-yuma_plu: $(TOP_PLACE)/4_place.odb
place: place-plu_slice abstract-plu_slice place-yuma_plu

# each stage writes its DEF, and the netlist after global placement and repair
$(foreach level,$(SLICE_PLACE) $(TOP_PLACE),$(foreach stage,2_floorplan 2_1_scan 3_gpl 4_place,\
	$(eval $(level)/$(stage).def: $(level)/$(stage).odb)))
$(SLICE_PLACE)/3_gpl.v $(SLICE_PLACE)/4_place.v: $(SLICE_PLACE)/%.v: $(SLICE_PLACE)/%.odb
# the base's spare inventory is written with the groups
$(SLICE_PLACE)/3_gpl.spares.csv: $(SLICE_PLACE)/3_gpl.odb
$(TOP_PLACE)/3_gpl.spares.csv: $(TOP_PLACE)/3_gpl.odb
$(TOP_PLACE)/3_gpl.v $(TOP_PLACE)/4_place.v: $(TOP_PLACE)/%.v: $(TOP_PLACE)/%.odb

# route guides of a routed level, for the base's report of the routing room
# around its spare groups
$(SLICE_PLACE)/6_route.guides: $(call content,$(FLOW_DIR)/common/guides.tcl $(SLICE_SCRIPTS)) $(SLICE_PLACE)/6_route.odb
	$(SLICE_ENV) GUIDES=$@ $(LAYPNR_RUN) -log $(@D)/logs/guides.log $(FLOW_DIR)/common/guides.tcl > /dev/null
$(TOP_PLACE)/6_route.guides: $(call content,$(FLOW_DIR)/common/guides.tcl $(TOP_SCRIPTS)) $(TOP_PLACE)/6_route.odb
	$(TOP_ENV) GUIDES=$@ $(LAYPNR_RUN) -log $(@D)/logs/guides.log $(FLOW_DIR)/common/guides.tcl > /dev/null

# functional ECO: the patched top is synthesized with release 1.0's settings
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

$(ECO_SYNTH)/yuma_plu.v: $(call content,tools/synth.tcl constraints/yuma_plu_func.sdc constraints/environment.sdc \
		$(ECO_RTL_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "synthesis of the patched yuma_plu in $(@D)"
	@$(SYNTH_ENV) SYNTH_FILES="$(ECO_RTL_FILES)" $(GATESYN) --run-record $(@D)/synth.run.json \
		tools/synth.tcl yuma_plu $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/yuma_plu.v

# the ECO's layout, one session a step, each saving its database
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_DIR)/final
ECO_SCRIPTS := eco/$(ECO)/layout
ECO_COMMON := $(call content,flow/common/open.tcl flow/common/eco.tcl flow/yuma_plu/settings.tcl $(ECO_SCRIPTS)/settings.tcl)
ECO_ENV = $(TOP_ROUTE_ENV) RESULTS_DIR=$(ECO_LAYOUT) ECO_SCRIPTS=$(ECO_SCRIPTS)
ECO_STEPS := 1_cells 2_place 3_clock 4_scan 5_repair_func 6_repair_shift 7_route

# The start must be release 1.0's signed-off top, whose views run r11 wrote.
$(ECO_LAYOUT)/start.ok: eco/$(ECO)/release_1.0.sha256 $(TOP_FINAL)/yuma_plu.def $(TOP_FINAL)/yuma_plu.v
	mkdir -p $(@D)
	cd $(TOP_FINAL) && sha256sum --check --strict $(abspath $<)
	touch $@

$(ECO_LAYOUT)/patch.tcl: $(call content,scripts/eco_cones.py) $(TOP_NETLIST) $(ECO_SYNTH)/yuma_plu.v
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_SYNTH)/yuma_plu.v --out $@ --liberty $(SS_LIBS)

$(ECO_LAYOUT)/eco_1_cells.odb: $(ECO_COMMON) $(call content,$(ECO_SCRIPTS)/1_cells.tcl) $(ECO_LAYOUT)/start.ok \
		$(ECO_LAYOUT)/patch.tcl $(TOP_PLACE)/6_route.odb
	mkdir -p $(@D)/logs
	$(ECO_ENV) START_DB=$(TOP_PLACE)/6_route.odb PATCH=$(ECO_LAYOUT)/patch.tcl \
		$(LAYPNR_RUN) -log $(@D)/logs/1_cells.log $(ECO_SCRIPTS)/1_cells.tcl

define eco_step
$(ECO_LAYOUT)/eco_$(2).odb: $(ECO_COMMON) $$(call content,$(ECO_SCRIPTS)/$(2).tcl $(3)) $(ECO_LAYOUT)/eco_$(1).odb
	mkdir -p $$(@D)/logs
	$$(ECO_ENV) $(4) $(LAYPNR_RUN) -log $$(@D)/logs/$(2).log $(ECO_SCRIPTS)/$(2).tcl
endef
$(eval $(call eco_step,1_cells,2_place))
$(eval $(call eco_step,2_place,3_clock))
$(eval $(call eco_step,3_clock,4_scan))
$(eval $(call eco_step,4_scan,5_repair_func,tools/hooks/yuma_plu_layers.tcl $(TOP_SDC)))
$(eval $(call eco_step,5_repair_func,6_repair_shift,tools/hooks/yuma_plu_layers.tcl constraints/yuma_plu_shift.sdc,SDC=constraints/yuma_plu_shift.sdc))
$(eval $(call eco_step,6_repair_shift,7_route,tools/hooks/yuma_plu_layers.tcl $(TOP_SDC)))

$(ECO_FINAL)/yuma_plu.def: $(ECO_COMMON) $(call content,$(ECO_SCRIPTS)/8_final.tcl) $(ECO_LAYOUT)/eco_7_route.odb
	mkdir -p $(@D)/logs
	$(ECO_ENV) FINAL_DIR=$(@D) $(LAYPNR_RUN) -log $(@D)/logs/final.log $(ECO_SCRIPTS)/8_final.tcl
$(ECO_FINAL)/yuma_plu.v $(ECO_FINAL)/yuma_plu.spef $(ECO_FINAL)/yuma_plu.sdc $(ECO_FINAL)/yuma_plu.odb \
	$(ECO_FINAL)/new_flops.txt: $(ECO_FINAL)/yuma_plu.def

.PHONY: eco-pool_short_events
eco-pool_short_events: $(ECO_FINAL)/yuma_plu.def $(ECO_FINAL)/yuma_plu.gds

# metal-only ECO: the patched top is synthesized with the base's settings as
# the sign-off's reference netlist
METAL_ECO_SDC := $(call sdc_file,yuma_plu_func)

$(METAL_ECO_SYNTH)/yuma_plu.v: $(call content,tools/synth.tcl $(METAL_ECO_SDC) constraints/environment.sdc \
		$(METAL_ECO_RTL_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "synthesis of the patched yuma_plu in $(@D)"
	@$(SYNTH_ENV) SYNTH_FILES="$(METAL_ECO_RTL_FILES)" SYNTH_SDC=$(METAL_ECO_SDC) $(GATESYN) \
		--run-record $(@D)/synth.run.json tools/synth.tcl yuma_plu $(@D) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/counts.txt

.PHONY: metal-eco-synth
metal-eco-synth: $(METAL_ECO_SYNTH)/yuma_plu.v

# the metal-only ECO's stage: the patch mapped to spares, routed in M1 to M5
# with every other net held, spliced into the base's DEF, and its views
METAL_ECO_ENV = $(TOP_ROUTE_ENV) RESULTS_DIR=$(METAL_ECO_LAYOUT)

# The start must be the base's signed-off top.
$(METAL_ECO_LAYOUT)/start.ok: eco/$(METAL_ECO)/release_1.3.sha256 $(TOP_FINAL)/yuma_plu.def $(TOP_FINAL)/yuma_plu.v
	mkdir -p $(@D)
	cd $(TOP_FINAL) && sha256sum --check --strict $(abspath $<)
	touch $@

$(METAL_ECO_LAYOUT)/edits.tcl: $(call content,scripts/metal_eco_map.py eco/$(METAL_ECO)/patch.v) \
		$(METAL_ECO_LAYOUT)/start.ok $(TOP_FINAL)/yuma_plu.spares.csv
	$(PYTHON) scripts/metal_eco_map.py eco/$(METAL_ECO)/patch.v --netlist $(TOP_FINAL)/yuma_plu.v \
		--def $(TOP_FINAL)/yuma_plu.def --inventory $(TOP_FINAL)/yuma_plu.spares.csv \
		--lef $(CELL_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef --tcl $@ --report $(@D)/map.json \
		--inventory-out $(@D)/yuma_plu.spares.csv | tee $(@D)/map.txt
$(METAL_ECO_LAYOUT)/map.json $(METAL_ECO_LAYOUT)/yuma_plu.spares.csv: $(METAL_ECO_LAYOUT)/edits.tcl

$(METAL_ECO_LAYOUT)/routed.def: $(call content,flow/spare/eco/route.tcl) $(METAL_ECO_LAYOUT)/edits.tcl
	mkdir -p $(@D)/logs
	$(METAL_ECO_ENV) START_DEF=$(TOP_FINAL)/yuma_plu.def EDITS=$(METAL_ECO_LAYOUT)/edits.tcl \
		$(LAYPNR_RUN) -log $(@D)/logs/route.log flow/spare/eco/route.tcl > /dev/null \
		|| (grep -v '^\[INFO' $(@D)/logs/route.log | tail -20; exit 1)

$(METAL_ECO_FINAL)/yuma_plu.def: $(call content,scripts/metal_eco_splice.py) $(METAL_ECO_LAYOUT)/routed.def
	mkdir -p $(@D)
	$(PYTHON) scripts/metal_eco_splice.py $(TOP_FINAL)/yuma_plu.def $(METAL_ECO_LAYOUT)/routed.def \
		--edits $(METAL_ECO_LAYOUT)/edits.tcl --out $@

$(METAL_ECO_FINAL)/yuma_plu.v: $(call content,flow/spare/eco/final.tcl $(TOP_SCRIPTS)) $(METAL_ECO_FINAL)/yuma_plu.def
	mkdir -p $(@D)/logs
	$(TOP_ROUTE_ENV) ECO_DEF=$(METAL_ECO_FINAL)/yuma_plu.def FINAL_DIR=$(@D) \
		$(LAYPNR_RUN) -log $(@D)/logs/final.log flow/spare/eco/final.tcl
$(METAL_ECO_FINAL)/yuma_plu.spef $(METAL_ECO_FINAL)/yuma_plu.sdc: $(METAL_ECO_FINAL)/yuma_plu.v

$(METAL_ECO_FINAL)/yuma_plu.spares.csv: $(METAL_ECO_LAYOUT)/yuma_plu.spares.csv
	cp $< $@

.PHONY: eco-$(METAL_ECO)
eco-$(METAL_ECO): $(METAL_ECO_FINAL)/yuma_plu.def $(METAL_ECO_FINAL)/yuma_plu.v $(METAL_ECO_FINAL)/yuma_plu.gds \
	$(METAL_ECO_FINAL)/yuma_plu.spares.csv $(METAL_ECO_FINAL)/new_flops.txt

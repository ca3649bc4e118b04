# every result is rebuilt from committed files; build/ may be a link to a cache folder
BUILD ?= build
THREADS ?= 4
LEVELS := plu_slice yuma_plu
SIGNOFF ?= signoff
PYTHON ?= python3

RTL_FILES := rtl/plu_pkg.sv $(filter-out rtl/plu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL_FILES := rtl/plu_pkg.sv rtl/plu_slice.sv rtl/plu_slice_queue.sv rtl/plu_slice_wake.sv \
	rtl/plu_bank.sv rtl/plu_sram_256x128.sv rtl/plu_sram_256x34.sv

.PHONY: all
all: final-yuma_plu pictures

# variants
# Grade 900 is release 1.1's design built again from synthesis for a 1.111 ns
# main clock (Yuma-PLU plan, grade 900). The base is release 1.1's design built
# again at 1.25 ns with groups of spare cells at both levels (Yuma-PLU plan,
# release 1.3). A variant's constraints, layout settings and design files stand
# beside release 1.0's wherever they differ, and its results go to a folder of
# its own under the build, so that nothing that releases 1.0 and 1.1 read
# changes. 'make VARIANT=900 goal' or 'make VARIANT=spare goal' makes a goal for
# a variant (GRADE=900 is the same as VARIANT=900); it reads release 1.1's
# sources from the main build's patched copy.
VARIANTS := 900 spare
GRADE ?=
VARIANT ?= $(GRADE)
# release 1.2 is grade 900, release 1.3 the base
ifeq ($(RELEASE),1.2)
override VARIANT := 900
endif
ifneq ($(filter 1.3 1.4,$(RELEASE)),)
override VARIANT := spare
endif
MAIN_BUILD := $(BUILD)
FLOW_DIR := flow
ifneq ($(VARIANT),)
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is $(VARIANT), and only $(VARIANTS) are known)
endif
override BUILD := $(MAIN_BUILD)/$(VARIANT)
FLOW_DIR := flow/$(VARIANT)
# Both variants place their pins from the tables of release 1.0's routed
# levels, and open their stages with grade 900's procedures.
PIN_TABLE_DIR := flow/900
VARIANT_SCRIPTS := $(sort flow/900/common/open.tcl $(FLOW_DIR)/common/open.tcl)
endif
# Release 1.4 is the metal-only ECO on the base's top, whose views the flat
# timing and the hand-off read as the ECO's.
ifeq ($(RELEASE),1.4)
ECO_VIEWS = $(BUILD)/eco/illegal_op_flag/final
endif
# a variant's own constraint file where it has one, else release 1.0's
sdc_file = $(firstword $(if $(VARIANT),$(wildcard constraints/$(VARIANT)/$(1).sdc)) constraints/$(1).sdc)

# content stamps
# A stamp is rewritten only when its file's content changes, so a stage is redone
# when an input changes and not when a checkout gives it a new date.
content = $(patsubst %,$(BUILD)/stamps/%.sum,$(1))
$(BUILD)/stamps/%.sum: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@
.PHONY: FORCE

# functional ECO on the released top
# Release 1.0's sources stay as they are. The ECO's patches are applied to a
# copy of rtl/, tb/ and model/, from which its netlist and bench are built.
ECO := pool_short_events
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SOURCE := $(if $(VARIANT),$(MAIN_BUILD)/eco/$(ECO)/source,$(ECO_DIR)/source)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/*.sv tb/unit/*.sv model/*.py))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

$(ECO_SOURCE)/applied: $(call content,$(ECO_COPIED) $(ECO_PATCHES))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# metal-only ECO on the base (Yuma-PLU plan, release 1.4)
# Its RTL, bench and model patches are applied after release 1.1's, to a copy
# of release 1.1's patched sources.
METAL_ECO := illegal_op_flag
METAL_ECO_SOURCE := $(MAIN_BUILD)/eco/$(METAL_ECO)/source
METAL_ECO_PATCHES := $(sort $(wildcard eco/$(METAL_ECO)/*.patch))
METAL_ECO_RTL_FILES := $(patsubst rtl/%,$(METAL_ECO_SOURCE)/rtl/%,$(RTL_FILES))
# its views are the base's, under the base's build folder
METAL_ECO_DIR := $(BUILD)/eco/$(METAL_ECO)
METAL_ECO_SYNTH := $(METAL_ECO_DIR)/synth
METAL_ECO_LAYOUT := $(METAL_ECO_DIR)/layout
METAL_ECO_FINAL := $(METAL_ECO_DIR)/final

$(METAL_ECO_SOURCE)/applied: $(ECO_SOURCE)/applied $(call content,$(METAL_ECO_PATCHES))
	rm -rf $(METAL_ECO_SOURCE)
	mkdir -p $(METAL_ECO_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(METAL_ECO_SOURCE)/
	for patch in $(METAL_ECO_PATCHES); do \
		patch -d $(METAL_ECO_SOURCE) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

$(METAL_ECO_RTL_FILES): $(METAL_ECO_SOURCE)/applied ;

.PHONY: metal-eco-source
metal-eco-source: $(METAL_ECO_SOURCE)/applied

# A variant synthesizes release 1.1's sources.
ifneq ($(VARIANT),)
SYNTH_FILES_plu_slice := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SLICE_RTL_FILES))
SYNTH_FILES_yuma_plu := $(ECO_RTL_FILES)
endif

include tools/tools.mk
include model/model.mk

# merged layouts
# The DEF's cells are filled in from the kit's GDS. The SRAM models have no layout
# in the kit, so they stay empty, as in the kit's own examples.
KLAYOUT ?= klayout
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))
MERGE_GDS = $(KLAYOUT) -b -r scripts/def2gds.py -rd tech=$(LAYOUT_TECH) -rd empty='^fakeram'

$(SLICE_FINAL)/plu_slice.gds: $(call content,scripts/def2gds.py) $(SLICE_FINAL)/plu_slice.def
	$(MERGE_GDS) -rd design=$(SLICE_FINAL)/plu_slice.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		> $(SLICE_FINAL)/logs/gds.log 2>&1 || (tail $(SLICE_FINAL)/logs/gds.log; exit 1)

$(TOP_FINAL)/yuma_plu.gds: $(call content,scripts/def2gds.py) $(TOP_FINAL)/yuma_plu.def $(SLICE_FINAL)/plu_slice.gds
	$(MERGE_GDS) -rd design=$(TOP_FINAL)/yuma_plu.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef" \
		-rd gds="$(CELL_GDS) $(SLICE_FINAL)/plu_slice.gds" \
		> $(TOP_FINAL)/logs/gds.log 2>&1 || (tail $(TOP_FINAL)/logs/gds.log; exit 1)

# pictures of the routed levels
# The top is drawn by function and by layer, and small for the README.
OPENROAD ?= openroad
SLICE_PICTURE_WIDTH ?= 1200
TOP_PICTURE_WIDTH ?= 3000
SMALL_PICTURE_WIDTH ?= 1100
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl
TOP_PICTURE_INPUTS := scripts/picture.tcl $(TOP_FINAL)/yuma_plu.def $(SLICE_ABSTRACT)/plu_slice.lef
top_picture = $(LAYOUT_ENV) MACRO_LEFS="$(SLICE_ABSTRACT)/plu_slice.lef" DEF=$(TOP_FINAL)/yuma_plu.def \
	IMAGE=$@ IMAGE_VIEW=$(1) IMAGE_WIDTH=$(2) $(PICTURE_RUN) > $(TOP_FINAL)/logs/$(3).log 2>&1 \
	|| (tail $(TOP_FINAL)/logs/$(3).log; exit 1)

doc/images/plu_slice.png: scripts/picture.tcl $(SLICE_FINAL)/plu_slice.def
	mkdir -p $(@D)
	$(LAYOUT_ENV) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(SLICE_FINAL)/plu_slice.def IMAGE=$@ \
		IMAGE_VIEW=slice IMAGE_WIDTH=$(SLICE_PICTURE_WIDTH) $(PICTURE_RUN) \
		> $(SLICE_FINAL)/logs/picture.log 2>&1 || (tail $(SLICE_FINAL)/logs/picture.log; exit 1)

doc/images/yuma_plu.png: $(TOP_PICTURE_INPUTS)
	mkdir -p $(@D)
	$(call top_picture,top,$(TOP_PICTURE_WIDTH),picture)

doc/images/yuma_plu_layers.png: $(TOP_PICTURE_INPUTS)
	mkdir -p $(@D)
	$(call top_picture,layers,$(TOP_PICTURE_WIDTH),picture_layers)

doc/images/yuma_plu_small.png: $(TOP_PICTURE_INPUTS)
	mkdir -p $(@D)
	$(call top_picture,top,$(SMALL_PICTURE_WIDTH),picture_small)

$(ECO_FINAL)/yuma_plu.gds: $(call content,scripts/def2gds.py) $(ECO_FINAL)/yuma_plu.def $(SLICE_FINAL)/plu_slice.gds
	$(MERGE_GDS) -rd design=$(ECO_FINAL)/yuma_plu.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef" \
		-rd gds="$(CELL_GDS) $(SLICE_FINAL)/plu_slice.gds" \
		> $(ECO_FINAL)/logs/gds.log 2>&1 || (tail $(ECO_FINAL)/logs/gds.log; exit 1)

$(METAL_ECO_FINAL)/yuma_plu.gds: $(call content,scripts/def2gds.py) $(METAL_ECO_FINAL)/yuma_plu.def $(SLICE_FINAL)/plu_slice.gds
	$(MERGE_GDS) -rd design=$(METAL_ECO_FINAL)/yuma_plu.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef" \
		-rd gds="$(CELL_GDS) $(SLICE_FINAL)/plu_slice.gds" \
		> $(METAL_ECO_FINAL)/gds.log 2>&1 || (tail $(METAL_ECO_FINAL)/gds.log; exit 1)

# the ECO's cells at the port block's south end, against release 1.0's top
doc/images/yuma_plu_eco.png: scripts/picture.tcl $(ECO_FINAL)/yuma_plu.def $(TOP_FINAL)/yuma_plu.def \
		$(SLICE_ABSTRACT)/plu_slice.lef
	mkdir -p $(@D)
	$(LAYOUT_ENV) MACRO_LEFS="$(SLICE_ABSTRACT)/plu_slice.lef" DEF=$(ECO_FINAL)/yuma_plu.def \
		START_DEF=$(TOP_FINAL)/yuma_plu.def IMAGE=$@ IMAGE_VIEW=eco IMAGE_WIDTH=$(SLICE_PICTURE_WIDTH) \
		$(PICTURE_RUN) > $(ECO_FINAL)/logs/picture.log 2>&1 || (tail $(ECO_FINAL)/logs/picture.log; exit 1)

# a variant's top, drawn as release 1.0's small picture, and the base's spare
# groups at both levels
ifneq ($(VARIANT),)
doc/images/yuma_plu_$(VARIANT).png: $(TOP_PICTURE_INPUTS)
	mkdir -p $(@D)
	$(call top_picture,top,$(SMALL_PICTURE_WIDTH),picture_small)
endif
ifeq ($(VARIANT),spare)
SPARE_PICTURE_WIDTH ?= 260
doc/images/yuma_plu_spares.png: $(TOP_PICTURE_INPUTS)
	mkdir -p $(@D)
	$(call top_picture,top_spares,$(SPARE_PICTURE_WIDTH),picture_spares)

# release 1.4's patch: the spares it uses and their nets, among the groups
doc/images/yuma_plu_illegal_op_flag.png: scripts/picture.tcl $(METAL_ECO_FINAL)/yuma_plu.def \
		$(METAL_ECO_FINAL)/yuma_plu.spares.csv $(SLICE_ABSTRACT)/plu_slice.lef
	mkdir -p $(@D)
	$(LAYOUT_ENV) MACRO_LEFS="$(SLICE_ABSTRACT)/plu_slice.lef" DEF=$(METAL_ECO_FINAL)/yuma_plu.def \
		PATCH_SPARES=$(METAL_ECO_FINAL)/yuma_plu.spares.csv IMAGE=$@ IMAGE_VIEW=metal_eco \
		IMAGE_WIDTH=$(SLICE_PICTURE_WIDTH) $(PICTURE_RUN) > $(METAL_ECO_FINAL)/picture.log 2>&1 \
		|| (tail $(METAL_ECO_FINAL)/picture.log; exit 1)

doc/images/plu_slice_spares.png: scripts/picture.tcl $(SLICE_FINAL)/plu_slice.def
	mkdir -p $(@D)
	$(LAYOUT_ENV) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(SLICE_FINAL)/plu_slice.def IMAGE=$@ \
		IMAGE_VIEW=slice_spares IMAGE_WIDTH=$(SLICE_PICTURE_WIDTH) $(PICTURE_RUN) \
		> $(SLICE_FINAL)/logs/picture_spares.log 2>&1 || (tail $(SLICE_FINAL)/logs/picture_spares.log; exit 1)
endif

.PHONY: pictures
pictures: doc/images/plu_slice.png doc/images/yuma_plu.png doc/images/yuma_plu_layers.png \
	doc/images/yuma_plu_small.png doc/images/yuma_plu_eco.png

# bad cases
# Each case must make its check exit 1 with a FAIL line. A case that names a
# level of $(3) runs on that level's inputs, read from the variable $(4) with
# the level's name added, and a case of another level is skipped. The check's
# command is $(2), to which --case is added.
define reject_cases
@failed=0; \
for case in $(1); do \
	level=$$(sed -n 's/^level //p' $$case); \
	if [ -n "$(3)" ]; then \
		case " $(3) " in *" $$level "*) ;; *) echo "not run here: $$case"; continue;; esac; \
		if [ "$$level" = plu_slice ]; then inputs="$($(4)plu_slice)"; \
		else inputs="$($(4)yuma_plu)"; fi; \
	fi; \
	output=$$($(2) --case $$case 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^FAIL '; then \
		echo "rejected $$case: $$(echo "$$output" | grep -m1 '^FAIL ')"; \
	else \
		echo "accepted $$case (exit $$status)"; echo "$$output" | tail -3; failed=1; \
	fi; \
done; \
exit $$failed
endef

# floorplan and scan targets of the placed levels
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py
SLICE_CHECK_DEF ?= $(SLICE_PLACE)/4_place.def
check_inputs_plu_slice = $(SLICE_CHECK_DEF) --floorplan $(SLICE_PLACE)/2_floorplan.def \
	--settings flow/plu_slice/settings.tcl --lef $(CELL_LEFS) $(MACRO_LEFS)
TOP_CHECK_DEF ?= $(TOP_PLACE)/4_place.def
check_inputs_yuma_plu = $(TOP_CHECK_DEF) --settings flow/yuma_plu/settings.tcl \
	--lef $(CELL_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.case))
CHECK_LEVELS ?= $(LEVELS)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(if $(filter plu_slice,$(CHECK_LEVELS)),$(SLICE_PLACE)/2_floorplan.def $(SLICE_CHECK_DEF)) \
		$(if $(filter yuma_plu,$(CHECK_LEVELS)),$(TOP_CHECK_DEF))
	$(foreach level,$(CHECK_LEVELS),$(CHECK_FLOORPLAN) $(level) $(check_inputs_$(level)) &&) true

# passes only if the check finds a fault in every bad case of the levels checked
check-floorplan-bad: check-floorplan
	$(call reject_cases,$(FLOORPLAN_CASES),$(CHECK_FLOORPLAN) $$level $$inputs,$(CHECK_LEVELS),check_inputs_)

# targets that sign-off does not measure
CHECK_TARGETS = $(PYTHON) scripts/check_targets.py
TARGET_SLICE_DEF ?= $(SLICE_FINAL)/plu_slice.def
TARGET_TOP_DEF ?= $(TOP_FINAL)/yuma_plu.def
TARGET_SLICE_REPORT ?= $(BUILD)/signoff/plu_slice/report.json
TARGET_TOP_REPORT ?= $(BUILD)/signoff/yuma_plu/report.json
target_inputs = --slice-def $(TARGET_SLICE_DEF) --top-def $(TARGET_TOP_DEF) \
	--slice-report $(TARGET_SLICE_REPORT) --top-report $(TARGET_TOP_REPORT)
TARGET_CASES := $(sort $(wildcard tests/cases/targets/*.case))

.PHONY: check-targets check-slvt check-targets-bad
check-targets:
	$(CHECK_TARGETS) $(target_inputs)

check-slvt:
	$(CHECK_TARGETS) $(target_inputs) --only slvt

# passes only if the check finds a fault in every bad case
check-targets-bad:
	$(call reject_cases,$(TARGET_CASES),$(CHECK_TARGETS) $(target_inputs))

# sign-off runs while working
# A variant's configurations carry its name: plu_slice_900, yuma_plu_spare.
config = $(1)$(if $(VARIANT),_$(VARIANT))
# Each run gets its own folder, since a run empties the one it writes.
.PHONY: function-plu_slice function-yuma_plu early-plu_slice early-yuma_plu lock
lock:
	$(SIGNOFF) lock

# The top's mutants take about 45 minutes, most of it in proofs over the whole
# unit, so CI draws mutants at the slice level and the top's run separately.
function-plu_slice:
	$(SIGNOFF) run signoff/$(call config,plu_slice).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function/plu_slice

function-yuma_plu:
	$(SIGNOFF) run signoff/$(call config,yuma_plu).toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff-function/yuma_plu

.PHONY: mutants-yuma_plu
mutants-yuma_plu:
	$(SIGNOFF) run signoff/$(call config,yuma_plu).toml -j $(THREADS) --only mutants --out $(BUILD)/signoff-mutants/yuma_plu

early-plu_slice: $(SLICE_PLACE)/4_place.def
	$(SIGNOFF) run signoff/$(call config,plu_slice).toml -j $(THREADS) --early $< --out $(BUILD)/signoff-early/plu_slice

early-yuma_plu: $(BUILD)/yuma_plu/synth/yuma_plu.v
	$(SIGNOFF) run signoff/$(call config,yuma_plu).toml -j $(THREADS) --early $< --out $(BUILD)/signoff-early/yuma_plu

# whole sign-off from a clean checkout
# Every level is rebuilt to GDS, release 1.0's top and the ECO's top on it, the
# command runs on each, then the project's own checks run on the routed views of
# both tops. Each step runs even when an earlier one fails, and the target fails
# at the end if any did.
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-bad check-targets check-targets-bad \
	reset-x reset-x-bad flat-timing flat-clocks bus-plan
ECO_SIGNOFF := yuma_plu_$(ECO)

# the ECO's top, on release 1.0's slices
ECO_CHECK_INPUTS = CHECK_LEVELS=yuma_plu TOP_CHECK_DEF=$(ECO_VIEWS)/yuma_plu.def \
	TARGET_TOP_DEF=$(ECO_VIEWS)/yuma_plu.def TARGET_TOP_REPORT=$(SIGNOFF_OUT)/$(ECO_SIGNOFF)/report.json
SIGNOFF_ECO_SCRIPTS := scan-eco scan-eco-bad reset-x-eco reset-x-eco-bad \
	"check-floorplan-bad $(ECO_CHECK_INPUTS)" "check-targets $(ECO_CHECK_INPUTS)" \
	"check-targets-bad $(ECO_CHECK_INPUTS)" "flat-timing FLAT_VIEWS=eco" "flat-clocks FLAT_VIEWS=eco" \
	"bus-plan FLAT_VIEWS=eco" "eco-clocks FLAT_VIEWS=eco" "eco-clocks-bad FLAT_VIEWS=eco"

.PHONY: signoff signoff-plu_slice signoff-yuma_plu signoff-$(ECO_SIGNOFF)
signoff-plu_slice: $(SLICE_FINAL)/plu_slice.def $(SLICE_FINAL)/plu_slice.gds
	$(SIGNOFF) run signoff/$(call config,plu_slice).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/plu_slice

signoff-yuma_plu: $(TOP_FINAL)/yuma_plu.def $(TOP_FINAL)/yuma_plu.gds abstract-plu_slice
	$(SIGNOFF) run signoff/$(call config,yuma_plu).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/yuma_plu

# The configuration reads the ECO's views from their own folder, whatever
# ECO_VIEWS names.
signoff-$(ECO_SIGNOFF): eco-$(ECO) eco-source eco-synth abstract-plu_slice
	$(SIGNOFF) run signoff/$(ECO_SIGNOFF).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/$(ECO_SIGNOFF)

# pin tables of the variants
# Every variant keeps release 1.0's pins at both levels. The tables are written
# from release 1.0's routed views and committed, so the variants build without
# them.
.PHONY: grade-pins
grade-pins: $(SLICE_FINAL)/plu_slice.def $(TOP_FINAL)/yuma_plu.def
	$(foreach level,$(LEVELS),\
		$(PYTHON) scripts/pin_places.py $(BUILD)/$(level)/final/$(level).def \
		--source "release 1.0's routed $(level), make grade-pins" > flow/900/$(level)/pins.tcl &&) true

# spare cells of the base
# The layout writes each level's spare inventory when it makes the groups, and
# the routed views take a copy. The check holds a DEF to its inventory and the
# level's registers to the reach of the groups. A metal-only change's inventory
# adds a column, use, that names the spares it took.
CHECK_SPARES = $(PYTHON) scripts/check_spares.py
SPARE_LEVELS ?= $(LEVELS)
SPARE_SLICE_DEF ?= $(SLICE_FINAL)/plu_slice.def
SPARE_SLICE_INVENTORY ?= $(SLICE_FINAL)/plu_slice.spares.csv
SPARE_TOP_DEF ?= $(TOP_FINAL)/yuma_plu.def
SPARE_TOP_INVENTORY ?= $(TOP_FINAL)/yuma_plu.spares.csv
SPARE_CASE_DIR ?= tests/cases/spares
SPARE_CASES := $(sort $(wildcard $(SPARE_CASE_DIR)/*.case))
spare_inputs_plu_slice = plu_slice $(SPARE_SLICE_DEF) $(SPARE_SLICE_INVENTORY) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
spare_inputs_yuma_plu = yuma_plu $(SPARE_TOP_DEF) $(SPARE_TOP_INVENTORY) \
	--lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_ABSTRACT)/plu_slice.lef

$(SLICE_FINAL)/plu_slice.spares.csv: $(SLICE_FINAL)/plu_slice.def
	cp $(SLICE_PLACE)/3_gpl.spares.csv $@
$(TOP_FINAL)/yuma_plu.spares.csv: $(TOP_FINAL)/yuma_plu.def
	cp $(TOP_PLACE)/3_gpl.spares.csv $@

# routing room: the global route's guides on M2 to M5 around each group
SPARE_ROUTING = $(PYTHON) scripts/spare_routing.py
.PHONY: spare-routing
spare-routing: $(SLICE_PLACE)/6_route.guides $(TOP_PLACE)/6_route.guides $(SLICE_FINAL)/plu_slice.spares.csv \
		$(TOP_FINAL)/yuma_plu.spares.csv
	$(SPARE_ROUTING) $(SLICE_PLACE)/6_route.guides $(SLICE_FINAL)/plu_slice.def $(SLICE_FINAL)/plu_slice.spares.csv \
		--tech-lef $(TECH_LEF) --report $(BUILD)/plu_slice/spare_routing.json | tee $(BUILD)/plu_slice/spare_routing.txt
	$(SPARE_ROUTING) $(TOP_PLACE)/6_route.guides $(TOP_FINAL)/yuma_plu.def $(TOP_FINAL)/yuma_plu.spares.csv \
		--tech-lef $(TECH_LEF) --report $(BUILD)/yuma_plu/spare_routing.json | tee $(BUILD)/yuma_plu/spare_routing.txt

.PHONY: check-spares check-spares-bad
check-spares: $(if $(filter plu_slice,$(SPARE_LEVELS)),$(SPARE_SLICE_DEF) $(SPARE_SLICE_INVENTORY)) \
		$(if $(filter yuma_plu,$(SPARE_LEVELS)),$(SPARE_TOP_DEF) $(SPARE_TOP_INVENTORY))
	$(foreach level,$(SPARE_LEVELS),$(CHECK_SPARES) $(spare_inputs_$(level)) \
		--report $(BUILD)/$(level)/spares.json &&) true

# passes only if the check finds a fault in every bad case of the levels checked
check-spares-bad: check-spares
	$(call reject_cases,$(SPARE_CASES),$(CHECK_SPARES) $$inputs,$(SPARE_LEVELS),spare_inputs_)

# masks of a metal-only ECO against the base
# The ECO's merged top may differ from the base's in M1 to M5 and V1 to V4
# alone. The cases edit the base's GDS as it is read: those in pass/ must pass,
# the others must fail.
COMPARE_MASKS = $(PYTHON) scripts/compare_masks.py
MASK_BASE_GDS ?= $(MAIN_BUILD)/spare/yuma_plu/final/yuma_plu.gds
MASK_ECO_GDS ?= $(MAIN_BUILD)/spare/eco/$(METAL_ECO)/final/yuma_plu.gds
MASK_REPORT ?= $(MAIN_BUILD)/spare/eco/$(METAL_ECO)/masks.json
MASK_CASES := $(sort $(wildcard tests/cases/masks/*.case))
MASK_PASS_CASES := $(sort $(wildcard tests/cases/masks/pass/*.case))
mask_options = --tech $(LAYOUT_TECH)

.PHONY: check-masks check-masks-pass check-masks-bad
MASK_TEXT ?= $(dir $(MASK_REPORT))masks.txt
check-masks:
	mkdir -p $(dir $(MASK_REPORT))
	$(COMPARE_MASKS) $(MASK_BASE_GDS) $(MASK_ECO_GDS) $(mask_options) --report $(MASK_REPORT) > $(MASK_TEXT); \
		status=$$?; cat $(MASK_TEXT); exit $$status

check-masks-pass:
	$(COMPARE_MASKS) $(MASK_BASE_GDS) $(MASK_BASE_GDS) $(mask_options)
	$(foreach case,$(MASK_PASS_CASES),$(COMPARE_MASKS) $(MASK_BASE_GDS) $(MASK_BASE_GDS) $(mask_options) \
		--case $(case) &&) true

check-masks-bad: check-masks-pass
	$(call reject_cases,$(MASK_CASES),$(COMPARE_MASKS) $(MASK_BASE_GDS) $(MASK_ECO_GDS) $(mask_options))

# scan shift through the routed netlists of both levels, and the four-state
# run of a grade's routed top, which is release 1.1's design
.PHONY: scan-final scan-final-bad reset-x-final reset-x-final-bad
scan-final:
	$(MAKE) scan SCAN_SLICE_NETLIST=$(SLICE_FINAL)/plu_slice.v SCAN_TOP_NETLIST=$(TOP_FINAL)/yuma_plu.v
scan-final-bad:
	$(MAKE) scan-bad SCAN_SLICE_NETLIST=$(SLICE_FINAL)/plu_slice.v SCAN_TOP_NETLIST=$(TOP_FINAL)/yuma_plu.v
reset-x-final:
	$(MAKE) reset-x-eco ECO_VIEWS=$(TOP_FINAL)
reset-x-final-bad:
	$(MAKE) reset-x-eco-bad ECO_VIEWS=$(TOP_FINAL)

# each variant: both levels from synthesis to GDS, the command on both, and
# the project's checks on the variant's routed views, the base's spare check
# among them
VARIANT_SIGNOFF_STEPS := final-plu_slice abstract-plu_slice final-yuma_plu signoff-plu_slice signoff-yuma_plu \
	scan-final scan-final-bad reset-x-final reset-x-final-bad check-floorplan check-floorplan-bad \
	check-targets check-targets-bad flat-timing flat-clocks bus-plan
variant_steps = $(VARIANT_SIGNOFF_STEPS) $(if $(filter spare,$(1)),check-spares check-spares-bad spare-routing)
SIGNOFF_VARIANT_STEPS := $(foreach variant,$(VARIANTS),\
	$(foreach step,$(call variant_steps,$(variant)),"VARIANT=$(variant) $(step)"))

# release 1.4: the metal-only ECO on the base's top, and its checks on the
# ECO's views with the base's slices
METAL_ECO_SIGNOFF := yuma_plu_$(METAL_ECO)
METAL_ECO_FINAL_DIR = $(MAIN_BUILD)/spare/eco/$(METAL_ECO)/final
METAL_ECO_VIEWS = ECO_VIEWS=$(METAL_ECO_FINAL_DIR) FLAT_DIR=$(MAIN_BUILD)/spare/flat/$(METAL_ECO)
METAL_ECO_CHECK_INPUTS = CHECK_LEVELS=yuma_plu TOP_CHECK_DEF=$(METAL_ECO_FINAL_DIR)/yuma_plu.def \
	TARGET_TOP_DEF=$(METAL_ECO_FINAL_DIR)/yuma_plu.def \
	TARGET_TOP_REPORT=$(MAIN_BUILD)/spare/signoff/$(METAL_ECO_SIGNOFF)/report.json
METAL_ECO_SCAN = $(METAL_ECO_VIEWS)
METAL_ECO_RESET_X = $(METAL_ECO_VIEWS) RESET_X_ECO_DIR=$(abspath $(MAIN_BUILD))/spare/reset_x-$(METAL_ECO)
METAL_ECO_SPARES = SPARE_LEVELS=yuma_plu SPARE_TOP_DEF=$(METAL_ECO_FINAL_DIR)/yuma_plu.def \
	SPARE_TOP_INVENTORY=$(METAL_ECO_FINAL_DIR)/yuma_plu.spares.csv \
	SPARE_CASE_DIR=tests/cases/spares/$(METAL_ECO)
METAL_ECO_MASKS = MASK_BASE_GDS=$(MAIN_BUILD)/spare/yuma_plu/final/yuma_plu.gds \
	MASK_ECO_GDS=$(METAL_ECO_FINAL_DIR)/yuma_plu.gds
METAL_ECO_STEPS := eco-$(METAL_ECO) signoff-$(METAL_ECO_SIGNOFF) \
	"scan-eco $(METAL_ECO_SCAN)" "scan-eco-bad $(METAL_ECO_SCAN)" \
	"reset-x-eco $(METAL_ECO_RESET_X)" "reset-x-eco-bad $(METAL_ECO_RESET_X)" \
	"check-floorplan-bad $(METAL_ECO_CHECK_INPUTS)" "check-targets $(METAL_ECO_CHECK_INPUTS)" \
	"check-targets-bad $(METAL_ECO_CHECK_INPUTS)" "flat-timing FLAT_VIEWS=eco $(METAL_ECO_VIEWS)" \
	"flat-clocks FLAT_VIEWS=eco $(METAL_ECO_VIEWS)" "bus-plan FLAT_VIEWS=eco $(METAL_ECO_VIEWS)" \
	"eco-clocks FLAT_VIEWS=eco $(METAL_ECO_VIEWS)" "eco-clocks-bad FLAT_VIEWS=eco $(METAL_ECO_VIEWS)" \
	"patch-paths FLAT_VIEWS=eco $(METAL_ECO_VIEWS)" metal-eco-cost \
	"check-spares $(METAL_ECO_SPARES)" "check-spares-bad $(METAL_ECO_SPARES)" \
	"check-masks $(METAL_ECO_MASKS)" "check-masks-bad $(METAL_ECO_MASKS)"
# each step with the base's variant, in the quotes that keep its variables together
SIGNOFF_METAL_ECO_STEPS = $(shell printf '%s\n' $(METAL_ECO_STEPS) | sed 's/.*/"VARIANT=spare &"/')

.PHONY: signoff-$(METAL_ECO_SIGNOFF)
signoff-$(METAL_ECO_SIGNOFF): eco-$(METAL_ECO) metal-eco-source metal-eco-synth abstract-plu_slice
	$(SIGNOFF) run signoff/$(METAL_ECO_SIGNOFF).toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/$(METAL_ECO_SIGNOFF)

# the ECO's cost against the base: spares, changed nets, wire by layer
.PHONY: metal-eco-cost
metal-eco-cost: $(METAL_ECO_FINAL)/yuma_plu.def $(METAL_ECO_FINAL)/yuma_plu.spares.csv
	$(PYTHON) scripts/metal_eco_cost.py $(TOP_FINAL)/yuma_plu.def $(METAL_ECO_FINAL)/yuma_plu.def \
		$(METAL_ECO_FINAL)/yuma_plu.spares.csv > $(METAL_ECO_DIR)/cost.txt
	@sed -n '1,/^  all:/p' $(METAL_ECO_DIR)/cost.txt

$(METAL_ECO_FINAL)/new_flops.txt: $(METAL_ECO_FINAL)/yuma_plu.spares.csv
	awk -F, '$$8 ~ /^register / {print $$1}' $< > $@
	@test -s $@ || (echo "$< marks no spare flop as used"; exit 1)

# A failed step is listed with its variables, since the ECO's and the
# variants' checks share their targets with release 1.0's.
signoff:
	@failed=""; \
	for step in final-plu_slice abstract-plu_slice final-yuma_plu eco-$(ECO) \
		signoff-plu_slice signoff-yuma_plu signoff-$(ECO_SIGNOFF) scan-final scan-final-bad \
		$(SIGNOFF_SCRIPTS) $(SIGNOFF_ECO_SCRIPTS) $(SIGNOFF_VARIANT_STEPS) $(SIGNOFF_METAL_ECO_STEPS); do \
		echo "== $$step"; \
		$(MAKE) $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "sign-off steps that failed:$$failed\n"; exit 1; fi; \
	echo "every sign-off step passed"

.PHONY: model-test
model-test:
	$(PYTHON) -m unittest discover -s model

.PHONY: eco-model-test
eco-model-test: $(ECO_SOURCE)/applied
	$(PYTHON) -m unittest discover -s $(ECO_SOURCE)/model

# continuous integration: the test command that every landing must pass
# The function checks of both levels and of the ECO, and the slice's layout,
# run side by side, four cores each. The slice goes on to detailed placement,
# so that the placed-design check sees legal cell positions.
.PHONY: ci ci-layout ci-eco function-eco
ci: lock model-test eco-model-test metal-eco-model-test
	$(MAKE) -j 4 function-plu_slice function-yuma_plu ci-eco ci-metal-eco mutants-metal-eco ci-layout \
		$(foreach variant,$(VARIANTS),ci-variant-$(variant))

function-eco: $(ECO_SOURCE)/applied
	$(SIGNOFF) run signoff/$(ECO_SIGNOFF).toml -j $(THREADS) --only lock,design,bench,coverage \
		--out $(BUILD)/signoff-function/$(ECO_SIGNOFF)

ci-eco:
	$(MAKE) function-eco
	$(MAKE) eco-bench-saturation bench-saturation

# release 1.4: its patches on release 1.1's, and the design, bench and
# coverage of its configuration
.PHONY: ci-metal-eco function-metal-eco metal-eco-model-test mutants-metal-eco
function-metal-eco: $(METAL_ECO_SOURCE)/applied
	$(SIGNOFF) run signoff/$(METAL_ECO_SIGNOFF).toml -j $(THREADS) --only lock,design,bench,coverage \
		--out $(BUILD)/signoff-function/$(METAL_ECO_SIGNOFF)

ci-metal-eco:
	$(MAKE) function-metal-eco
	$(MAKE) metal-eco-bench-saturation

# The ECO's top mutants take about ten minutes, which CI can afford beside
# the other jobs, unlike release 1.0's and 1.1's.
mutants-metal-eco: $(METAL_ECO_SOURCE)/applied
	$(SIGNOFF) run signoff/$(METAL_ECO_SIGNOFF).toml -j $(THREADS) --only mutants \
		--out $(BUILD)/signoff-mutants/$(METAL_ECO_SIGNOFF)

metal-eco-model-test: $(METAL_ECO_SOURCE)/applied
	$(PYTHON) -m unittest discover -s $(METAL_ECO_SOURCE)/model

# each variant as release 1.0: lock, design and bench of both configurations,
# and the slice's flow through placement with the equivalence check and the
# early sign-off of both levels; the base's placed slice also goes through the
# spare check and its bad cases
.PHONY: ci-variants ci-variant $(foreach variant,$(VARIANTS),ci-variant-$(variant))
ci-variants: $(foreach variant,$(VARIANTS),ci-variant-$(variant))

$(foreach variant,$(VARIANTS),ci-variant-$(variant)):
	$(MAKE) VARIANT=$(patsubst ci-variant-%,%,$@) ci-variant

ci-variant:
	$(MAKE) function-plu_slice function-yuma_plu
	$(MAKE) place-plu_slice
	$(MAKE) equiv-plu_slice EQUIV_NETLIST=$(SLICE_PLACE)/4_place.v
	$(MAKE) early-plu_slice early-yuma_plu
ifeq ($(VARIANT),spare)
	$(MAKE) check-spares-bad SPARE_LEVELS=plu_slice SPARE_SLICE_DEF=$(SLICE_PLACE)/4_place.def \
		SPARE_SLICE_INVENTORY=$(SLICE_PLACE)/3_gpl.spares.csv
endif

ci-layout:
	$(MAKE) place-plu_slice
	$(MAKE) equiv-plu_slice EQUIV_NETLIST=$(SLICE_PLACE)/4_place.v
	$(MAKE) early-plu_slice early-yuma_plu
	$(MAKE) check-floorplan-bad CHECK_LEVELS=plu_slice
	$(MAKE) scan-plu_slice
	$(MAKE) scan-bad SCAN_LEVELS=plu_slice
	$(MAKE) reset-x reset-x-bad bench-aim-bad

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

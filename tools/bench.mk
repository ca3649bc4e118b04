# own benches beside the sign-off bench
# The saturation bench loads the count registers by hierarchical deposit, so it
# runs on the RTL alone and stays out of the sign-off command's bench. Saturation
# is therefore not covered by the sign-off command's gate-level runs of
# files.synth and the final netlist, nor by its mutants runs.
SATURATION_DIR = $(abspath $(BUILD))/saturation
SATURATION_TB = tb/macros/DFFASRHQNx1_ASAP7_75t_R.sv tb/macros/ICGx1_ASAP7_75t_R.sv \
	tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x34.sv tb/plu_tb_pkg.sv tb/saturation_tb.sv

# passes when the simulator exits 0 and the bench prints BENCH PASS
saturation_run = mkdir -p $(1) && cd $(1) && \
	($(SIMULATE) --timescale 1ns/1ps $(abspath $(2)) --top saturation_tb > run.log 2>&1; status=$$?; \
	grep -E '^(MISS|BENCH|saturation bench|[A-Z_]+ loaded)' run.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' run.log || (echo "saturation bench failed, see $(1)/run.log"; exit 1))

.PHONY: bench-saturation eco-bench-saturation
bench-saturation:
	@echo "saturation bench on the RTL of release 1.0 in $(SATURATION_DIR)/release"
	@$(call saturation_run,$(SATURATION_DIR)/release,$(RTL_FILES) $(SATURATION_TB))

eco-bench-saturation: $(ECO_SOURCE)/applied
	@echo "saturation bench on the patched RTL in $(SATURATION_DIR)/$(ECO)"
	@$(call saturation_run,$(SATURATION_DIR)/$(ECO),$(ECO_RTL_FILES) $(addprefix $(ECO_SOURCE)/,$(SATURATION_TB)))

# release 1.4's patched RTL with its own copy of the bench
.PHONY: metal-eco-bench-saturation
metal-eco-bench-saturation: $(METAL_ECO_SOURCE)/applied
	@echo "saturation bench on release 1.4's RTL in $(SATURATION_DIR)/$(METAL_ECO)"
	@$(call saturation_run,$(SATURATION_DIR)/$(METAL_ECO),$(METAL_ECO_RTL_FILES) \
		$(addprefix $(METAL_ECO_SOURCE)/,$(SATURATION_TB)))

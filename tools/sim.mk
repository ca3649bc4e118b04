# simulator: scan shift through the netlists' chains, and the top's RTL from an unknown state
POPPY ?= poppy
SIM_THREADS ?= 4
SIMULATE = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# scan shift
# Specify blocks stay off, since the kit's cell models hold only zero delays and
# timing checks there.
SCAN_DIR = $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(SLICE_PLACE)/4_place.v
SCAN_TOP_NETLIST ?= $(TOP_PLACE)/4_place.v
SCAN_SIMULATE = $(SIMULATE) -nospecify --timescale 1ns/10ps -f {files} --top {top} {args}
SCAN_RUN = $(PYTHON) scripts/scan_chains.py --cell-models $(PLATFORM_DIR)/verilog/stdcell \
	--models $(wildcard tb/macros/*.sv) --bench tests/scan/scan_tb.sv --simulate "$(SCAN_SIMULATE)"
scan_inputs_plu_slice = plu_slice $(SCAN_SLICE_NETLIST) --settings flow/plu_slice/settings.tcl
scan_inputs_yuma_plu = yuma_plu $(SCAN_TOP_NETLIST) --link $(SCAN_SLICE_NETLIST) \
	--settings flow/yuma_plu/settings.tcl
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*.case))
SCAN_LEVELS ?= plu_slice yuma_plu

.PHONY: scan scan-plu_slice scan-yuma_plu scan-bad
scan-plu_slice: $(SCAN_SLICE_NETLIST)
	$(SCAN_RUN) $(scan_inputs_plu_slice) --work $(SCAN_DIR)/plu_slice

scan-yuma_plu: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(SCAN_RUN) $(scan_inputs_yuma_plu) --work $(SCAN_DIR)/yuma_plu

scan: scan-plu_slice scan-yuma_plu

# passes only if every case of a broken chain fails
scan-bad: $(SCAN_SLICE_NETLIST) $(if $(filter yuma_plu,$(SCAN_LEVELS)),$(SCAN_TOP_NETLIST))
	@failed=0; \
	for case in $(SCAN_CASES); do \
		level=$$(sed -n 's/^level //p' $$case); \
		case " $(SCAN_LEVELS) " in *" $$level "*) ;; *) echo "not run here: $$case"; continue;; esac; \
		if [ "$$level" = plu_slice ]; then inputs="$(scan_inputs_plu_slice)"; \
		else inputs="$(scan_inputs_yuma_plu)"; fi; \
		work=$(SCAN_DIR)/cases/$$(basename $$case .case); \
		output=$$($(SCAN_RUN) $$inputs --work $$work --case $$case 2>&1); status=$$?; \
		if [ $$status -eq 1 ] && echo "$$output" | grep -q '^FAIL '; then \
			echo "rejected $$case: $$(echo "$$output" | grep -m1 '^FAIL ')"; \
		else \
			echo "accepted $$case (exit $$status)"; echo "$$output" | tail -3; failed=1; \
		fi; \
	done; \
	exit $$failed

# four-state run of the top after reset
RESET_X_DIR = $(abspath $(BUILD))/reset_x
RESET_X_FILES = $(RTL_FILES) $(wildcard tb/macros/*.sv) tb/reset_x_tb.sv
RESET_X_RUN = cd $(RESET_X_DIR) && $(SIMULATE) --timescale 1ns/1ps $(abspath $(RESET_X_FILES)) --top reset_x_tb
RESET_X_SKIPS := rst_n axi_rst_n

.PHONY: reset-x reset-x-bad
reset-x:
	mkdir -p $(RESET_X_DIR)
	$(RESET_X_RUN) > $(RESET_X_DIR)/reset_x.log 2>&1 || (tail -25 $(RESET_X_DIR)/reset_x.log; exit 1)
	@grep -E '^(request ports|judged|PASS)' $(RESET_X_DIR)/reset_x.log

# passes only if the bench fails when either reset pin is never asserted
reset-x-bad:
	mkdir -p $(RESET_X_DIR)
	@failed=0; \
	for pin in $(RESET_X_SKIPS); do \
		log=$(RESET_X_DIR)/skip_$$pin.log; \
		($(RESET_X_RUN) +skip_reset=$$pin) > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q 'FAIL ' $$log; then \
			echo "rejected a run without $$pin: $$(grep -m1 -o 'FAIL .*' $$log)"; \
		else \
			echo "accepted a run without $$pin (exit $$status)"; tail -3 $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

# testbench with a pool case sent in another order that the interface allows
BENCH_AIM_DIR = $(abspath $(BUILD))/bench_aim
BENCH_AIM_FAULTS := pool_hole

# passes only if each run fails, and on the case's aim alone
.PHONY: bench-aim-bad
bench-aim-bad:
	mkdir -p $(BENCH_AIM_DIR)
	@failed=0; \
	for fault in $(BENCH_AIM_FAULTS); do \
		log=$(BENCH_AIM_DIR)/$$fault.log; \
		$(SIMULATE) -f tb/bench.f --top yuma_plu_tb +test=hot_bank +aim_fault=$$fault > $$log 2>&1; status=$$?; \
		if grep -q '^BENCH FAIL' $$log && grep -q '^MISS.*lost its aim' $$log && \
				! grep '^MISS' $$log | grep -qv 'lost its aim'; then \
			echo "rejected +aim_fault=$$fault: $$(grep -m1 -o 'MISS.*' $$log)"; \
		else \
			echo "accepted +aim_fault=$$fault (exit $$status)"; grep -m3 '^MISS' $$log; tail -3 $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

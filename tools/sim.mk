# simulator: scan shift through the netlists' chains, and the top from an unknown state
POPPY ?= poppy
SIM_THREADS ?= 4
SIMULATE = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# routed views of the functional ECO that its own checks read
# Pointing ECO_VIEWS at other views moves the checks and leaves the ECO's own
# rules, which write ECO_FINAL, as they are.
ECO_VIEWS ?= $(ECO_DIR)/final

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

# scan shift of the ECO's routed top, with release 1.0's slices
ECO_SCAN = SCAN_LEVELS=yuma_plu SCAN_TOP_NETLIST=$(ECO_VIEWS)/yuma_plu.v \
	SCAN_SLICE_NETLIST=$(SLICE_FINAL)/plu_slice.v SCAN_DIR=$(BUILD)/scan-eco

.PHONY: scan-eco scan-eco-bad
scan-eco:
	$(MAKE) scan-yuma_plu $(ECO_SCAN)

scan-eco-bad:
	$(MAKE) scan-bad $(ECO_SCAN)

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

# four-state run of the ECO's routed netlist after reset
# The RTL run's bench reads the slices' pins through a shell around the routed
# top, with the kit's cell models and scan_en and test_mode held low. The AXI
# clock gate's toggle has no reset, so in four states it stays unknown until
# axi_phase loads it, and the first certain AXI edge closes cycle 5, one cycle
# after the RTL run's, where an edge of an unknown clock counts. Outputs are
# therefore judged from cycle 6.
RESET_X_ECO_DIR = $(abspath $(BUILD))/reset_x-eco
RESET_X_ECO_NETLIST ?= $(ECO_VIEWS)/yuma_plu.v
RESET_X_ECO_LINK ?= $(SLICE_FINAL)/plu_slice.v
RESET_X_ECO_PREPARE = $(PYTHON) scripts/reset_x_netlist.py $(RESET_X_ECO_NETLIST) --link $(RESET_X_ECO_LINK) \
	--package $(ECO_SOURCE)/rtl/plu_pkg.sv --rtl-top $(ECO_SOURCE)/rtl/yuma_plu.sv \
	--bench $(ECO_SOURCE)/tb/reset_x_tb.sv --cell-models $(PLATFORM_DIR)/verilog/stdcell \
	--models $(wildcard tb/macros/fakeram*.sv)
RESET_X_ECO_RUN = $(SIMULATE) -nospecify --timescale 1ns/1ps -f files.f --top reset_x_tb +judge_from=6
RESET_X_CASES := $(sort $(wildcard tests/cases/reset_x/*.case))

.PHONY: reset-x-eco reset-x-eco-bad
reset-x-eco: $(RESET_X_ECO_NETLIST) $(RESET_X_ECO_LINK) $(ECO_SOURCE)/applied
	$(RESET_X_ECO_PREPARE) --work $(RESET_X_ECO_DIR)
	cd $(RESET_X_ECO_DIR) && $(RESET_X_ECO_RUN) > reset_x.log 2>&1 || (tail -25 reset_x.log; exit 1)
	@grep -E '^(request ports|judged|PASS)' $(RESET_X_ECO_DIR)/reset_x.log

# passes only if the bench fails on every case of a register left unknown
reset-x-eco-bad: $(RESET_X_ECO_NETLIST) $(RESET_X_ECO_LINK) $(ECO_SOURCE)/applied
	@failed=0; \
	for case in $(RESET_X_CASES); do \
		work=$(RESET_X_ECO_DIR)/cases/$$(basename $$case .case); mkdir -p $$work; \
		output=$$($(RESET_X_ECO_PREPARE) --work $$work --case $$case 2>&1 && \
			cd $$work && $(RESET_X_ECO_RUN) 2>&1); status=$$?; \
		echo "$$output" > $$work.log; \
		if [ $$status -ne 0 ] && echo "$$output" | grep -q 'FAIL [0-9]* unknown'; then \
			echo "rejected $$case: $$(echo "$$output" | grep -m1 -o 'FAIL [0-9]* unknown.*')"; \
		else \
			echo "accepted $$case (exit $$status)"; echo "$$output" | tail -3; failed=1; \
		fi; \
	done; \
	[ -n "$(RESET_X_CASES)" ] || { echo "no bad cases in tests/cases/reset_x"; failed=1; }; \
	exit $$failed

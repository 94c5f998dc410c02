SDP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3
SIM_WORK ?= $(SDP_ROOT)/build/tb

SIM_RTL := $(SDP_ROOT)/rtl/sdp_pkg.sv $(filter-out %/sdp_pkg.sv %/sdp_top.sv,$(sort $(wildcard $(SDP_ROOT)/rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard $(SDP_ROOT)/models/*.v))
BENCH_FILES := $(SDP_ROOT)/tb/sdp_ref_pkg.sv $(SDP_ROOT)/tb/sdp_tb.sv
PERIOD_NS := 0.889

# The runs are those of design.json's bench, which the sign-off reads. Each is
# +test= with a comma-separated list of cases, given here without the +test=.
BENCH_RUNS := $(shell $(PYTHON) -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	assert all(r.startswith("+test=") and " " not in r for r in runs), runs; \
	print(" ".join(r[6:] for r in runs))' $(SDP_ROOT)/design.json)
comma := ,

# the runs that hold any of the cases given
runs_with = $(strip $(foreach run,$(BENCH_RUNS),$(if $(filter $(1),$(subst $(comma), ,$(run))),$(run))))
FIGURE_RUN = $(firstword $(call runs_with,workload))

# Warnings stop nothing, as in sign-off, and the build stays at four jobs.
# The generated C++ is split so that those jobs share it; unsplit, it took
# about fifteen minutes to compile.
VERILATOR_FLAGS := --binary --timing -j 4 --output-split 20000 --output-split-cfuncs 2000 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--timescale 1ns/1ps

.PHONY: bench bench-build bench-directed bench-figure bench-figure-bad bank-latency bank-latency-bad xcheck xcheck-bad \
	bank-sweep bank-sweep-directed

# TESTBENCH
$(SIM_WORK)/bench/Vsdp_tb: $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(SIM_WORK)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sdp_tb -Mdir $(SIM_WORK)/bench -o Vsdp_tb \
		$(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(BENCH_FILES) > $(SIM_WORK)/bench.build.log 2>&1 \
		|| (tail -30 $(SIM_WORK)/bench.build.log; exit 1)

bench-build: $(SIM_WORK)/bench/Vsdp_tb

# Runs the runs given as the argument and fails if any of them fails. A failed
# case ends its run, and its CASE line is printed.
define run_bench
	@cd $(SDP_ROOT) && fails=0; start=$$(date +%s.%N); \
	for t in $(1); do \
		t0=$$(date +%s.%N); \
		$(SIM_WORK)/bench/Vsdp_tb +test=$$t +period_ns=$(PERIOD_NS) > $(SIM_WORK)/run_$$t.log 2>&1; \
		t1=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(SIM_WORK)/run_$$t.log | tail -1); \
		printf '%-28s %6.2f s  %s\n' $$t $$(echo "$$t1 - $$t0" | bc) "$$last"; \
		grep -h '^FIGURE\|^CASE .* FAIL' $(SIM_WORK)/run_$$t.log || true; \
		[ "$$last" = "BENCH PASS" ] || fails=$$((fails + 1)); \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$fails; \
	[ $$fails -eq 0 ]
endef

bench: bench-build
	$(call run_bench,$(BENCH_RUNS))

# DIRECTED RUNS
# Every run but the workload's

bench-directed: bench-build
	$(call run_bench,$(filter-out $(FIGURE_RUN),$(BENCH_RUNS)))

# THROUGHPUT FIGURE
# The workload's frame_cycles against the sign-off's limit.
FIGURE_LIMIT = $(shell awk '/figure = "bench_frame_cycles"/ {found = 1} found && $$1 == "max" {print $$3; exit}' \
	$(SDP_ROOT)/signoff/sdp.limits.toml)

# Judges the workload log given. It exits 1 for a figure over the limit and 2
# where the log or the limits give no figure, so the check below can tell them apart.
define figure_check
figure=$$(sed -n 's/^FIGURE frame_cycles \([0-9][0-9]*\)$$/\1/p' $(1) | tail -1); limit=$(FIGURE_LIMIT); \
if [ -z "$$limit" ]; then echo 'no frame_cycles limit in signoff/sdp.limits.toml'; exit 2; fi; \
if [ -z "$$figure" ]; then echo 'no frame_cycles figure in $(notdir $(1))'; exit 2; fi; \
if [ $$figure -gt $$limit ]; then echo "frame_cycles $$figure, over the limit of $$limit"; exit 1; fi; \
echo "frame_cycles $$figure, limit $$limit"
endef

bench-figure: bench-build
	@cd $(SDP_ROOT) && $(SIM_WORK)/bench/Vsdp_tb +test=$(FIGURE_RUN) +period_ns=$(PERIOD_NS) > $(SIM_WORK)/figure.log 2>&1; \
	grep '^lane .* per 1,024-byte frame' $(SIM_WORK)/figure.log; \
	($(call figure_check,$(SIM_WORK)/figure.log)) && \
	grep -v '^- ' $(SIM_WORK)/figure.log | tail -1 | grep -qx 'BENCH PASS'

# With one idle cycle forced inside a frame on each lane the same check must
# fail, and the workload without it must pass first. Both runs are in Poppy,
# which compiles the bench in seconds where the Verilator build takes about nine
# minutes. Its logs of both runs matched the Verilator ones line for line.
FIGURE_BAD_WORK := $(SIM_WORK)/figure_bad
FIGURE_POPPY = cd $(FIGURE_BAD_WORK) && $(POPPY) sim --timescale 1ns/1ps --top sdp_tb --seed 1 --threads 2 --build-threads 2 \
	$(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(BENCH_FILES) +test=$(FIGURE_RUN) +period_ns=$(PERIOD_NS)

bench-figure-bad:
	@mkdir -p $(FIGURE_BAD_WORK)
	@$(FIGURE_POPPY) > $(FIGURE_BAD_WORK)/plain.log 2>&1; \
	($(call figure_check,$(FIGURE_BAD_WORK)/plain.log)) && tail -1 $(FIGURE_BAD_WORK)/plain.log | grep -qx 'BENCH PASS' \
		|| { tail -5 $(FIGURE_BAD_WORK)/plain.log; echo 'the workload without forced idle cycles did not pass'; exit 1; }
	@$(FIGURE_POPPY) +idle_inject=1 > $(FIGURE_BAD_WORK)/idle.log 2>&1; \
	grep 'tready held low\|^lane .* per 1,024-byte frame' $(FIGURE_BAD_WORK)/idle.log; \
	($(call figure_check,$(FIGURE_BAD_WORK)/idle.log)); status=$$?; \
	if [ $$status -eq 1 ]; then echo 'the figure check fails with forced idle cycles, as it must'; \
	else echo "the figure check with forced idle cycles ended with status $$status, not 1"; exit 1; fi

# BANK LATENCY
# The planned bank count and both ends of the allowed range.
LATENCY_BANKS := 12 10 14

$(SIM_WORK)/latency_%/Vbank_latency_tb: $(SIM_RTL) $(SIM_MODELS) $(SDP_ROOT)/tests/bank_latency_tb.sv
	@mkdir -p $(SIM_WORK)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bank_latency_tb -GNUM_BANKS=$* -Mdir $(SIM_WORK)/latency_$* \
		-o Vbank_latency_tb $(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/tests/bank_latency_tb.sv \
		> $(SIM_WORK)/latency_$*.build.log 2>&1 || (tail -30 $(SIM_WORK)/latency_$*.build.log; exit 1)

bank-latency: $(foreach banks,$(LATENCY_BANKS),$(SIM_WORK)/latency_$(banks)/Vbank_latency_tb)
	@fails=0; for banks in $(LATENCY_BANKS); do \
		$(SIM_WORK)/latency_$$banks/Vbank_latency_tb > $(SIM_WORK)/bank_latency_$$banks.log 2>&1; \
		grep -v '^- ' $(SIM_WORK)/bank_latency_$$banks.log; \
		grep -v '^- ' $(SIM_WORK)/bank_latency_$$banks.log | tail -1 | grep -qx 'BENCH PASS' || fails=$$((fails + 1)); \
	done; [ $$fails -eq 0 ]

# The same reads held to five cycles must fail.
bank-latency-bad: $(SIM_WORK)/latency_12/Vbank_latency_tb
	@$(SIM_WORK)/latency_12/Vbank_latency_tb +latency=5 > $(SIM_WORK)/bank_latency_bad.log 2>&1; \
	if grep -v '^- ' $(SIM_WORK)/bank_latency_bad.log | tail -1 | grep -q 'BENCH FAIL'; then \
		echo 'bank latency bench fails against a five-cycle budget, as it must'; \
	else echo 'bank latency bench passed a five-cycle budget'; exit 1; fi

# FOUR-STATE CHECK
XCHECK_FILES := $(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(SDP_ROOT)/tests/xcheck_tb.sv

xcheck:
	@mkdir -p $(SIM_WORK)/xcheck
	cd $(SIM_WORK)/xcheck && $(POPPY) sim --timescale 1ns/1ps --top xcheck_tb --seed 1 \
		$(XCHECK_FILES) > xcheck.log 2>&1; status=$$?; tail -3 xcheck.log; \
		[ $$status -eq 0 ] && tail -1 xcheck.log | grep -qx 'BENCH PASS'

# The same check with reset never applied must fail.
xcheck-bad:
	@mkdir -p $(SIM_WORK)/xcheck
	cd $(SIM_WORK)/xcheck && $(POPPY) sim --timescale 1ns/1ps --top xcheck_tb --seed 1 +no_reset \
		$(XCHECK_FILES) > xcheck_bad.log 2>&1; status=$$?; tail -3 xcheck_bad.log; \
		if [ $$status -ne 0 ] || tail -1 xcheck_bad.log | grep -q 'BENCH FAIL'; then \
			echo 'xcheck without reset fails, as it must'; \
		else echo 'xcheck without reset passed'; exit 1; fi

# OTHER BANK COUNTS
# The bench may not override parameters, so each count gets a copy of the
# top with another default.
SWEEP_BANKS := 10 14

.SECONDARY: $(foreach banks,$(SWEEP_BANKS),$(SIM_WORK)/banks_$(banks)/sdp_top.sv)

$(SIM_WORK)/banks_%/sdp_top.sv: $(SDP_ROOT)/rtl/sdp_top.sv
	@mkdir -p $(dir $@)
	sed 's/parameter int NUM_BANKS = [0-9]*/parameter int NUM_BANKS = $*/' $< > $@
	@grep -q 'parameter int NUM_BANKS = $*' $@

$(SIM_WORK)/banks_%/Vsdp_tb: $(SIM_WORK)/banks_%/sdp_top.sv $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sdp_tb -Mdir $(SIM_WORK)/banks_$*/obj -o ../Vsdp_tb \
		$(SIM_MODELS) $(SIM_RTL) $< $(BENCH_FILES) > $(SIM_WORK)/banks_$*/build.log 2>&1 \
		|| (tail -30 $(SIM_WORK)/banks_$*/build.log; exit 1)

bank-sweep: $(foreach banks,$(SWEEP_BANKS),$(SIM_WORK)/banks_$(banks)/Vsdp_tb)
	@cd $(SDP_ROOT) && fails=0; for banks in $(SWEEP_BANKS); do \
		$(SIM_WORK)/banks_$$banks/Vsdp_tb +test=workload +num_banks=$$banks +period_ns=$(PERIOD_NS) \
			> $(SIM_WORK)/banks_$$banks/workload.log 2>&1; \
		last=$$(grep -v '^- ' $(SIM_WORK)/banks_$$banks/workload.log | tail -1); \
		echo "NUM_BANKS $$banks: $$(grep -h '^FIGURE' $(SIM_WORK)/banks_$$banks/workload.log | tr '\n' ' ')$$last"; \
		[ "$$last" = "BENCH PASS" ] || fails=$$((fails + 1)); \
	done; [ $$fails -eq 0 ]

# The runs of the directed cases that the bank count can affect
SWEEP_DIRECTED := ports starve abort_empty lane_blip

bank-sweep-directed: $(foreach banks,$(SWEEP_BANKS),$(SIM_WORK)/banks_$(banks)/Vsdp_tb)
	@cd $(SDP_ROOT) && fails=0; for banks in $(SWEEP_BANKS); do for t in $(call runs_with,$(SWEEP_DIRECTED)); do \
		$(SIM_WORK)/banks_$$banks/Vsdp_tb +test=$$t +num_banks=$$banks +period_ns=$(PERIOD_NS) \
			> $(SIM_WORK)/banks_$$banks/$$t.log 2>&1; \
		last=$$(grep -v '^- ' $(SIM_WORK)/banks_$$banks/$$t.log | tail -1); \
		echo "NUM_BANKS $$banks $$t: $$last"; \
		[ "$$last" = "BENCH PASS" ] || fails=$$((fails + 1)); \
	done; done; [ $$fails -eq 0 ]

SDP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

# PRODUCT
# The top Makefile chooses the product. Each product builds in a folder of its
# own, since the bank count is compiled into every simulation of the top.
$(foreach var,PRODUCT NUM_BANKS DESIGN_JSON SIGNOFF_CONFIG,$(if $($(var)),,$(error sim.mk needs $(var) from the top Makefile)))
SIM_WORK ?= $(SDP_ROOT)/build/tb$(PRODUCT_SUFFIX)
VERILATOR_DEFINES := +define+SDP_NUM_BANKS=$(NUM_BANKS)
POPPY_DEFINES := -DSDP_NUM_BANKS=$(NUM_BANKS)
LIMITS_FILE := $(SDP_ROOT)/$(SIGNOFF_CONFIG:.toml=.limits.toml)

SIM_RTL := $(SDP_ROOT)/rtl/sdp_pkg.sv $(filter-out %/sdp_pkg.sv %/sdp_top.sv,$(sort $(wildcard $(SDP_ROOT)/rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard $(SDP_ROOT)/models/*.v))
# The bench with its bank count check, bound into the top
BENCH_FILES := $(SDP_ROOT)/tb/sdp_ref_pkg.sv $(SDP_ROOT)/tb/sdp_tb.sv $(SDP_ROOT)/tests/bench_banks.sv
PERIOD_NS := 0.889

# BENCH RUNS
# The runs are those of the product's design file, which the sign-off reads.
# Each is +test= with a comma-separated list of cases and, where the file gives
# it, +num_banks= of the product. BENCH_RUNS holds the case lists alone, and
# the targets add +num_banks=$(NUM_BANKS) themselves. Anything else in the
# runs or the defines stops every target that reads them. Without the define
# the top and the bench both default to 12 banks.
define BENCH_RUNS_SCRIPT
import json, re, sys
path, banks = sys.argv[1], int(sys.argv[2])

def fail(message):
    sys.exit(f"{path}: {message}")

design = json.load(open(path))
bench = design["bench"]
wanted = f"SDP_NUM_BANKS={banks}"
for key, given in (("defines", design.get("defines")), ("bench defines", bench.get("defines"))):
    if given not in ([wanted], None, []) or (banks != 12 and given != [wanted]):
        fail(f"{key} {given}, expected [{wanted!r}]")

runs = bench.get("plusargs")
if not isinstance(runs, list) or not runs:
    fail("no bench runs")
pattern = re.compile(r"[+]test=([a-z0-9_]+(?:,[a-z0-9_]+)*)(?: [+]num_banks=([0-9]+))?")
lists = []
for run in runs:
    match = pattern.fullmatch(run) if isinstance(run, str) else None
    if match is None:
        fail(f"unexpected bench run {run!r}")
    if int(match.group(2) or 12) != banks:
        fail(f"bench run {run!r} is not for {banks} banks")
    lists.append(match.group(1))
cases = ",".join(lists).split(",")
if len(cases) != len(set(cases)):
    fail("a case stands in two runs")
print(" ".join(lists))
endef

BENCH_RUNS_READ := $(shell $(PYTHON) -c '$(BENCH_RUNS_SCRIPT)' $(DESIGN_JSON) $(NUM_BANKS))
BENCH_RUNS_STATUS := $(.SHELLSTATUS)
BENCH_RUNS = $(if $(filter 0,$(BENCH_RUNS_STATUS)),$(BENCH_RUNS_READ),$(error the bench runs of $(DESIGN_JSON) could not be read))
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
	bank-sweep bank-sweep-directed bench-banks-bad

# TESTBENCH
$(SIM_WORK)/bench/Vsdp_tb: $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(SIM_WORK)
	$(VERILATOR) $(VERILATOR_FLAGS) $(VERILATOR_DEFINES) --top-module sdp_tb -Mdir $(SIM_WORK)/bench -o Vsdp_tb \
		$(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(BENCH_FILES) > $(SIM_WORK)/bench.build.log 2>&1 \
		|| (tail -30 $(SIM_WORK)/bench.build.log; exit 1)

bench-build: $(SIM_WORK)/bench/Vsdp_tb

# Runs the runs given as the argument and fails if any of them fails. A failed
# case ends its run, and its CASE line is printed.
define run_bench
	@cd $(SDP_ROOT) && fails=0; start=$$(date +%s.%N); \
	for t in $(1); do \
		t0=$$(date +%s.%N); \
		$(SIM_WORK)/bench/Vsdp_tb +test=$$t +num_banks=$(NUM_BANKS) +period_ns=$(PERIOD_NS) > $(SIM_WORK)/run_$$t.log 2>&1; \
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

# BANK COUNT MISMATCH
# The product's bench told the other count must stop before its first cycle.
# It runs in Poppy, so it needs no Verilator build of the bench.
BANKS_BAD := $(if $(filter 12,$(NUM_BANKS)),14,12)

bench-banks-bad:
	@mkdir -p $(SIM_WORK)/banks_bad
	@cd $(SIM_WORK)/banks_bad && $(POPPY) sim --timescale 1ns/1ps --top sdp_tb --seed 1 --threads 2 --build-threads 2 \
		$(POPPY_DEFINES) $(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(BENCH_FILES) \
		+test=$(firstword $(BENCH_RUNS)) +num_banks=$(BANKS_BAD) +period_ns=$(PERIOD_NS) > run.log 2>&1; status=$$?; \
	grep -v '^- ' run.log | tail -n 3; \
	if [ $$status -ne 0 ] && grep -q 'told +num_banks=$(BANKS_BAD), the top has $(NUM_BANKS) banks' run.log; then \
		echo 'the bench told $(BANKS_BAD) banks fails on the $(NUM_BANKS)-bank top, as it must'; \
	else echo "the bench told $(BANKS_BAD) banks ended with status $$status on the $(NUM_BANKS)-bank top"; exit 1; fi

# DIRECTED RUNS
# Every run but the workload's

bench-directed: bench-build
	$(call run_bench,$(filter-out $(FIGURE_RUN),$(BENCH_RUNS)))

# THROUGHPUT FIGURE
# The workload's frame_cycles against the sign-off's limit.
FIGURE_LIMIT = $(shell awk '/figure = "bench_frame_cycles"/ {found = 1} found && $$1 == "max" {print $$3; exit}' \
	$(LIMITS_FILE))

# Judges the workload log given. It exits 1 for a figure over the limit and 2
# where the log or the limits give no figure, so the check below can tell them apart.
define figure_check
figure=$$(sed -n 's/^FIGURE frame_cycles \([0-9][0-9]*\)$$/\1/p' $(1) | tail -1); limit=$(FIGURE_LIMIT); \
if [ -z "$$limit" ]; then echo 'no frame_cycles limit in $(notdir $(LIMITS_FILE))'; exit 2; fi; \
if [ -z "$$figure" ]; then echo 'no frame_cycles figure in $(notdir $(1))'; exit 2; fi; \
if [ $$figure -gt $$limit ]; then echo "frame_cycles $$figure, over the limit of $$limit"; exit 1; fi; \
echo "frame_cycles $$figure, limit $$limit"
endef

bench-figure: bench-build
	@cd $(SDP_ROOT) && $(SIM_WORK)/bench/Vsdp_tb +test=$(FIGURE_RUN) +num_banks=$(NUM_BANKS) +period_ns=$(PERIOD_NS) \
		> $(SIM_WORK)/figure.log 2>&1; \
	grep '^lane .* per 1,024-byte frame' $(SIM_WORK)/figure.log; \
	($(call figure_check,$(SIM_WORK)/figure.log)) && \
	grep -v '^- ' $(SIM_WORK)/figure.log | tail -1 | grep -qx 'BENCH PASS'

# With one idle cycle forced inside a frame on each lane the same check must
# fail, and the workload without it must pass first. Both runs are in Poppy,
# which compiles the bench in seconds where the Verilator build takes about nine
# minutes. Its logs of both runs matched the Verilator ones line for line.
FIGURE_BAD_WORK := $(SIM_WORK)/figure_bad
FIGURE_POPPY = cd $(FIGURE_BAD_WORK) && $(POPPY) sim --timescale 1ns/1ps --top sdp_tb --seed 1 --threads 2 --build-threads 2 \
	$(POPPY_DEFINES) $(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(BENCH_FILES) \
	+test=$(FIGURE_RUN) +num_banks=$(NUM_BANKS) +period_ns=$(PERIOD_NS)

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
# Twelve banks and both ends of the allowed range. The bench takes the count
# as its own parameter, so the product does not change it. At each count every
# bank must return its reads in one and the same number of cycles, at most six.
LATENCY_BANKS := 12 10 14

$(SIM_WORK)/latency_%/Vbank_latency_tb: $(SIM_RTL) $(SIM_MODELS) $(SDP_ROOT)/tests/bank_latency_tb.sv
	@mkdir -p $(SIM_WORK)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bank_latency_tb -GNUM_BANKS=$* -Mdir $(SIM_WORK)/latency_$* \
		-o Vbank_latency_tb $(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/tests/bank_latency_tb.sv \
		> $(SIM_WORK)/latency_$*.build.log 2>&1 || (tail -30 $(SIM_WORK)/latency_$*.build.log; exit 1)

# The bench's table holds a row per bank: bank, reads, fewest and most cycles.
LATENCY_TABLE = awk -v banks=$$banks '$$1 == rows && NF == 4 && rows < banks { \
		if ($$2 == 0 || $$3 != $$4 || (rows > 0 && $$3 != cycles)) bad = 1; cycles = $$3; rows++ } \
	END { if (rows != banks || bad || cycles > 6) exit 1; \
		print "NUM_BANKS " banks ": all " banks " banks return in " cycles " cycles" }'

bank-latency: $(foreach banks,$(LATENCY_BANKS),$(SIM_WORK)/latency_$(banks)/Vbank_latency_tb)
	@fails=0; for banks in $(LATENCY_BANKS); do \
		log=$(SIM_WORK)/bank_latency_$$banks.log; \
		$(SIM_WORK)/latency_$$banks/Vbank_latency_tb > $$log 2>&1; \
		grep -v '^- ' $$log; \
		$(LATENCY_TABLE) $$log || { echo "NUM_BANKS $$banks: no common latency of six cycles or less"; fails=$$((fails + 1)); }; \
		grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' || fails=$$((fails + 1)); \
	done; [ $$fails -eq 0 ]

# The same reads held to five cycles must fail.
bank-latency-bad: $(SIM_WORK)/latency_12/Vbank_latency_tb
	@$(SIM_WORK)/latency_12/Vbank_latency_tb +latency=5 > $(SIM_WORK)/bank_latency_bad.log 2>&1; \
	if grep -v '^- ' $(SIM_WORK)/bank_latency_bad.log | tail -1 | grep -q 'BENCH FAIL'; then \
		echo 'bank latency bench fails against a five-cycle budget, as it must'; \
	else echo 'bank latency bench passed a five-cycle budget'; exit 1; fi

# FOUR-STATE CHECK
XCHECK_FILES := $(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(SDP_ROOT)/tests/xcheck_tb.sv
XCHECK_POPPY := --threads 2 --build-threads 2 $(POPPY_DEFINES)

xcheck:
	@mkdir -p $(SIM_WORK)/xcheck
	cd $(SIM_WORK)/xcheck && $(POPPY) sim --timescale 1ns/1ps --top xcheck_tb --seed 1 $(XCHECK_POPPY) \
		$(XCHECK_FILES) > xcheck.log 2>&1; status=$$?; tail -3 xcheck.log; \
		[ $$status -eq 0 ] && tail -1 xcheck.log | grep -qx 'BENCH PASS'

# The same check with reset never applied must fail.
xcheck-bad:
	@mkdir -p $(SIM_WORK)/xcheck
	cd $(SIM_WORK)/xcheck && $(POPPY) sim --timescale 1ns/1ps --top xcheck_tb --seed 1 $(XCHECK_POPPY) +no_reset \
		$(XCHECK_FILES) > xcheck_bad.log 2>&1; status=$$?; tail -3 xcheck_bad.log; \
		if [ $$status -ne 0 ] || tail -1 xcheck_bad.log | grep -q 'BENCH FAIL'; then \
			echo 'xcheck without reset fails, as it must'; \
		else echo 'xcheck without reset passed'; exit 1; fi

# OTHER BANK COUNTS
# The product's bench at the other counts of the allowed range, each compiled
# with its own define.
SWEEP_BANKS := $(filter-out $(NUM_BANKS),10 12 14)

$(SIM_WORK)/banks_%/Vsdp_tb: $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_FLAGS) +define+SDP_NUM_BANKS=$* --top-module sdp_tb -Mdir $(SIM_WORK)/banks_$*/obj -o ../Vsdp_tb \
		$(SIM_MODELS) $(SIM_RTL) $(SDP_ROOT)/rtl/sdp_top.sv $(BENCH_FILES) > $(SIM_WORK)/banks_$*/build.log 2>&1 \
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

# PLANTED CHANGES IN THE GUARD
# guard-mutants runs every bench in Poppy, which compiles and runs a unit bench
# or the bench's LANE_MAP cases in about a second. Verilator builds of the unit
# bench copies took about 14 minutes on four threads.
MAP_CASES := map_open map_close map_reset map_gap

guard-mutants: export SDP_UNIT_SIMULATE = $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 --top
guard-mutants: export SDP_TOP_SIMULATE = $(POPPY) sim --timescale 1ns/1ps --top sdp_tb --seed 1 --threads 1 --build-threads 1 \
	$(POPPY_DEFINES) $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) +num_banks=$(NUM_BANKS) +period_ns=$(PERIOD_NS)
guard-mutants: export SDP_MAP_RUNS = $(call runs_with,$(MAP_CASES))

# CONNECTION AND INGRESS RULES
# tests/rules_tb.sv runs its cases from reset, one after the other, in Poppy.
# RULES_RTL names another rtl folder (an RTL worktree's), RULES_CASES a subset
# of the cases, RULES_PLUSARGS more plusargs (+hold_bound=, +first_dword_bound=,
# +random_rounds=, +seed=), and RULES_WORK the run folder.
RULES_RTL ?= $(SDP_ROOT)/rtl
RULES_WORK ?= $(SDP_ROOT)/build/rules$(PRODUCT_SUFFIX)
RULES_CASES ?= limit_one lane_failure lane_failure_random port_cap abort_stall open_stall drop_stall \
	open_dispatch_stall open_all_stall
RULES_PLUSARGS ?=
space := $(subst ,, )

# The folder is listed when the run starts, since rules-r20 fills it just before.
rules_files = $(SIM_MODELS) $(1)/sdp_pkg.sv $$(ls $(1)/*.sv | grep -v '/sdp_pkg[.]sv$$') $(SDP_ROOT)/tests/rules_tb.sv

# Runs the cases on the rtl folder $(1) into the log $(2). An assertion of the
# block also ends the run non-zero.
define rules_run
	@mkdir -p $(dir $(2))
	@cd $(dir $(2)) && $(POPPY) sim --timescale 1ns/1ps --top rules_tb --seed 1 --threads 2 --build-threads 2 \
		$(POPPY_DEFINES) $(call rules_files,$(1)) +cases=$(subst $(space),$(comma),$(strip $(RULES_CASES))) \
		$(RULES_PLUSARGS) > $(2) 2>&1; echo $$? > $(2).status
	@awk '/^CASE .* at [0-9]+ banks$$/ { delete shown; print; next } \
		/^CASE .* (PASS|FAIL)/ || /^RULES / || /^ERROR/ || /^first dword/ { print; next } \
		/^[0-9]+: [a-z_]+: / && $$3 != "further" && !shown[$$2]++ { print }' $(2)
endef

.PHONY: rules rules-r20
rules:
	$(call rules_run,$(abspath $(RULES_RTL)),$(RULES_WORK)/rules.log)
	@status=$$(cat $(RULES_WORK)/rules.log.status); \
	if [ "$$status" = 0 ] && grep '^RULES ' $(RULES_WORK)/rules.log | tail -1 | grep -qx 'RULES PASS [0-9]* cases'; then \
		echo "rules: every case passes on $(abspath $(RULES_RTL)) at $(NUM_BANKS) banks"; \
	else echo "rules: failed on $(abspath $(RULES_RTL)) at $(NUM_BANKS) banks (exit $$status), log $(RULES_WORK)/rules.log"; exit 1; fi

# RELEASE 2.0 RTL
# Each case must fail on release 2.0's RTL by the rule of the fault it checks.
RULES_R20_COMMIT := a945c7d
RULES_R20_FAULTS := limit_one:empty_connection lane_failure:idle_gap lane_failure_random:idle_gap port_cap:held_empty \
	abort_stall:ingress_stall open_stall:ingress_stall drop_stall:ingress_stall open_dispatch_stall:ingress_stall \
	open_all_stall:ingress_stall

rules-r20:
	@rm -rf $(RULES_WORK)/r20 && mkdir -p $(RULES_WORK)/r20/rtl
	@cd $(SDP_ROOT) && for file in $$(git ls-tree --name-only $(RULES_R20_COMMIT) rtl/); do \
		git show $(RULES_R20_COMMIT):$$file > $(RULES_WORK)/r20/$$file || exit 1; done
	$(call rules_run,$(RULES_WORK)/r20/rtl,$(RULES_WORK)/r20/rules.log)
	@log=$(RULES_WORK)/r20/rules.log; misses=0; \
	for fault in $(filter $(addsuffix :%,$(RULES_CASES)),$(RULES_R20_FAULTS)); do \
		name=$${fault%%:*}; rule=$${fault##*:}; \
		line=$$(grep "^CASE $$name \(PASS\|FAIL\)" $$log); \
		if echo "$$line" | grep -q "^CASE $$name FAIL:.* $$rule [0-9]"; then \
			echo "release 2.0: $$name fails on $$rule, as it must"; \
		else echo "release 2.0: $$name does not fail on $$rule: $${line:-no result}"; misses=$$((misses + 1)); fi; \
	done; \
	[ $$misses -eq 0 ]

# PLANTED FAULTS
# Each rule that release 2.0 does not break is made to fail once by a fault
# planted in the bench's view of the pins (+plant=) or by a tight bound.
RULES_PLANTS := frame_break:limit_one:+plant=frame_break frame_initiator:limit_one:+plant=frame_initiator \
	moved_first:lane_failure:+plant=moved_first drain:drop_stall:+plant=drain first_dword:limit_one:+first_dword_bound=100 \
	not_reached:open_dispatch_stall:+plant=not_reached

.PHONY: rules-bad
rules-bad:
	@mkdir -p $(RULES_WORK)/bad
	@misses=0; for plant in $(RULES_PLANTS); do \
		rule=$${plant%%:*}; rest=$${plant#*:}; name=$${rest%%:*}; plusarg=$${rest#*:}; \
		(cd $(RULES_WORK)/bad && $(POPPY) sim --timescale 1ns/1ps --top rules_tb --seed 1 --threads 2 --build-threads 2 \
			$(POPPY_DEFINES) $(call rules_files,$(abspath $(RULES_RTL))) +cases=$$name $$plusarg > $$rule.log 2>&1); \
		line=$$(grep "^CASE $$name \(PASS\|FAIL\)" $(RULES_WORK)/bad/$$rule.log); \
		if echo "$$line" | grep -q "^CASE $$name FAIL:.* $$rule [0-9]"; then \
			echo "$$name with $$plusarg fails on $$rule, as it must"; \
		else echo "$$name with $$plusarg does not fail on $$rule: $${line:-no result}"; misses=$$((misses + 1)); fi; \
	done; \
	[ $$misses -eq 0 ]

# SETTINGS
# The top Makefile may set these before it includes this file.
SDP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SDP_TOP ?= sdp_top
RTL_FILES ?= $(wildcard $(SDP_ROOT)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(SDP_ROOT)/rtl/*.sv))
THREADS ?= 8
FLOW_WORK ?= $(SDP_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
PYTHON ?= python3

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7)/lib/NLDM
SDP_MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

# SYNTHESIS
# Slow corner, LVT ahead of SLVT, macros' Liberty last.
SYNTH_DIR := $(FLOW_WORK)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SDP_TOP).v
SYNTH_CELL_LIBS := $(foreach vt,LVT SLVT,\
	$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(foreach macro,$(SDP_MACROS),$(ASAP7_LIBS)/$(macro).lib)
SYNTH_DEFINES := $(if $(NUM_BANKS),SDP_NUM_BANKS=$(NUM_BANKS))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDP_ROOT)/constraints/flow.sdc $(SDP_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(SDP_TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_SDC=$(SDP_ROOT)/constraints/flow.sdc SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_NETLIST=$@.tmp SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SDP_ROOT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@
	grep -E "FLOW-040|^cells|^area" $(SYNTH_DIR)/synth.log

# CELLS BY UNIT
# The same synthesis with every module boundary kept, for the unit table of the synthesis record only.
SYNTH_UNITS_DIR := $(FLOW_WORK)/synth_units

.PHONY: synth-units
synth-units: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_UNITS_DIR)
	SYNTH_TOP=$(SDP_TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_SDC=$(SDP_ROOT)/constraints/flow.sdc SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_NETLIST=$(SYNTH_UNITS_DIR)/$(SDP_TOP).v SYNTH_THREADS=$(THREADS) SYNTH_KEEP_HIERARCHY=1 \
	SYNTH_UNITS_REPORT=$(SYNTH_UNITS_DIR)/cell_usage.txt \
	$(GATESYN) $(SDP_ROOT)/tools/synth.tcl > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_UNITS_DIR)/synth.log; exit 1)
	$(PYTHON) $(SDP_ROOT)/flow/unit_cells.py $(SYNTH_UNITS_DIR)/$(SDP_TOP).v $(SYNTH_NETLIST)

# PLACE AND ROUTE
# The flow's own synthesis is skipped: its netlist and SDC are copied in, and make is told (-o) never
# to rebuild them. A changed netlist or SDC clears the first stage, and a hook whose content changed the
# stage that sources it, so the flow restarts there from the saved databases.
RESULTS := $(FLOW_WORK)/results/asap7/sdp/base
# The repairs after the tree and after global route keep hold buffers to the ends that miss the margin.
FLOW_REPAIR_ARGS := -hold_missed_only
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
# The flow reads its configuration, hooks, constraints and pin lists from a copy in the build folder,
# FLOW_SRC, where a file is written again only when its content differs: the flow's own rules, which
# compare dates, then see a change of content and nothing else.
FLOW_SRC := $(FLOW_WORK)/src
FLOW_SRC_FILES = $(patsubst $(SDP_ROOT)/%,%,$(wildcard $(SDP_ROOT)/flow/* $(SDP_ROOT)/constraints/* $(SDP_ROOT)/floorplan/pins_*.txt))
ORFS := $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SRC)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SDP_ROOT=$(FLOW_SRC) SDP_NETLIST=$(SYNTH_NETLIST) \
	DONT_USE_CELLS="$(DONT_USE)" SDP_REPAIR_ARGS="$(FLOW_REPAIR_ARGS)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A stage's hooks are judged by content: the SHA-256 of each, with its path within the checkout, as
# of the stage's last start, is kept beside its database (<stage>.inputs), so a new checkout over a
# kept build folder redoes nothing, and a changed hook clears the stage whatever its date. A missing
# or unreadable hook stops make.
define restart_after
	@sums=$$(sha256sum $(2)) || { echo "restart_after $(1): cannot read $(2)"; exit 1; }; \
	sums=$$(echo "$$sums" | sed 's|  $(SDP_ROOT)/|  |'); \
	if [ -f $(RESULTS)/$(1) ] && [ "$$sums" != "$$(cat $(RESULTS)/$(1).inputs 2>/dev/null)" ]; then \
		echo "hooks of $(1) changed or not yet recorded: the flow restarts at $(1)"; \
		echo "$$sums" | diff - $(RESULTS)/$(1).inputs 2>/dev/null | sed -n 's/^< [0-9a-f]*  /  changed: /p'; \
		rm -f $(RESULTS)/$(1); fi; \
	echo "$$sums" > $(RESULTS)/$(1).inputs
endef

.PHONY: flow-inputs floorplan place
flow-inputs: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS) $(FLOW_SRC)/flow $(FLOW_SRC)/constraints $(FLOW_SRC)/floorplan
	@for file in $(FLOW_SRC_FILES); do \
		cmp -s $(SDP_ROOT)/$$file $(FLOW_SRC)/$$file || cp $(SDP_ROOT)/$$file $(FLOW_SRC)/$$file || exit 1; done
	@if ! cmp -s $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v || ! cmp -s $(SDP_ROOT)/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc; then \
		cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v; cp $(SDP_ROOT)/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc; \
		rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; echo "new netlist or SDC: the flow restarts at 1_synth"; fi
	$(call restart_after,2_1_floorplan.odb,$(addprefix $(SDP_ROOT)/flow/,outline.tcl floorplan.tcl scan_swap.tcl config.mk) $(wildcard $(SDP_ROOT)/floorplan/pins_*.txt))
	$(call restart_after,3_5_place_dp.odb,$(addprefix $(SDP_ROOT)/flow/,place_end.tcl pdn_check.tcl))
	$(call restart_after,3_3_place_gp.odb,$(addprefix $(SDP_ROOT)/flow/,scan_stitch.tcl spares.tcl))
	@echo "$(FLOW_REPAIR_ARGS)" > $(RESULTS)/repair.settings.new; \
	if [ -f $(RESULTS)/4_1_cts.odb ] && ! cmp -s $(RESULTS)/repair.settings.new $(RESULTS)/repair.settings; then \
		echo "new repair options: the flow restarts at 4_1_cts.odb"; rm -f $(RESULTS)/4_1_cts.odb; fi; \
	mv $(RESULTS)/repair.settings.new $(RESULTS)/repair.settings
	$(call restart_after,4_1_cts.odb,$(addprefix $(SDP_ROOT)/flow/,cts_macros_off.tcl cts_repair.tcl port_clocks.tcl scan_reorder.tcl route.mk grt_repair.tcl))
	$(call restart_after,5_4_eco.odb,$(addprefix $(SDP_ROOT)/flow/,eco.tcl eco_route.tcl final_rc.tcl))
	$(call restart_after,6_1_fill.odb,$(SDP_ROOT)/flow/final_rc.tcl)

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place

# CLOCK TREE, ROUTING AND GDS
# finish runs the ECO stage, then fill, the final report and the GDS merge.
.PHONY: cts grt route eco finish
cts: flow-inputs
	$(ORFS) cts

grt: flow-inputs
	$(ORFS) grt

route: flow-inputs
	$(ORFS) route

# ECO
# The stage reads 5_3_fillcell.odb, the router's last database, and leaves it as it is. Its own
# database, 5_4_eco.odb, is copied to 5_route.odb, which the finish stage reads. Margins given on make's
# command line (SDP_ECO_SETUP_MARGIN, SDP_ECO_HOLD_MARGIN) are a trial. The stage runs again whenever
# they or the repair options differ from those of its last run, and so also on the way back from a trial.
ECO_ODB := $(RESULTS)/5_4_eco.odb
ECO_LOG := $(FLOW_WORK)/logs/asap7/sdp/base/5_4_eco.log
ECO_SETTINGS := $(RESULTS)/5_4_eco.settings

# laypnr's repair_timing pads hold ends that already meet the margin (a 10 ps trial on release 1 added
# 1,939 buffers for 27 ends, and 28 with -hold_missed_only) and moves cells along late paths. The stage
# passes these options of its own to repair_timing.
ECO_REPAIR_ARGS := -hold_missed_only -skip_cell_moves


eco: route
	@echo "$(SDP_ECO_SETUP_MARGIN) $(SDP_ECO_HOLD_MARGIN) $(ECO_REPAIR_ARGS)" > $(ECO_SETTINGS).new
	@cmp -s $(ECO_SETTINGS).new $(ECO_SETTINGS) || rm -f $(ECO_ODB)
	@mv $(ECO_SETTINGS).new $(ECO_SETTINGS)
	$(MAKE) --no-print-directory $(ECO_ODB)

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SRC)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SDP_ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" > /dev/null \
		|| (tail -30 $(ECO_LOG); exit 1)
	cp $@ $(RESULTS)/5_route.odb
	@grep '^eco:' $(ECO_LOG)

finish: eco
	$(ORFS) finish

# An ECO that changed nothing leaves a routed DEF equal to the router's, byte for byte.
ECO_CHECK_DIR := $(FLOW_WORK)/eco_check

.PHONY: eco-unchanged
eco-unchanged:
	mkdir -p $(ECO_CHECK_DIR)
	for stage in 5_3_fillcell 5_4_eco; do \
		cd $(FLOW_WORK) && ROUTED_ODB=$(RESULTS)/$$stage.odb ROUTED_DEF=$(ECO_CHECK_DIR)/$$stage.def \
		$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/routed_def.tcl > $(ECO_CHECK_DIR)/$$stage.log 2>&1 \
			|| { tail -20 $(ECO_CHECK_DIR)/$$stage.log; exit 1; }; done
	cmp $(ECO_CHECK_DIR)/5_3_fillcell.def $(ECO_CHECK_DIR)/5_4_eco.def
	@echo "eco-unchanged: the routed DEFs of 5_3_fillcell.odb and 5_4_eco.odb are equal"

# A stage's database that is missing is made by running the flow up to it; an existing one is
# refreshed by 'make place' or 'make finish', which restart from the stage whose inputs changed.
$(RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place

$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory finish

# PLACED VIEWS
# The router's database is read only by itself, so the placed design leaves it as DEF and a netlist.
PLACED_DEF := $(FLOW_WORK)/placed.def

.PHONY: placed placed-image vt-check floorplan-check
placed: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_place.odb $(SDP_ROOT)/flow/placed_report.tcl
	cd $(FLOW_WORK) && PLACED_ODB=$(RESULTS)/3_place.odb PLACED_SDC=$(SDP_ROOT)/constraints/flow.sdc \
	PLACED_DEF=$@ PLACED_NETLIST=$(FLOW_WORK)/placed.v REPORT_DIR=$(FLOW_WORK)/reports \
	PLATFORM_DIR=$(ASAP7) SLOW_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/placed_report.tcl > $(FLOW_WORK)/placed_report.log 2>&1 \
		|| (tail -30 $(FLOW_WORK)/placed_report.log; exit 1)
	cat $(FLOW_WORK)/reports/placed_summary.txt

placed-image: $(PLACED_DEF)
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) IMAGE=$(FLOW_WORK)/placed.png IMAGE_WIDTH=1400 \
	PLATFORM_DIR=$(ASAP7) $(OPENROAD) -no_splash -exit $(SDP_ROOT)/flow/image.tcl > $(FLOW_WORK)/image.log 2>&1 \
		|| (tail -20 $(FLOW_WORK)/image.log; exit 1)

vt-check: $(PLACED_DEF)
	$(PYTHON) $(SDP_ROOT)/flow/vt_share.py $(PLACED_DEF)

floorplan-check: $(PLACED_DEF)
	cd $(FLOW_WORK) && PLACED_DEF=$(PLACED_DEF) PLATFORM_DIR=$(ASAP7) SDP_ROOT=$(SDP_ROOT) \
	$(OPENROAD) -no_splash -exit $(SDP_ROOT)/flow/check_floorplan.tcl

# ROUTED VIEWS
# Sign-off reads the routed design as DEF, written by the router from its final database. The bank
# report times the read path of every bank on the extracted wires at SS.
ROUTED_DEF := $(FLOW_WORK)/routed.def

.PHONY: routed routed-image bank-report group-report
routed: $(ROUTED_DEF)

$(ROUTED_DEF): $(RESULTS)/6_final.odb $(SDP_ROOT)/flow/routed_def.tcl
	cd $(FLOW_WORK) && ROUTED_ODB=$< ROUTED_DEF=$@ \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/routed_def.tcl > $(FLOW_WORK)/routed_def.log 2>&1 \
		|| (tail -30 $(FLOW_WORK)/routed_def.log; exit 1)

routed-image: $(ROUTED_DEF)
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ROUTED_DEF) IMAGE=$(FLOW_WORK)/routed.png IMAGE_WIDTH=800 \
	PLATFORM_DIR=$(ASAP7) $(OPENROAD) -no_splash -exit $(SDP_ROOT)/flow/image.tcl > $(FLOW_WORK)/routed_image.log 2>&1 \
		|| (tail -20 $(FLOW_WORK)/routed_image.log; exit 1)

group-report: $(RESULTS)/6_final.odb
	cd $(FLOW_WORK) && ROUTED_ODB=$< REPORT=$(FLOW_WORK)/reports/group_setup_routed.txt \
	PLATFORM_DIR=$(ASAP7) SLOW_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" SDC=$(SDP_ROOT)/constraints/func.sdc \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/group_report.tcl > $(FLOW_WORK)/group_report.log 2>&1 \
		|| (tail -30 $(FLOW_WORK)/group_report.log; exit 1)
	cat $(FLOW_WORK)/reports/group_setup_routed.txt

bank-report: $(RESULTS)/6_final.odb
	cd $(FLOW_WORK) && ROUTED_ODB=$< REPORT=$(FLOW_WORK)/reports/bank_latency_routed.txt \
	PLATFORM_DIR=$(ASAP7) SLOW_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" SDC=$(SDP_ROOT)/constraints/func.sdc \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/bank_report.tcl > $(FLOW_WORK)/bank_report.log 2>&1 \
		|| (tail -30 $(FLOW_WORK)/bank_report.log; exit 1)
	cat $(FLOW_WORK)/reports/bank_latency_routed.txt

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through links, so each check runs in the real
# build folder with its inputs one level below. The synthesized netlist is proved against the RTL, from
# eight clocks of rst_n low, which pass the synchronizer and the reset tree. Where the RTL holds an x
# (an index past the end of an array, say), the netlist may take any value there. The placed netlist is
# then proved against the synthesized one, register by register, with scan_en held at 0 and scan_out
# taken off both sides, since the RTL ties it low and the chains drive it. The scan path adds a reader
# to every flop, which the control rule would refuse, so that rule is off for this second proof. The
# spare cells have no partner in the synthesized netlist, and a free spare's output reaches at most a
# scan input, which scan_en at 0 does not select: the proof takes the free spares out of the placed
# netlist first (flow/strip_spares.py, which fails on a spare that drives anything else), so that the
# registers stay paired one to one. The checker's own allowance for unread registers refused this job.
EQUIV_DIR := $(realpath $(dir $(FLOW_WORK)))/$(notdir $(FLOW_WORK))/equiv
EQUIV_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
comma := ,
without_scan_out := perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/output (\[7:0\] )?scan_out;/wire $$1scan_out;/'

define equiv_job
	printf '%s\n' \
		"input_paths:" "  - ['in/$(2)', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(SDP_TOP)'" \
		"verilog_design2_top: '$(SDP_TOP)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"coarse_cells: true" \
		"clock: ['clk']" "reset: {rst_n: 0}" "reset_cycles: 8" \
		"budget_wall_s: 1800" "threads: $(THREADS)" \
		"report_json: report.json" $(3) > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 $(1)/eqcheck.log; exit $$status
endef

# EQUIV_NETLIST names another netlist of the flow for the second proof, such as the final one.
EQUIV_NETLIST ?= $(FLOW_WORK)/placed.v
EQUIV_STAGE ?= placed

.PHONY: equiv-synth equiv-placed
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(GATESYN) ref --top $(SDP_TOP) $(addprefix -D ,$(SYNTH_DEFINES)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/synth/in/ref.v \
		--findings $(EQUIV_DIR)/synth/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/synth/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/synth/ref.log; exit 1)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,$(EQUIV_DIR)/synth,ref.v,"hints: ['in/stages']" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/synth/in/findings.txt && echo dont_care || echo free)")

equiv-placed: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)/$(EQUIV_STAGE)
	mkdir -p $(EQUIV_DIR)/$(EQUIV_STAGE)/in
	$(GATESYN) ref --top $(SDP_TOP) $(addprefix -D ,$(SYNTH_DEFINES)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/$(EQUIV_STAGE)/in/ref.v \
		$(RTL_FILES) > $(EQUIV_DIR)/$(EQUIV_STAGE)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(EQUIV_STAGE)/ref.log; exit 1)
	$(without_scan_out) $(SYNTH_NETLIST) > $(EQUIV_DIR)/$(EQUIV_STAGE)/in/synth.v
	$(PYTHON) $(SDP_ROOT)/flow/strip_spares.py $(EQUIV_NETLIST) $(EQUIV_DIR)/$(EQUIV_STAGE)/stripped.v --expect all
	$(without_scan_out) $(EQUIV_DIR)/$(EQUIV_STAGE)/stripped.v > $(EQUIV_DIR)/$(EQUIV_STAGE)/in/net.v
	$(call equiv_job,$(EQUIV_DIR)/$(EQUIV_STAGE),synth.v,"registers: paired" "golden_x: free" \
		"constants: {scan_en: 0}" "control_rule: off")

# Fails when a tool that the flow and the benches name is not installed.
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(VERILATOR) $(OPENROAD); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

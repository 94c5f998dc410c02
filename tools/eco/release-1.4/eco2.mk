# ECO 2
# Release 1.4 is release 1.3's routed database with a metal-only change: the netlist difference of the
# patched RTL, made of free spare cells. The patches in eco/ go onto a copy of the project in
# ECO_ROOT, where the changed RTL is synthesized and the ECO's layout results are kept, so that the
# copy's own make targets (bench, checks, hand-off views) run on release 1.4. The copy is refreshed by
# content: a file that did not change keeps its date, and so does every stage built from it.
ECO_ROOT := $(SDP_ROOT)/build/eco2
ECO_STAGE := $(SDP_ROOT)/build/eco2-stage
ECO_PATCHES := $(sort $(wildcard $(SDP_ROOT)/eco/*.patch))
ECO_FLOW := $(ECO_ROOT)/build/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/sdp/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/sdp/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/sdp/base
ECO_SYNTH := $(ECO_FLOW)/synth/$(SDP_TOP).v
ECO_WORK := $(ECO_ROOT)/build/eco
ECO_ROUTED_DEF := $(ECO_FLOW)/routed.def
ECO_ORFS := $(MAKE) --no-print-directory -C $(ECO_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_FLOW) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SDP_ROOT=$(ECO_ROOT) SDP_NETLIST=$(ECO_SYNTH) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco2-source eco2-synth

# SOURCE COPY
# patch fails on any hunk that does not apply exactly (no fuzz, no reversed patch).
eco2-source:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_ROOT)
	cd $(SDP_ROOT) && tar cf - --exclude=./build --exclude=./.git --exclude=./doc --exclude=./runs . | tar xf - -C $(ECO_STAGE)
	@for p in $(ECO_PATCHES); do \
		echo "applying $$(basename $$p)"; \
		patch -d $(ECO_STAGE) -p1 -F0 -N --no-backup-if-mismatch -r - -s < $$p \
			|| { echo "eco2-source: $$(basename $$p) does not apply cleanly"; exit 1; }; done
	rsync -rlc --delete --exclude=/build $(ECO_STAGE)/ $(ECO_ROOT)/
	rm -rf $(ECO_STAGE)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		fix = lambda p: "build/eco2/" + p if p.split("/")[0] in ("rtl", "tb") else p; \
		d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
		d["model"] = fix(d["model"]); d["spec"] = "doc/interface.rst"; \
		json.dump(d, open(sys.argv[2] + ".tmp", "w"), indent=2)' $(ECO_ROOT)/design.json $(ECO_ROOT)/design.signoff.json
	cmp -s $(ECO_ROOT)/design.signoff.json.tmp $(ECO_ROOT)/design.signoff.json \
		&& rm $(ECO_ROOT)/design.signoff.json.tmp || mv $(ECO_ROOT)/design.signoff.json.tmp $(ECO_ROOT)/design.signoff.json

# SYNTHESIS OF THE CHANGED RTL
eco2-synth: eco2-source
	$(MAKE) --no-print-directory -C $(ECO_ROOT) synth THREADS=$(THREADS)

# LOGIC DIFFERENCE
# The equivalence checker compares release 1.3's synthesis with the changed RTL's, registers paired by
# name, and lists every compare point that differs; an undecided point stops the stage. The netlist
# patch then copies the changed ends' new logic down to nets that the routed netlist already has,
# and removes no old cell.
ECO_DIFF := $(ECO_WORK)/diff
ECO_CHANGED := $(ECO_WORK)/changed.txt
ECO_PATCH_TCL := $(ECO_WORK)/patch.tcl
ECO_EDITS := $(ECO_WORK)/edits.tcl
ECO_BINDING := $(ECO_WORK)/binding.csv
eco_without_scan_out := perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/output (\[7:0\] )?scan_out;/wire $$1scan_out;/'

$(ECO_CHANGED): $(SYNTH_NETLIST) $(ECO_SYNTH)
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in
	$(GATESYN) ref --top $(SDP_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(ECO_DIFF)/in/ref.v \
		$(RTL_FILES) > $(ECO_DIFF)/ref.log 2>&1 || (tail -20 $(ECO_DIFF)/ref.log; exit 1)
	$(eco_without_scan_out) $(SYNTH_NETLIST) > $(ECO_DIFF)/in/old.v
	$(eco_without_scan_out) $(ECO_SYNTH) > $(ECO_DIFF)/in/new.v
	printf '%s\n' \
		"input_paths:" "  - ['in/new.v', 'in/ref.v.boxes']" "  - ['in/old.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(SDP_TOP)'" "verilog_design2_top: '$(SDP_TOP)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" "coarse_cells: true" "clock: ['clk']" "reset: {rst_n: 0}" "reset_cycles: 8" \
		"registers: paired" "golden_x: free" "constants: {scan_en: 0}" "control_rule: off" \
		"search: points" "max_reported_differences: 1000" \
		"budget_wall_s: 1800" "threads: $(THREADS)" "report_json: report.json" > $(ECO_DIFF)/job.yaml
	cd $(ECO_DIFF) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 $(ECO_DIFF)/eqcheck.log; \
		if [ $$status -eq 0 ]; then echo "eco2-diff: the two syntheses are equal, there is nothing to patch"; exit 1; fi
	$(PYTHON) $(SDP_ROOT)/tools/changed_points.py $(ECO_DIFF)/report.json $@

$(ECO_PATCH_TCL): $(ECO_CHANGED) $(RESULTS)/6_final.v $(SDP_ROOT)/eco/netlist_patch.py
	$(PYTHON) $(SDP_ROOT)/eco/netlist_patch.py --old $(RESULTS)/6_final.v --new $(ECO_SYNTH) \
		$(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) --hold scan_en=0 --inserted 'scan_out*' \
		--changed $(ECO_CHANGED) --keep-old --from-leaves --prefix eco2 --tcl $@.tmp --report $(ECO_WORK)/patch.json
	mv $@.tmp $@

# SLACK OF THE PATCH'S INPUTS
# On a copy of release 1.3's final database, which the layout stage below starts from too.
ECO_SLACK := $(ECO_WORK)/slack.txt
$(ECO_SLACK): $(ECO_PATCH_TCL) $(RESULTS)/6_final.odb $(SDP_ROOT)/flow/eco2_slack.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco2_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco2_start.sdc
	sed -n 's/.*{{pin} {\(.*\)} {\([A-Z0-9]*\)}}$$/\1 \2/p' $(ECO_PATCH_TCL) | sort -u > $(ECO_WORK)/pins.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco2_slack.tcl RUN_LOG_NAME_STEM=eco2_slack \
		SDP_ECO_PINS=$(ECO_WORK)/pins.txt SDP_ECO_SLACK=$@ > /dev/null || (tail -30 $(ECO_LOGS)/eco2_slack.log; exit 1)

# SPARE BINDING
# The patch's logic mapped by synthesis onto the spare kinds alone, each gate bound to the nearest free
# spare of its kind in release 1.3's routed DEF, with spare buffers on long nets.
$(ECO_EDITS): $(ECO_PATCH_TCL) $(ECO_SLACK) $(ROUTED_DEF) $(SDP_ROOT)/eco/spare_patch.py $(SDP_ROOT)/tools/spare_map.tcl
	$(PYTHON) $(SDP_ROOT)/eco/spare_patch.py --patch $(ECO_PATCH_TCL) --def $(ROUTED_DEF) --lef-dir $(ASAP7)/lef \
		--slack $(ECO_SLACK) \
		$(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) --mapper "$(GATESYN) $(SDP_ROOT)/tools/spare_map.tcl" \
		--work $(ECO_WORK)/map --prefix eco2 --tcl $@.tmp --binding $(ECO_BINDING) \
		--source "release 1.3's routed DEF and the patch of make eco2" --report $(ECO_WORK)/spares.json
	mv $@.tmp $@

.PHONY: eco2-patch eco2
eco2-patch: eco2-synth
	$(MAKE) --no-print-directory $(ECO_EDITS)

# LAYOUT
# The start is a copy of release 1.3's final database. eco2.tcl applies the bound patch and routes the
# changed nets (5_3_fillcell); the post-route ECO stage then times the result at SS and FF and stops
# if a margin is missed, since a metal-only change may not add cells (5_4_eco, copied to 5_route);
# the finish writes the final report, GDS and netlist.
$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_EDITS) $(RESULTS)/6_final.odb $(SDP_ROOT)/flow/eco2.tcl $(SDP_ROOT)/flow/eco_route.tcl
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_3_eco2 SDP_ECO_EDITS=$(ECO_EDITS) > /dev/null \
		|| (tail -30 $(ECO_LOGS)/5_3_eco2.log; exit 1)
	@head -1 $(ECO_REPORTS)/5_3_eco2.rpt

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_3_fillcell.odb $(SDP_ROOT)/flow/eco.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SDP_ECO_SPARES_ONLY=1 > /dev/null \
		|| (tail -30 $(ECO_LOGS)/5_4_eco.log; exit 1)
	cp $@ $(ECO_RESULTS)/5_route.odb
	@grep '^eco:' $(ECO_LOGS)/5_4_eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_4_eco.odb
	$(ECO_ORFS) do-finish do-gds > $(ECO_LOGS)/finish.log 2>&1 || (tail -30 $(ECO_LOGS)/finish.log; exit 1)
	test -f $(ECO_RESULTS)/6_final.gds

eco2: eco2-patch
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -C $(ECO_ROOT) routed THREADS=$(THREADS)

# SLACK BEFORE AND AFTER
# Setup at SS and hold at FF, on the router's extraction, of the pins that the patch reads and of the
# changed ends, on release 1.3's final database and on the ECO'd one (runs/eco2_paths.txt, generated).
.PHONY: eco2-paths
eco2-paths:
	{ sed -n 's/.*{{pin} {\(.*\)} {\([A-Z0-9]*\)}}$$/\1 \2/p' $(ECO_EDITS) | sort -u; sed 's/:data$$/ D/' $(ECO_CHANGED); } > $(ECO_WORK)/path_pins.txt
	for stage in eco2_start 6_final; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco2_slack.tcl RUN_LOG_NAME_STEM=eco2_paths_$$stage SDP_ECO_STAGE=$$stage \
			SDP_ECO_PINS=$(ECO_WORK)/path_pins.txt SDP_ECO_SLACK=$(ECO_WORK)/paths_$$stage.txt > /dev/null \
			|| { tail -20 $(ECO_LOGS)/eco2_paths_$$stage.log; exit 1; }; done
	{ echo "# Generated by make eco2-paths: slack in ps on the router's extraction, release 1.3 and release 1.4."; \
		echo "# pin setup_SS_1.3 setup_SS_1.4 hold_FF_1.3 hold_FF_1.4"; \
		for stage in eco2_start 6_final; do \
			awk '{print $$1"/"$$2, $$3, $$4}' $(ECO_WORK)/paths_$$stage.txt | sort > $(ECO_WORK)/paths_$$stage.sorted; done; \
		join $(ECO_WORK)/paths_eco2_start.sorted $(ECO_WORK)/paths_6_final.sorted \
		| awk '{printf "%s %.1f %.1f %.1f %.1f\n", $$1, $$2, $$4, $$3, $$5}'; } > $(SDP_ROOT)/runs/eco2_paths.txt
	cat $(SDP_ROOT)/runs/eco2_paths.txt

# ECO 1
# Release 1.2 is release 1.1's routed database with the netlist patch of ECO 1 applied. The patches in
# eco/ go onto a copy of the project in ECO_ROOT, where the changed RTL is synthesized and the ECO's
# layout results are kept, so that the copy's own make targets (bench, checks, hand-off views) run on
# release 1.2. The copy is refreshed by content: a file that did not change keeps its date, and so
# does every stage built from it.
ECO_ROOT := $(SDP_ROOT)/build/eco1
ECO_STAGE := $(SDP_ROOT)/build/eco1-stage
ECO_PATCHES := $(sort $(wildcard $(SDP_ROOT)/eco/*.patch))
ECO_FLOW := $(ECO_ROOT)/build/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/sdp/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/sdp/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/sdp/base
ECO_SYNTH := $(ECO_FLOW)/synth/$(SDP_TOP).v
ECO_PATCH_TCL := $(ECO_ROOT)/build/eco/patch.tcl
ECO_ROUTED_DEF := $(ECO_FLOW)/routed.def
ECO_ORFS := $(MAKE) --no-print-directory -C $(ECO_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_FLOW) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SDP_ROOT=$(ECO_ROOT) SDP_NETLIST=$(ECO_SYNTH) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco1-source eco1-synth eco1-patch eco1 eco1-routed

# SOURCE COPY
# patch fails on any hunk that does not apply exactly (no fuzz, no reversed patch).
eco1-source:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_ROOT)
	cd $(SDP_ROOT) && tar cf - --exclude=./build --exclude=./.git --exclude=./doc --exclude=./runs . | tar xf - -C $(ECO_STAGE)
	@for p in $(ECO_PATCHES); do \
		echo "applying $$(basename $$p)"; \
		patch -d $(ECO_STAGE) -p1 -F0 -N --no-backup-if-mismatch -r - -s < $$p \
			|| { echo "eco1-source: $$(basename $$p) does not apply cleanly"; exit 1; }; done
	rsync -rlc --delete --exclude=/build $(ECO_STAGE)/ $(ECO_ROOT)/
	rm -rf $(ECO_STAGE)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		fix = lambda p: "build/eco1/" + p if p.split("/")[0] in ("rtl", "tb") else p; \
		d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
		d["model"] = fix(d["model"]); d["spec"] = "doc/interface.rst"; \
		json.dump(d, open(sys.argv[2] + ".tmp", "w"), indent=2)' $(ECO_ROOT)/design.json $(ECO_ROOT)/design.signoff.json
	cmp -s $(ECO_ROOT)/design.signoff.json.tmp $(ECO_ROOT)/design.signoff.json \
		&& rm $(ECO_ROOT)/design.signoff.json.tmp || mv $(ECO_ROOT)/design.signoff.json.tmp $(ECO_ROOT)/design.signoff.json

# SYNTHESIS OF THE CHANGED RTL
eco1-synth: eco1-source
	$(MAKE) --no-print-directory -C $(ECO_ROOT) synth THREADS=$(THREADS)

# NETLIST PATCH
# The difference between release 1.1's routed netlist and the changed RTL's synthesis, as edits.
$(ECO_PATCH_TCL): $(RESULTS)/6_final.v $(ECO_SYNTH) $(SDP_ROOT)/eco/netlist_patch.py
	@mkdir -p $(@D)
	$(PYTHON) $(SDP_ROOT)/eco/netlist_patch.py --old $(RESULTS)/6_final.v --new $(ECO_SYNTH) \
		$(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) --hold scan_en=0 --inserted 'scan_out*' \
		--prefix eco1 --tcl $@.tmp --report $(@D)/patch.json
	mv $@.tmp $@

eco1-patch: eco1-synth
	$(MAKE) --no-print-directory $(ECO_PATCH_TCL)

# LAYOUT
# The start is a copy of release 1.1's final database, under a name of its own, since the ECO's finish
# writes its own 6_final. eco1.tcl applies the patch and routes the changed nets (5_3_fillcell), the
# post-route ECO stage repairs timing with its stated margins (5_4_eco, copied to 5_route), and the
# finish writes fill, GDS, DEF and the final netlist.
$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_PATCH_TCL) $(RESULTS)/6_final.odb $(SDP_ROOT)/flow/eco1.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco1_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco1_start.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_3_eco1 SDP_ECO_PATCH=$(ECO_PATCH_TCL) > /dev/null \
		|| (tail -30 $(ECO_LOGS)/5_3_eco1.log; exit 1)
	@head -1 $(ECO_REPORTS)/5_3_eco1.rpt

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_3_fillcell.odb $(SDP_ROOT)/flow/eco.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SDP_ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" > /dev/null \
		|| (tail -30 $(ECO_LOGS)/5_4_eco.log; exit 1)
	cp $@ $(ECO_RESULTS)/5_route.odb
	@grep '^eco:' $(ECO_LOGS)/5_4_eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_4_eco.odb
	$(ECO_ORFS) do-finish do-gds > $(ECO_LOGS)/finish.log 2>&1 || (tail -30 $(ECO_LOGS)/finish.log; exit 1)
	test -f $(ECO_RESULTS)/6_final.gds

eco1: eco1-patch
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -C $(ECO_ROOT) routed THREADS=$(THREADS)

# SLACK OF THE CHANGED ENDS
# flow/eco1_paths.tcl on the final databases of release 1.1 and of the ECO, for the run record.
.PHONY: eco1-paths
eco1-paths:
	$(ORFS) run RUN_SCRIPT=$(SDP_ROOT)/flow/eco1_paths.tcl RUN_LOG_NAME_STEM=eco1_paths \
		ECO_PATHS_REPORT=$(FLOW_WORK)/reports/eco1_paths.txt > /dev/null \
		|| (tail -20 $(FLOW_WORK)/logs/asap7/sdp/base/eco1_paths.log; exit 1)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco1_paths.tcl RUN_LOG_NAME_STEM=eco1_paths \
		ECO_PATHS_REPORT=$(ECO_FLOW)/reports/eco1_paths.txt > /dev/null \
		|| (tail -20 $(ECO_LOGS)/eco1_paths.log; exit 1)
	@echo "release 1.1"; cat $(FLOW_WORK)/reports/eco1_paths.txt
	@echo "release 1.2"; cat $(ECO_FLOW)/reports/eco1_paths.txt

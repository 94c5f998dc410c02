# HAND-OFF VIEWS
# Built from the routed database into HANDOFF_DIR, which is never committed. The layout views come
# straight from the flow's results, the abstract and the timing models from laypnr. The parasitics and the
# netlist are written by OpenROAD from the routed DEF, as the sign-off writes its own, so the chip team
# times the block on the same extraction that signed it off.
HANDOFF_DIR ?= $(SDP_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SDP_MACROS),$(ASAP7)/lef/$(macro).lef)
handoff_libs = $(subst _SS_,_$(1)_,$(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/sdp_top,.gds .lef .v .spef _func.sdc _shift.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdp_top_$(corner).lib)

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_VIEWS) handoff-check
	@cat $(HANDOFF_WORK)/abstract.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).txt)

# LAYOUT
$(HANDOFF_DIR)/sdp_top.gds: $(RESULTS)/6_final.odb $(wildcard $(RESULTS)/6_final.gds)
	@mkdir -p $(@D)
	test -f $(RESULTS)/6_final.gds || $(MAKE) --no-print-directory finish
	cp $(RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/sdp_top.lef: $(RESULTS)/6_final.odb $(SDP_ROOT)/flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	cd $(HANDOFF_WORK) && HANDOFF_ODB=$< HANDOFF_LEF=$@.tmp HANDOFF_REPORT=$(HANDOFF_WORK)/abstract.txt \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	mv $@.tmp $@

# PARASITICS AND NETLIST
# The routed DEF is written again only when it is missing or older than the database.
$(HANDOFF_DIR)/sdp_top.spef: $(RESULTS)/6_final.odb $(SDP_ROOT)/flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)
	@if [ ! -f $(ROUTED_DEF) ] || [ $(ROUTED_DEF) -ot $< ]; then $(MAKE) --no-print-directory routed; fi
	cd $(HANDOFF_WORK) && HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,SS)" \
	HANDOFF_DEF=$(ROUTED_DEF) PLATFORM_DIR=$(ASAP7) HANDOFF_SPEF=$@.tmp HANDOFF_NETLIST=$(HANDOFF_DIR)/sdp_top.v.tmp \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/spef.log; exit 1)
	mv $(HANDOFF_DIR)/sdp_top.v.tmp $(HANDOFF_DIR)/sdp_top.v
	mv $@.tmp $@

$(HANDOFF_DIR)/sdp_top.v: $(HANDOFF_DIR)/sdp_top.spef
	test -f $@

# CONSTRAINTS
$(HANDOFF_DIR)/sdp_top_%.sdc: $(SDP_ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from func mode without the driving cells, since the model would count
# the clock driver into every arc.
$(HANDOFF_WORK)/model.sdc: $(SDP_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp
	@! grep -n set_driving_cell $@.tmp || { echo "model SDC: a driving cell is left"; exit 1; }
	mv $@.tmp $@

# TIMING MODELS
# One laypnr session a corner: with several corners loaded, the fast model took the slow clock-to-output.
$(HANDOFF_DIR)/sdp_top_%.lib: $(RESULTS)/6_final.odb $(HANDOFF_DIR)/sdp_top.spef $(HANDOFF_WORK)/model.sdc \
		$(SDP_ROOT)/flow/handoff_views.tcl
	cd $(HANDOFF_WORK) && HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$< \
	HANDOFF_SPEF=$(HANDOFF_DIR)/sdp_top.spef HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc PLATFORM_DIR=$(ASAP7) \
	HANDOFF_LIB=$@.tmp HANDOFF_REPORT=$(HANDOFF_WORK)/clock_$*.txt \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/handoff_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1)
	mv $@.tmp $@

# MODEL CHECK
# Full timing of sample ports on each edge, on the same database and SPEF, compared with each model.
# laypnr gives each output pin of the model the capacitance of its net inside the block and indexes the
# clock-to-output tables by the load including it, so the check adds it to the SDC's load as a timer does.
$(HANDOFF_WORK)/full_%.txt: $(RESULTS)/6_final.odb $(HANDOFF_DIR)/sdp_top.spef $(HANDOFF_WORK)/model.sdc \
		$(SDP_ROOT)/flow/model_check.tcl
	cd $(HANDOFF_WORK) && CHECK_CORNER=$* CHECK_LIBS="$(call handoff_libs,$*)" CHECK_ODB=$< \
	CHECK_SPEF=$(HANDOFF_DIR)/sdp_top.spef CHECK_SDC=$(HANDOFF_WORK)/model.sdc CHECK_REPORT=$@.tmp \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/model_check.tcl > $(HANDOFF_WORK)/full_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/full_$*.log; exit 1)
	mv $@.tmp $@

handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdp_top_$(corner).lib $(HANDOFF_WORK)/full_$(corner).txt)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
		$(PYTHON) $(SDP_ROOT)/flow/model_check.py $(HANDOFF_DIR)/sdp_top_$$corner.lib $(HANDOFF_WORK)/full_$$corner.txt \
			> $(HANDOFF_WORK)/model_check_$$corner.txt || status=1; \
		tail -1 $(HANDOFF_WORK)/model_check_$$corner.txt; done; exit $$status

# A model written from the clock tree stage, before routing and its hold buffers, must fail against the
# routed timing. Only a difference beyond the tolerance (status 1) counts; a check that could not run
# fails this target too.
HANDOFF_BAD_STAGE := 4_cts
HANDOFF_BAD := $(HANDOFF_WORK)/bad

$(RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory cts

$(HANDOFF_BAD)/sdp_top_SS.lib: $(RESULTS)/$(HANDOFF_BAD_STAGE).odb $(HANDOFF_WORK)/model.sdc $(SDP_ROOT)/flow/handoff_views.tcl
	@mkdir -p $(@D)
	cd $(HANDOFF_BAD) && HANDOFF_CORNER=SS HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_ODB=$< HANDOFF_SPEF= \
	HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc PLATFORM_DIR=$(ASAP7) HANDOFF_LIB=$@.tmp HANDOFF_REPORT=$(HANDOFF_BAD)/clock_SS.txt \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit $(SDP_ROOT)/flow/handoff_views.tcl > $(HANDOFF_BAD)/views_SS.log 2>&1 \
		|| (tail -20 $(HANDOFF_BAD)/views_SS.log; exit 1)
	mv $@.tmp $@

handoff-check-bad: $(HANDOFF_BAD)/sdp_top_SS.lib $(HANDOFF_WORK)/full_SS.txt
	@$(PYTHON) $(SDP_ROOT)/flow/model_check.py $(HANDOFF_BAD)/sdp_top_SS.lib $(HANDOFF_WORK)/full_SS.txt \
		> $(HANDOFF_BAD)/model_check_SS.txt; status=$$?; tail -1 $(HANDOFF_BAD)/model_check_SS.txt; \
	if [ $$status -ne 1 ]; then echo "handoff-check-bad: the $(HANDOFF_BAD_STAGE) model gave status $$status, not 1"; exit 1; fi; \
	echo "handoff-check-bad: the $(HANDOFF_BAD_STAGE) model fails against the routed timing, as it must"

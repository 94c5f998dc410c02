SDP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SDP_TOP := sdp_top
THREADS ?= 6
RTL_FILES := $(SDP_ROOT)/rtl/sdp_pkg.sv $(filter-out %/sdp_pkg.sv,$(sort $(wildcard $(SDP_ROOT)/rtl/*.sv)))
FLOW_WORK := $(SDP_ROOT)/build/flow
SIGNOFF_CONFIG := signoff/sdp.toml

.DEFAULT_GOAL := placed

include $(SDP_ROOT)/tools/flow.mk
include $(SDP_ROOT)/tools/handoff.mk
include $(SDP_ROOT)/tools/sim.mk
include $(SDP_ROOT)/model/model.mk
-include $(SDP_ROOT)/tests/scan/scan.mk
-include $(SDP_ROOT)/tools/scan.mk

# UNIT TESTBENCHES
UNIT_BENCHES := sdp_datapath sdp_ingress sdp_sched sdp_fb
UNIT_WORK := $(SDP_ROOT)/build/unit

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))
units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_WORK)/$*
	cd $(SDP_ROOT) && $(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module $*_tb -f tests/unit/$*.f -Mdir $(UNIT_WORK)/$* -o sim > $(UNIT_WORK)/$*/build.log 2>&1 \
		|| (tail -20 $(UNIT_WORK)/$*/build.log; exit 1)
	cd $(SDP_ROOT) && $(UNIT_WORK)/$*/sim +verilator+seed+1 > $(UNIT_WORK)/$*/run.log 2>&1; \
		grep -q '^UNIT PASS' $(UNIT_WORK)/$*/run.log || (tail -20 $(UNIT_WORK)/$*/run.log; exit 1)
	@grep '^UNIT' $(UNIT_WORK)/$*/run.log

# SIGN-OFF
# Each run of the sign-off command gets its own output folder, since a run empties it.
.PHONY: signoff-function signoff-early signoff
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The whole sign-off on the routed layout, then the project's own checks of what it
# does not measure: scan shift through every chain of the final netlist, the four-state
# reset check, the SLVT share, the bank latency, the pin orders and the hand-off views
# with their model check.
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures, and SIGNOFF_RELEASE=1
# applies the release bars, under which nothing may stay open.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
signoff: finish routed
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full $(if $(SIGNOFF_RECORD),--record) \
		$(if $(SIGNOFF_RELEASE),--release) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(PYTHON) $(SDP_ROOT)/flow/vt_share.py $(ROUTED_DEF) || status=1; \
	$(MAKE) --no-print-directory bank-latency bank-report || status=1; \
	$(MAKE) --no-print-directory pin-order-check handoff || status=1; \
	exit $$status

# PIN ORDER
# The east and west pin tables for the neighbouring units are generated from the routed DEF and committed.
# pin-order-check-bad moves one pin of a copy and expects the check to find it.
PIN_ORDER := $(PYTHON) $(SDP_ROOT)/floorplan/pin_order.py

.PHONY: pin-order pin-order-check pin-order-check-bad
pin-order:
	test -f $(ROUTED_DEF) || $(MAKE) --no-print-directory routed
	$(PIN_ORDER) $(ROUTED_DEF) --out $(SDP_ROOT)/floorplan

pin-order-check:
	test -f $(ROUTED_DEF) || $(MAKE) --no-print-directory routed
	$(PIN_ORDER) $(ROUTED_DEF) --check $(SDP_ROOT)/floorplan

pin-order-check-bad:
	test -f $(ROUTED_DEF) || $(MAKE) --no-print-directory routed
	@copy=$$(mktemp -d); trap 'rm -rf $$copy' EXIT; \
	cp $(SDP_ROOT)/floorplan/pin_order_east.csv $(SDP_ROOT)/floorplan/pin_order_west.csv $$copy; \
	sed -i '3s/,[0-9.]*,\([^,]*\)$$/,0.000,\1/' $$copy/pin_order_east.csv; \
	$(PIN_ORDER) $(ROUTED_DEF) --check $$copy; status=$$?; \
	if [ $$status -ne 1 ]; then echo "pin-order-check-bad: expected status 1, got $$status"; exit 1; fi; \
	echo "pin-order-check-bad: the moved pin was found"

# CHECKS RUN ON EVERY LANDING
.PHONY: test
test:
	bash $(SDP_ROOT)/tests/run_checks.sh


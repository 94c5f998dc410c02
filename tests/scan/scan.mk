# SCAN SHIFT
# SCAN_NETLIST may name any gate-level netlist of sdp_top, the routed one
# among them. The simulator command, SCAN_SIMULATE, comes from tools/scan.mk.
SDP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= $(FLOW_WORK)/placed.v
SCAN_WORK := $(SDP_ROOT)/build/scan$(PRODUCT_SUFFIX)
SCAN_SCRIPT := $(SDP_ROOT)/tests/scan/scan_shift.py
SCAN_CHECK = $(PYTHON) $(SCAN_SCRIPT) check --platform $(FLOW_HOME)/platforms/asap7 --simulate '$(SCAN_SIMULATE)'

# Verilator also runs the check, with make scan-shift SCAN_SIMULATE='$(SCAN_VERILATOR)'.
SCAN_VERILATOR = sh -c "verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--timescale 1ns/1ps --top-module scan_shift_tb -Mdir obj -o sim -f {files} > build.log 2>&1 \
	&& obj/sim +cycles={cycles} +record={record}"

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@mkdir -p $(SCAN_WORK)
	$(SCAN_CHECK) $(SCAN_NETLIST) --work $(SCAN_WORK)/$(basename $(notdir $(SCAN_NETLIST)))

# BROKEN NETLISTS
# One copy has the SI pin of chain 3's middle flop tied low, another has the
# first SI pins of chains 1 and 2 swapped. The target passes only when the
# check fails on both, each with its own message.
$(SCAN_WORK)/bad/tied.v: $(SCAN_NETLIST) $(SCAN_SCRIPT)
	$(PYTHON) $(SCAN_SCRIPT) cut $< $@ --tie 3

$(SCAN_WORK)/bad/swapped.v: $(SCAN_NETLIST) $(SCAN_SCRIPT)
	$(PYTHON) $(SCAN_SCRIPT) cut $< $@ --swap 1 2

define scan_must_fail
	@$(SCAN_CHECK) $(SCAN_WORK)/bad/$(1).v --work $(SCAN_WORK)/bad/$(1) > $(SCAN_WORK)/bad/$(1).log 2>&1; \
	status=$$?; grep '^SCAN' $(SCAN_WORK)/bad/$(1).log; \
	if [ $$status -eq 1 ] && grep -qF 'SCAN FAIL $(2)' $(SCAN_WORK)/bad/$(1).log; then \
		echo 'scan shift fails on the $(1) netlist, as it must'; \
	else echo 'scan shift did not fail on the $(1) netlist as it must (exit '$$status')'; exit 1; fi
endef

scan-shift-bad: $(SCAN_WORK)/bad/tied.v $(SCAN_WORK)/bad/swapped.v
	$(call scan_must_fail,tied,chain 3: scan_out[3] stuck at)
	$(call scan_must_fail,swapped,chain 1: misordered)

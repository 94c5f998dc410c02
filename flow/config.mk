# DESIGN
export DESIGN_NAME = sdp_top
export DESIGN_NICKNAME = sdp
export PLATFORM = asap7

# SOURCES
# SDP_ROOT and SDP_NETLIST come from the make include that runs the flow. Synthesis runs before the
# flow, so the flow starts from its netlist.
export SYNTH_NETLIST_FILES = $(SDP_NETLIST)
export SDC_FILE = $(SDP_ROOT)/constraints/flow.sdc
export SDP_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# LVT gives the flops, the clock tree and the tie and tap cells; SLVT is allowed for the rest.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SDP_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SDP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SDP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export SDP_START_UTILIZATION = 0.52
# The product's frozen core side, SDP_CORE_SIDE, comes from the Makefile.
export PRE_FLOORPLAN_TCL = $(SDP_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(SDP_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SDP_ROOT)/flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = $(SDP_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(SDP_ROOT)/flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cells go in after global placement, ahead of the scan stitch that joins their flops to the
# chains (plan, Spare cells). SDP_SPARES=0 on make's command line lays the block out without them, in a
# build folder of its own.
export SDP_SPARES ?= 1
export SDP_SPARE_PITCH = 26
export POST_GLOBAL_PLACE_TCL = $(SDP_ROOT)/flow/scan_stitch.tcl
export TNS_END_PERCENT = 100
# Supplies are checked once every cell stands in a row; tie cells sit off the rows until placement.
export POST_DETAIL_PLACE_TCL = $(SDP_ROOT)/flow/place_end.tcl

# CLOCK TREE, ROUTING AND FINISH
include $(SDP_ROOT)/flow/route.mk

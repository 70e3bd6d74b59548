# GAYAL-DPC on ASAP7 in OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME = gayal_dpc
export PLATFORM    = asap7
export NUM_CORES   = 8

# design
export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export CONSTRAINTS_DIR     = $(PROJECT_DIR)/constraints
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# synthesis at the slow corner
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# two corners for repair, the macro's typical view in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_TARGET_UTILIZATION = 53
export CORE_TARGET_ASPECT      = 1.6
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 1.08
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# Design repair aims 30% under the slew limit. On r1-route the extracted
# slew at an input pin was up to 1.76 times the placement estimate, and no
# pin estimated at 224 ps or less exceeded the 320 ps limit once extracted.
export SLEW_MARGIN = 30

# placement, and the checks after it on the constraints of every mode
export PLACE_DENSITY         = 0.62

# Routability mode is off. Global routing of the placed block found no
# overflow at 16% use of M2 to M7, and the mode's extra iterations took half of
# the global placement time.
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export MODE_SDC_FILES        = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED           = 1

# clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_repair.tcl
export TIMING_SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_L
export READ_CLOCK_BUFFER      = BUFx8_ASAP7_75t_SL
export WRITE_CLOCK_INVERTER   = INVx8_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
                                -root_buf BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 20

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# GAYAL-DPC build: OpenROAD-flow-scripts on ASAP7 with the project's hooks

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/gayal_dpc/base
OBJECTS   := $(WORK_HOME)/objects/asap7/gayal_dpc/base

# The platform overwrites DONT_USE_CELLS from its own config, so the list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	DONT_USE_CELLS='$(DONT_USE)'

ODB_TOOL = openroad -no_init -no_splash -exit

# checks on a placed database, by default the flow's detailed placement
PLACED_ODB ?= $(RESULTS)/3_place.odb

.PHONY: test synth floorplan place constraints global-place \
	check-floorplan early stage-slack image ci-flow clean-flow

# the test suite that CI runs
test:
	scripts/run_tests.sh

# stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# After an edit under constraints/, read the SDC into the synthesized netlist
# again. Later stages then run again from the floorplan.
constraints:
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# checks on the placed design
check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb $(ODB_TOOL) scripts/check_floorplan.tcl

early:
	signoff run signoff/gayal_dpc.toml --early $(PLACED_ODB) --out $(WORK_HOME)/early

stage-slack:
	ODB=$(PLACED_ODB) $(ODB_TOOL) scripts/stage_slack.tcl

image:
	PLACED_ODB=$(PLACED_ODB) $(ODB_TOOL) flow/layout_image.tcl
	klayout -b -r flow/layout_image.py

# Continuous integration from an empty folder of its own, through global
# placement with its checks, then the early sign-off checks and the floorplan
# checks on that database. Metrics reports are skipped for time.
CI_HOME := $(CURDIR)/build/ci
CI_PLACED := $(CI_HOME)/results/asap7/gayal_dpc/base/3_3_place_gp.odb

ci-flow:
	rm -rf $(CI_HOME)
	$(MAKE) --no-print-directory global-place WORK_HOME=$(CI_HOME) SKIP_REPORT_METRICS=1
	$(MAKE) --no-print-directory early check-floorplan WORK_HOME=$(CI_HOME) PLACED_ODB=$(CI_PLACED)

clean-flow:
	rm -rf $(WORK_HOME)

# clock tree, routing, GDS, the ECO round, sign-off, hand-off views and reports
include flow/eco.mk
include flow/backend.mk
include flow/views.mk
include flow/lane_fault.mk

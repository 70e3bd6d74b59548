# Release 1.1: the lane-fault change as an ECO on the released layout.
# Included from the Makefile.

LANE_FAULT := $(CURDIR)/build/lane_fault
LANE_FAULT_PATCHES := $(sort $(wildcard eco/*.patch))
# a planted fault on top, for sign-off's fault check
LANE_FAULT_EXTRA ?=

.PHONY: lane-fault-sources

# The patched sources, from the released RTL and bench
lane-fault-sources:
	rm -rf $(LANE_FAULT)/rtl $(LANE_FAULT)/tb
	mkdir -p $(LANE_FAULT)
	cp -r rtl tb $(LANE_FAULT)/
	for patch in $(LANE_FAULT_PATCHES) $(LANE_FAULT_EXTRA); do \
		patch -p1 -s -F0 --no-backup-if-mismatch -d $(LANE_FAULT) < $$patch || exit 1; \
	done

# Synthesis of the patched copy in a flow variant of its own, with the
# release's script and settings
LANE_FAULT_RESULTS := $(WORK_HOME)/results/asap7/gayal_dpc/lane_fault
LANE_FAULT_LOGS := $(WORK_HOME)/logs/asap7/gayal_dpc/lane_fault
LANE_FAULT_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))
LANE_FAULT_ORFS = $(ORFS) FLOW_VARIANT=lane_fault VERILOG_FILES='$(LANE_FAULT_FILES)'

.PHONY: lane-fault-synth lane-fault-compare lane-fault-eco lane-fault-scan-shift

lane-fault-synth: $(LANE_FAULT_RESULTS)/1_2_yosys.v

# The patched RTL is kept by the checksums of the files that synthesis reads,
# which change only with those files or their list, so that a patch or a
# planted fault in the bench resynthesizes nothing.
LANE_FAULT_RTL_SUM := $(LANE_FAULT)/rtl.sha1

$(LANE_FAULT_RTL_SUM): FORCE
	@$(MAKE) --no-print-directory lane-fault-sources
	@sha1sum $(LANE_FAULT_FILES) | cmp -s - $@ || sha1sum $(LANE_FAULT_FILES) > $@

.PHONY: FORCE
FORCE:

$(LANE_FAULT_RESULTS)/1_2_yosys.v: $(LANE_FAULT_RTL_SUM) flow/config.mk
	$(LANE_FAULT_ORFS) do-yosys-canonicalize do-yosys

# The change against the released netlist, as new cones for the routed layout
LANE_FAULT_CHANGE := $(LANE_FAULT)/change.txt
SYNTH_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

lane-fault-compare: $(LANE_FAULT_CHANGE)

$(LANE_FAULT_CHANGE): $(LANE_FAULT_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v scripts/eco_compare.py
	python3 scripts/eco_compare.py $(RESULTS)/1_2_yosys.v $(LANE_FAULT_RESULTS)/1_2_yosys.v \
		--liberty $(SYNTH_LIBERTY) --routed $(ECO_RESULTS)/6_final.v --output $@

# The ECO on the 1.0.1 layout, then the flow's final report and GDS. The
# script restarts after the newest stage database that is still current.
lane-fault-eco: $(LANE_FAULT_RESULTS)/6_final.gds

$(LANE_FAULT_RESULTS)/6_1_fill.odb: $(LANE_FAULT_CHANGE)
	rm -f $@
	ECO_BASE=$(ECO_RESULTS) ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_CHANGE=$(LANE_FAULT_CHANGE) \
		$(LANE_FAULT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/lane_fault_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

$(LANE_FAULT_RESULTS)/6_final.gds: $(LANE_FAULT_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(LANE_FAULT_RESULTS)/6_1_fill.sdc
	$(LANE_FAULT_ORFS) SKIP_REPORT_METRICS=1 do-6_report do-gds

# Shift of every chain on the ECO layout, with the lengths that the ECO reports
lane-fault-scan-shift: $(LANE_FAULT_RESULTS)/6_final.gds
	python3 scripts/scan_shift_sim.py $(LANE_FAULT_RESULTS)/6_final.odb --eco-log $(LANE_FAULT_LOGS)/5_4_eco.log

# Picture of the ECO's changes over the die, for the run records: the cells
# that it added and removed, the wires that it changed and the DRC windows
# that hold them. The die is the floorplan's, 221.184 x 140.4 um.
.PHONY: lane-fault-image

lane-fault-image: $(LANE_FAULT_RESULTS)/6_final.gds
	python3 flow/eco_image.py $(ECO_RESULTS)/6_final.gds $(LANE_FAULT_RESULTS)/6_final.gds \
		--die 221.184 140.4 --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		--output runs/lane_fault_eco.png

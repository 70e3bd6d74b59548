# GAYAL-DPC back end: clock tree, routing, final report and GDS, and sign-off.
# Included from the Makefile, whose ORFS, RESULTS and ODB_TOOL it uses.

.PHONY: cts route final signoff routed-image

# The hand-off and sign-off take the layout after the ECO round
FINAL = $(ECO_RESULTS)

# stages
cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# From whatever is built (nothing, on a fresh checkout) to GDS and views of
# release 1.0.1, then its sign-off beside the lane-fault ECO on that layout
# (release 1.1) and the ECO's views, then the ECO's sign-off. Each sign-off
# runs the command and the project's own checks on its final layout, and
# every check runs even when an earlier one fails.
BASE_SIGNOFF_LOG = $(CURDIR)/build/signoff/gayal_dpc.log

signoff:
	$(MAKE) --no-print-directory eco views
	@mkdir -p $(dir $(BASE_SIGNOFF_LOG)); failed=""; \
	$(MAKE) --no-print-directory signoff-base > $(BASE_SIGNOFF_LOG) 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory lane-fault-views || failed="$$failed lane-fault ECO and views,"; \
	wait $$base || failed="$$failed release 1.0.1 sign-off,"; \
	echo "== release 1.0.1 sign-off"; cat $(BASE_SIGNOFF_LOG); \
	$(MAKE) --no-print-directory signoff-lane-fault || failed="$$failed release 1.1 sign-off,"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$${failed%,}" >&2; exit 1; fi

# One release's sign-off on its final layout as it stands. The own checks
# that read only the layout run one after another beside the sign-off
# command, each into its own log, which is shown once the command has ended.
# The standby-power check reads sign-off's power of the full-load and the
# standby window, so it runs last.
SIGNOFF_CONFIG = signoff/gayal_dpc.toml
SIGNOFF_OUT = $(CURDIR)/build/signoff/gayal_dpc
STANDBY_OUT = $(CURDIR)/build/signoff/standby
CHECK_LOGS = $(CURDIR)/build/signoff/checks
DESIGN_JSON = design.json
SCAN_OPTIONS =
# --record, to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS =

signoff-lane-fault: SIGNOFF_CONFIG = signoff/gayal_dpc_lane_fault.toml
signoff-lane-fault: FINAL = $(LANE_FAULT_RESULTS)
signoff-lane-fault: SIGNOFF_OUT = $(CURDIR)/build/signoff/gayal_dpc_lane_fault
signoff-lane-fault: STANDBY_OUT = $(CURDIR)/build/signoff/standby_lane_fault
signoff-lane-fault: CHECK_LOGS = $(CURDIR)/build/signoff/checks_lane_fault
signoff-lane-fault: DESIGN_JSON = eco/design.json
signoff-lane-fault: SCAN_OPTIONS = --eco-log $(LANE_FAULT_LOGS)/5_4_eco.log

# sign-off's power of the standby window, for the standby-power check
STANDBY_WINDOW = -D power_run=test=standby -D power_from=standby_start_ns -D power_to=standby_end_ns
LAYOUT_CHECKS = \
	"clock_tree|ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/clock_tree_report.tcl" \
	"pointer_timing|ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/pointer_timing.tcl" \
	"Vt_share|ODB_FILE=$(FINAL)/6_final.odb FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/vt_share.tcl" \
	"scan_shift|python3 scripts/scan_shift_sim.py $(FINAL)/6_final.odb $(SCAN_OPTIONS)" \
	"four-state_reset|DESIGN=$(DESIGN_JSON) CHECK_WORK=$(CHECK_LOGS) scripts/fourstate_sim.sh" \
	"latency|python3 scripts/latency.py --design $(DESIGN_JSON) --work $(CHECK_LOGS)/latency"
STANDBY_CHECK = python3 scripts/standby_power.py $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef \
	--design $(DESIGN_JSON) --work $(CHECK_LOGS)/standby_power --signoff-power $(SIGNOFF_OUT) $(STANDBY_OUT)

.PHONY: signoff-base signoff-lane-fault

signoff-base signoff-lane-fault:
	@rm -rf $(CHECK_LOGS); mkdir -p $(CHECK_LOGS); failed=""; \
	( for check in $(LAYOUT_CHECKS); do \
		log=$(CHECK_LOGS)/$${check%%|*}.log; \
		sh -c "$${check#*|}" > $$log 2>&1; echo $$? > $$log.status; \
	done ) & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off,"; \
	echo "== standby power window"; \
	signoff run $(SIGNOFF_CONFIG) --only power $(STANDBY_WINDOW) --out $(STANDBY_OUT) \
		|| failed="$$failed standby power window,"; \
	wait $$checks; \
	for check in $(LAYOUT_CHECKS); do \
		log=$(CHECK_LOGS)/$${check%%|*}.log; \
		echo "== $${check%%|*}"; cat $$log; \
		[ "$$(cat $$log.status 2>/dev/null)" = 0 ] || failed="$$failed $${check%%|*},"; \
	done; \
	echo "== standby_power"; \
	$(STANDBY_CHECK) || failed="$$failed standby_power,"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$${failed%,}" >&2; exit 1; fi

# picture of the routed layout for the README
routed-image:
	klayout -b -r flow/routed_image.py -rd gds=$(FINAL)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

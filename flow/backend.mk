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

# From whatever is built (nothing, on a fresh checkout) to GDS, then the
# sign-off command and the project's own checks on the final layout. Every
# check runs even when an earlier one fails. The own checks that read only
# the layout run one after another beside the sign-off command, each into its
# own log, which is shown once the sign-off command has ended. The
# standby-power check reads sign-off's power of the full-load and the standby
# window, so it runs last.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/gayal_dpc
# sign-off's power of the standby window, for the standby-power check
STANDBY_OUT ?= $(CURDIR)/build/signoff/standby
STANDBY_WINDOW = -D power_run=test=standby -D power_from=standby_start_ns -D power_to=standby_end_ns
CHECK_LOGS = $(CURDIR)/build/signoff/checks
LAYOUT_CHECKS = \
	"clock_tree|ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/clock_tree_report.tcl" \
	"pointer_timing|ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/pointer_timing.tcl" \
	"Vt_share|ODB_FILE=$(FINAL)/6_final.odb FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/vt_share.tcl" \
	"scan_shift|python3 scripts/scan_shift_sim.py $(FINAL)/6_final.odb" \
	"four-state_reset|scripts/fourstate_sim.sh" \
	"latency|python3 scripts/latency.py"
STANDBY_CHECK = python3 scripts/standby_power.py $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef \
	--signoff-power $(SIGNOFF_OUT) $(STANDBY_OUT)

signoff: eco views
	@rm -rf $(CHECK_LOGS); mkdir -p $(CHECK_LOGS); failed=""; \
	( for check in $(LAYOUT_CHECKS); do \
		log=$(CHECK_LOGS)/$${check%%|*}.log; \
		sh -c "$${check#*|}" > $$log 2>&1; echo $$? > $$log.status; \
	done ) & checks=$$!; \
	signoff run signoff/gayal_dpc.toml --out $(SIGNOFF_OUT) || failed="$$failed sign-off,"; \
	echo "== standby power window"; \
	signoff run signoff/gayal_dpc.toml --only power $(STANDBY_WINDOW) --out $(STANDBY_OUT) \
		|| failed="$$failed standby power window,"; \
	wait $$checks; \
	for check in $(LAYOUT_CHECKS); do \
		log=$(CHECK_LOGS)/$${check%%|*}.log; \
		echo "== $${check%%|*}"; cat $$log; \
		[ "$$(cat $$log.status 2>/dev/null)" = 0 ] || failed="$$failed $${check%%|*},"; \
	done; \
	echo "== standby_power"; \
	$(STANDBY_CHECK) || failed="$$failed standby_power,"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$${failed%,}" >&2; exit 1; fi

# picture of the routed layout for the README
routed-image:
	klayout -b -r flow/routed_image.py -rd gds=$(FINAL)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

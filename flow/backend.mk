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
# check runs even when an earlier one fails.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/gayal_dpc
FINAL_CHECKS = \
	"clock tree|ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/clock_tree_report.tcl" \
	"pointer timing|ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/pointer_timing.tcl" \
	"Vt share|ODB_FILE=$(FINAL)/6_final.odb FLOW_HOME=$(FLOW_HOME) $(ODB_TOOL) scripts/vt_share.tcl" \
	"scan shift|python3 scripts/scan_shift_sim.py $(FINAL)/6_final.odb" \
	"standby power|python3 scripts/standby_power.py $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef" \
	"four-state reset|scripts/fourstate_sim.sh" \
	"latency|python3 scripts/latency.py"

signoff: eco views
	@failed=""; \
	signoff run signoff/gayal_dpc.toml --out $(SIGNOFF_OUT) || failed="$$failed sign-off,"; \
	for check in $(FINAL_CHECKS); do \
		echo "== $${check%%|*}"; \
		sh -c "$${check#*|}" || failed="$$failed $${check%%|*},"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$${failed%,}" >&2; exit 1; fi

# picture of the routed layout for the README
routed-image:
	klayout -b -r flow/routed_image.py -rd gds=$(FINAL)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# Hand-off views and reports from the final layout. Included from the
# Makefile after backend.mk, whose FINAL and ODB_TOOL it uses.

.PHONY: views update-views gray-bus-report standby-power-report critical-paths

VIEWS ?= $(CURDIR)/build/views
CONSTRAINTS ?= constraints
VIEW_TOOL = $(ODB_TOOL) -threads 2
MODEL_TOOL = sta -no_init -no_splash -exit -threads 2

# The run that built the layout, and the commit of its sources, for the reports
RUN ?=
COMMIT ?= $(shell git rev-parse --short HEAD)

# The views take the final layout as it stands. Only a missing one is built,
# through the ECO round.
$(ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory eco
$(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

LAYOUT = $(FINAL)/6_final.odb $(FINAL)/6_final.spef
LAYOUT_ENV = ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef FLOW_HOME=$(FLOW_HOME)

# One session into its own log. A session that ends without its verdict
# fails, and the end of its log is shown.
define session
	$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(2); then tail -20 $(2); rm -f $@; exit 1; fi
endef

# hand-off views
# Each pair of Liberty views, late and early, is written in a session with
# only its own corner loaded, because with several loaded every view gets the
# slow corner's clock to output.
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS := $(foreach model,$(VIEW_MODELS),$(VIEWS)/gayal_dpc_$(model)_late.lib $(VIEWS)/gayal_dpc_$(model)_early.lib)
VIEW_CHECKS := $(VIEW_MODELS:%=$(VIEWS)/check/model_%.tsv)
VIEW_FILES := $(VIEWS)/gayal_dpc.gds $(VIEWS)/gayal_dpc.v $(VIEWS)/gayal_dpc.spef $(VIEWS)/gayal_dpc.lef \
	$(VIEW_MODES:%=$(VIEWS)/gayal_dpc_%.sdc) $(VIEW_LIBS)
VIEW_INPUTS = $(LAYOUT) flow/views.tcl flow/timing_models.tcl flow/shift_case.tcl $(wildcard $(CONSTRAINTS)/*.sdc)
VIEW_ENV = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS) CONSTRAINTS=$(CONSTRAINTS)

views: $(VIEW_FILES) $(VIEW_CHECKS)

$(VIEWS)/logs $(VIEWS)/check:
	mkdir -p $@

$(VIEWS)/gayal_dpc.gds: $(FINAL)/6_final.gds | $(VIEWS)/logs
	cp $< $@

$(VIEWS)/gayal_dpc.v: $(FINAL)/6_final.v | $(VIEWS)/logs
	cp $< $@

# The flow extracts one RC corner, so one SPEF serves every timing corner
$(VIEWS)/gayal_dpc.spef: $(FINAL)/6_final.spef | $(VIEWS)/logs
	cp $< $@

$(VIEWS)/gayal_dpc.lef: $(VIEW_INPUTS) | $(VIEWS)/logs
	$(call session,$(VIEW_ENV) VIEW=abstract $(VIEW_TOOL) flow/views.tcl,$(VIEWS)/logs/abstract.log,VIEWS)

$(VIEWS)/gayal_dpc_%.sdc: $(VIEW_INPUTS) | $(VIEWS)/logs
	$(call session,$(VIEW_ENV) VIEW=sdc MODE=$* $(VIEW_TOOL) flow/views.tcl,$(VIEWS)/logs/sdc_$*.log,VIEWS)

# One Liberty session writes both models of a mode and corner, and the flat
# block's port slacks for the check
$(VIEWS)/gayal_dpc_%_late.lib $(VIEWS)/gayal_dpc_%_early.lib: $(VIEW_INPUTS) | $(VIEWS)/logs $(VIEWS)/check
	$(call session,$(VIEW_ENV) VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(VIEW_TOOL) flow/views.tcl,$(VIEWS)/logs/liberty_$*.log,VIEWS)

# Each pair read back against a wrapper with the block's port constraints, as
# the chip reads it: setup from the late model, hold from the early one
$(VIEWS)/check/model_%.tsv: $(VIEWS)/gayal_dpc_%_late.lib $(VIEWS)/gayal_dpc_%_early.lib $(FINAL)/6_final.v \
		scripts/timing_model_check.tcl
	$(call session,MODEL_LATE=$(word 1,$^) MODEL_EARLY=$(word 2,$^) NETLIST=$(FINAL)/6_final.v \
		FLAT_FIGURES=$(VIEWS)/check/flat_$*.tsv CONSTRAINTS=$(CONSTRAINTS) \
		MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUTPUT=$@ \
		$(MODEL_TOOL) scripts/timing_model_check.tcl,$(VIEWS)/logs/model_$*.log,TIMING_MODEL)
	grep -h "port slacks compared" $(VIEWS)/logs/model_$*.log

# The LEF and the Liberty models are kept in the repository
update-views: views
	mkdir -p views
	rm -f views/gayal_dpc_*.lib
	cp $(VIEWS)/gayal_dpc.lef $(VIEW_LIBS) views/

# reports
# Each names the layout's run and commit. A report is written whenever its
# figures are complete, and the target still fails on a missed limit.
GRAY_BUS_DIR = $(VIEWS)/gray_bus

gray-bus-report: $(LAYOUT)
	@test -n "$(RUN)" || { echo "gray-bus-report: name the layout's run with RUN=..." >&2; exit 1; }
	mkdir -p $(GRAY_BUS_DIR)
	rm -f $(GRAY_BUS_DIR)/pointer_*.tsv
	$(LAYOUT_ENV) SDC_FILE=$(CONSTRAINTS)/func.sdc POINTER_RESULTS_DIR=$(GRAY_BUS_DIR) \
		$(VIEW_TOOL) scripts/pointer_timing.tcl > $(GRAY_BUS_DIR)/pointer.log 2>&1; status=$$?; \
	grep -v '^\[WARNING' $(GRAY_BUS_DIR)/pointer.log; \
	python3 scripts/gray_bus_report.py $(GRAY_BUS_DIR) --run '$(RUN)' --commit '$(COMMIT)' \
		--output doc/gray_bus_report.rst && exit $$status

standby-power-report: $(LAYOUT)
	@test -n "$(RUN)" || { echo "standby-power-report: name the layout's run with RUN=..." >&2; exit 1; }
	python3 scripts/standby_power.py $(FINAL)/6_final.odb --spef $(FINAL)/6_final.spef \
		--sdc $(CONSTRAINTS)/func.sdc --work $(VIEWS)/standby_power \
		--signoff-power $(SIGNOFF_OUT) $(STANDBY_OUT) \
		--report doc/standby_power_report.rst --run '$(RUN)' --commit '$(COMMIT)'

# The paths that limit the block, for the run records: the worst setup path at
# SS in func, the worst hold paths at FF in both modes, and the launch clock
# paths of the latest and earliest core_clk sinks at SS that the clock tree
# report names
CRITICAL_DIR = $(VIEWS)/critical
CRITICAL_ENV = $(LAYOUT_ENV)

critical-paths: $(LAYOUT)
	mkdir -p $(CRITICAL_DIR)
	$(call session,$(CRITICAL_ENV) $(ODB_TOOL) scripts/clock_tree_report.tcl,$(CRITICAL_DIR)/clock_tree.txt,CLOCK_TREE)
	sinks=$$(sed -n 's/^SS core_clk: .* insertion [0-9.]* ps at \([^,]*\), earliest [0-9.]* ps at \([^,]*\), skew.*/\1 \2/p' \
		$(CRITICAL_DIR)/clock_tree.txt); \
	if [ -z "$$sinks" ]; then echo "critical-paths: no core_clk sinks in the clock tree report" >&2; exit 1; fi; \
	$(call session,$(CRITICAL_ENV) MODE=func CORNER=SS DELAY=max SINKS="$$sinks" $(VIEW_TOOL) scripts/critical_paths.tcl,$(CRITICAL_DIR)/func_SS_max.txt,CRITICAL_PATHS)
	$(call session,$(CRITICAL_ENV) MODE=func CORNER=FF DELAY=min $(VIEW_TOOL) scripts/critical_paths.tcl,$(CRITICAL_DIR)/func_FF_min.txt,CRITICAL_PATHS)
	$(call session,$(CRITICAL_ENV) MODE=shift CORNER=FF DELAY=min $(VIEW_TOOL) scripts/critical_paths.tcl,$(CRITICAL_DIR)/shift_FF_min.txt,CRITICAL_PATHS)
	grep -h "slack\|^==" $(CRITICAL_DIR)/*_m??.txt

# views of release 1.1, from the lane-fault ECO's layout
LANE_FAULT_VIEWS = $(CURDIR)/build/views_lane_fault

.PHONY: lane-fault-views

lane-fault-views: lane-fault-eco
	$(MAKE) --no-print-directory views FINAL=$(LANE_FAULT_RESULTS) VIEWS=$(LANE_FAULT_VIEWS)

# The release's timing models are kept in views/lane_fault/. Its LEF is
# views/gayal_dpc.lef, which the ECO keeps as it was.
.PHONY: update-lane-fault-views

update-lane-fault-views: lane-fault-views
	cmp views/gayal_dpc.lef $(LANE_FAULT_VIEWS)/gayal_dpc.lef
	mkdir -p views/lane_fault
	rm -f views/lane_fault/gayal_dpc_*.lib
	cp $(VIEW_LIBS:$(VIEWS)/%=$(LANE_FAULT_VIEWS)/%) views/lane_fault/

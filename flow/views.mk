# Hand-off views and reports from the final layout. Included from the
# Makefile after backend.mk, whose FINAL and ODB_TOOL it uses.

.PHONY: views update-views gray-bus-report standby-power-report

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
# Each Liberty view is written in a session with only its own corner loaded,
# because with several loaded every view gets the slow corner's clock to
# output.
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS := $(VIEW_MODELS:%=$(VIEWS)/gayal_dpc_%.lib)
VIEW_CHECKS := $(VIEW_MODELS:%=$(VIEWS)/check/model_%.tsv)
VIEW_FILES := $(VIEWS)/gayal_dpc.gds $(VIEWS)/gayal_dpc.v $(VIEWS)/gayal_dpc.spef $(VIEWS)/gayal_dpc.lef \
	$(VIEW_MODES:%=$(VIEWS)/gayal_dpc_%.sdc) $(VIEW_LIBS)
VIEW_INPUTS = $(LAYOUT) flow/views.tcl $(wildcard $(CONSTRAINTS)/*.sdc)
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

# The Liberty session also writes the flat block's port slacks for the check
$(VIEWS)/gayal_dpc_%.lib: $(VIEW_INPUTS) | $(VIEWS)/logs $(VIEWS)/check
	$(call session,$(VIEW_ENV) VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(VIEW_TOOL) flow/views.tcl,$(VIEWS)/logs/liberty_$*.log,VIEWS)

# Each model read back against a wrapper with the block's port constraints
$(VIEWS)/check/model_%.tsv: $(VIEWS)/gayal_dpc_%.lib $(FINAL)/6_final.v scripts/timing_model_check.tcl
	$(call session,MODEL_LIB=$< NETLIST=$(FINAL)/6_final.v FLAT_FIGURES=$(VIEWS)/check/flat_$*.tsv \
		CONSTRAINTS=$(CONSTRAINTS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUTPUT=$@ \
		$(MODEL_TOOL) scripts/timing_model_check.tcl,$(VIEWS)/logs/model_$*.log,TIMING_MODEL)
	grep -h "port slacks compared" $(VIEWS)/logs/model_$*.log

# The LEF and the Liberty models are kept in the repository
update-views: views
	mkdir -p views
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
		--report doc/standby_power_report.rst --run '$(RUN)' --commit '$(COMMIT)'

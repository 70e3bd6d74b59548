# ECO round on the routed block, in a flow variant of its own. Included from
# the Makefile, whose ORFS, RESULTS and WORK_HOME it uses.

ECO_RESULTS := $(WORK_HOME)/results/asap7/gayal_dpc/eco
ECO_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: eco

eco: final
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	ECO_BASE=$(RESULTS) ECO_SPEF=$(ECO_SPEF) \
		$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds

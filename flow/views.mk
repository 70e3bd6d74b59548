# Hand-off views and reports from the signed-off layout. Included from the
# Makefile after backend.mk, whose FINAL it uses.

.PHONY: views

# Hand-off views in build/views. Each Liberty view is written in a session
# with only its own corner loaded, because with several loaded every view
# gets the slow corner's clock to output.
VIEWS := $(CURDIR)/build/views
VIEW_CORNERS := SS TT FF
VIEW_SETUP = ODB_FILE=$(FINAL)/6_final.odb SPEF_FILE=$(FINAL)/6_final.spef \
	VIEWS_DIR=$(VIEWS) FLOW_HOME=$(FLOW_HOME)

views: eco
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/gayal_dpc.gds
	cp $(FINAL)/6_final.v $(VIEWS)/gayal_dpc.v
	cp $(FINAL)/6_final.spef $(VIEWS)/gayal_dpc.spef
	$(foreach view,abstract func shift $(VIEW_CORNERS),$(VIEW_SETUP) VIEW=$(view) $(ODB_TOOL) flow/views.tcl &&) true


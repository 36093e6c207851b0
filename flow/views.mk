# HAND-OFF VIEWS
# Every view is written from one routed database. VIEWS_ODB and VIEWS_GDS can
# point elsewhere to write the views of another run.
VIEWS     ?= build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds

VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kaunas_rcb_$(corner).lib)
VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(VIEWS)/kaunas_rcb_$(mode).sdc)
VIEW_FILES   = $(VIEWS)/kaunas_rcb.lef $(VIEWS)/kaunas_rcb.v $(VIEWS)/kaunas_rcb.spef \
  $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/kaunas_rcb_flow.sdc $(VIEWS)/kaunas_rcb.gds \
  $(VIEWS)/kaunas_rcb.pins $(VIEWS)/VERSION

VIEWS_RUN = $(ORFS) run VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS))

.PHONY: views views-timing views-latency

views: $(VIEWS_ODB) $(VIEWS_GDS) $(VIEW_FILES) $(call stamp,scripts/check_views.py scripts/check_lef_pins.py)
	python3 scripts/check_views.py $(VIEWS)
	python3 scripts/check_lef_pins.py --lef $(VIEWS)/kaunas_rcb.lef --odb $(VIEWS_ODB) \
	  --netlist $(VIEWS)/kaunas_rcb.v --dump $(VIEWS)/check/database.tsv

# The timing models against flat timing of the netlist at each corner take
# about ten minutes, so they are a target of their own.
views-timing: $(VIEW_LIBS) $(VIEWS)/kaunas_rcb.v $(VIEWS)/kaunas_rcb.spef
	python3 scripts/check_liberty.py $(VIEWS) --build $(VIEWS)/check

# Write latency of every bank and drain latency, on the RTL and the netlist.
LATENCY_DESIGN ?= design.json

views-latency: $(VIEWS)/kaunas_rcb.v
	python3 scripts/latency_table.py $(VIEWS)/kaunas_rcb.v --design $(LATENCY_DESIGN) \
	  --build $(VIEWS)/latency --out $(VIEWS)

# VERSION
# The views carry the release number and the commit they were built from.
VIEWS_RELEASE ?= $(shell cat VERSION)

$(VIEWS)/VERSION: $(VIEWS_ODB) $(call stamp,VERSION)
	mkdir -p $(VIEWS)
	{ echo $(VIEWS_RELEASE); echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with changes')"; } > $@

# ABSTRACT AND NETLIST
$(VIEWS)/kaunas_rcb.lef $(VIEWS)/kaunas_rcb.v &: $(VIEWS_ODB) \
  $(call stamp,flow/views_abstract.tcl flow/views_session.tcl)
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/kaunas_rcb.lef $(VIEWS)/kaunas_rcb.v
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_CORNER=slow

# PARASITICS
$(VIEWS)/kaunas_rcb.spef: $(VIEWS_ODB) $(call stamp,flow/views_spef.tcl)
	mkdir -p $(VIEWS)
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_spef.tcl RUN_LOG_NAME_STEM=views_spef

# TIMING MODELS
# Each corner is written in an OpenROAD session of its own.
$(VIEW_LIBS): $(VIEWS)/kaunas_rcb_%.lib: $(VIEWS)/kaunas_rcb.spef $(VIEWS_ODB) \
  $(call stamp,flow/views_liberty.tcl flow/views_session.tcl flow/constraints/kaunas_rcb.sdc)
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$* \
	  VIEWS_CORNER=$*

# CONSTRAINTS
# Each sign-off mode is written out at the slow corner, and the flow's own
# constraints of the database are copied beside them.
$(VIEW_SDCS): $(VIEWS)/kaunas_rcb_%.sdc: $(VIEWS)/kaunas_rcb.spef $(VIEWS_ODB) \
  $(call stamp,flow/views_sdc.tcl flow/views_session.tcl flow/constraints/kaunas_rcb.sdc)
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEWS_CORNER=slow VIEWS_MODE=$*

$(VIEWS)/kaunas_rcb_flow.sdc: $(VIEWS_ODB:.odb=.sdc)
	mkdir -p $(VIEWS)
	cp $< $@

# LAYOUT AND PIN ORDER
$(VIEWS)/kaunas_rcb.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kaunas_rcb.pins: $(call stamp,flow/kaunas_rcb.pins)
	mkdir -p $(VIEWS)
	cp flow/kaunas_rcb.pins $@

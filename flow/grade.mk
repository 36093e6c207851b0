# SPEED GRADE 1100 MHZ
# Release 1.2's function at a 909 ps core clock on the released footprint,
# with the mends of the LDPC drain in grade/. The grade synthesises its own
# copy of the RTL and runs the release's stages under its own settings
# (flow/config_1100.mk) in the flow variant g1100, so release 1.1 and 1.2
# keep their inputs and their results.
GRADE_BUILD   ?= build/g1100
GRADE_RESULTS  = $(BUILD)/results/asap7/kaunas_rcb/g1100
GRADE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config_1100.mk \
  WORK_HOME=$(abspath $(BUILD)) \
  DONT_USE_CELLS="$(DONT_USE)" \
  FLOW_VARIANT=g1100
GRADE_CONFIG   = flow/config.mk flow/config_1100.mk
GRADE_SDC      = flow/constraints/kaunas_rcb_1100.sdc

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-eco grade-final

# SOURCES
# The ECO's patched copy, with the grade's patches applied on top: the mends
# of the LDPC drain's length and of its filler and NCB positions, and the
# bench's tests of both.
GRADE_SRC     = $(GRADE_BUILD)/src
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_RTL     = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(call stamp,$(GRADE_PATCHES))
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cd $(ECO_SRC) && cp --parents $(ECO_COPIED) $(abspath $(GRADE_SRC))
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

grade-sources: $(GRADE_SRC)/applied

$(call stamp,$(addprefix $(GRADE_SRC)/,$(ECO_COPIED))): $(GRADE_SRC)/applied

# SYNTHESIS
# The release script with ABC's delay target at the grade's period. The
# copy must hold exactly one changed line.
$(GRADE_BUILD)/synth/yosys.done: $(call stamp,$(GRADE_RTL) flow/synth.tcl) | $(GRADE_SRC)/applied
	mkdir -p $(GRADE_BUILD)/synth/run
	sed 's/^abc -D 1000 /abc -D 909 /' flow/synth.tcl > $(GRADE_BUILD)/synth/run/synth.tcl
	test "$$(diff flow/synth.tcl $(GRADE_BUILD)/synth/run/synth.tcl | grep -c '^>')" = 1
	SYNTH_DIR=$(GRADE_BUILD)/synth/run RTL_FILES="$(GRADE_RTL)" \
	  $(YOSYS) -q -l $(GRADE_BUILD)/synth/run/yosys.log -c $(GRADE_BUILD)/synth/run/synth.tcl
	cmp -s $(GRADE_BUILD)/synth/run/kaunas_rcb.v $(GRADE_BUILD)/synth/kaunas_rcb.v || \
	  cp $(GRADE_BUILD)/synth/run/kaunas_rcb.v $(GRADE_BUILD)/synth/kaunas_rcb.v
	cp $(GRADE_BUILD)/synth/run/stat.txt $(GRADE_BUILD)/synth/stat.txt
	touch $@

$(GRADE_BUILD)/synth/kaunas_rcb.v: $(GRADE_BUILD)/synth/yosys.done
	@true

$(GRADE_RESULTS)/1_synth.odb: $(GRADE_BUILD)/synth/kaunas_rcb.v $(call stamp,$(GRADE_SDC) $(GRADE_CONFIG))
	mkdir -p $(GRADE_RESULTS)
	cp $(GRADE_BUILD)/synth/kaunas_rcb.v $(GRADE_RESULTS)/1_2_yosys.v
	cp $(GRADE_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc
	$(GRADE_ORFS) do-1_synth

grade-synth: $(GRADE_RESULTS)/1_synth.odb

# FLOORPLAN
$(GRADE_RESULTS)/2_1_floorplan.odb: $(GRADE_RESULTS)/1_synth.odb \
  $(call stamp,$(GRADE_CONFIG) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/kaunas_rcb.pins flow/scan.tcl)
	$(GRADE_ORFS) do-2_1_floorplan

$(GRADE_RESULTS)/2_2_floorplan_macro.odb: $(GRADE_RESULTS)/2_1_floorplan.odb $(call stamp,flow/setup.tcl flow/macros.tcl)
	$(GRADE_ORFS) do-2_2_floorplan_macro

$(GRADE_RESULTS)/2_3_floorplan_tapcell.odb: $(GRADE_RESULTS)/2_2_floorplan_macro.odb
	$(GRADE_ORFS) do-2_3_floorplan_tapcell

$(GRADE_RESULTS)/2_floorplan.odb: $(GRADE_RESULTS)/2_3_floorplan_tapcell.odb $(call stamp,flow/pdn_1100.tcl)
	$(GRADE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb

# PLACEMENT
$(GRADE_RESULTS)/3_place.odb: $(GRADE_RESULTS)/2_floorplan.odb $(call stamp,flow/place.tcl flow/resize.tcl)
	$(GRADE_ORFS) do-place

$(GRADE_BUILD)/place_timing.rpt: $(GRADE_RESULTS)/3_place.odb $(call stamp,flow/report.tcl $(GRADE_SDC))
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  REPORT_ODB=$(abspath $(GRADE_RESULTS))/3_place.odb REPORT_FILE=$(abspath $@) > /dev/null

grade-place: $(GRADE_RESULTS)/3_place.odb $(GRADE_BUILD)/place_timing.rpt
	$(OPENROAD) -python -exit flow/check_pins.py $(GRADE_RESULTS)/3_place.odb flow/kaunas_rcb.pins

# CLOCK TREE
$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/3_place.odb \
  $(call stamp,flow/clock_pre.tcl flow/clock_pre_1100.tcl flow/gate_split.tcl flow/clock.tcl flow/port_skew.tcl $(GRADE_SDC))
	$(GRADE_ORFS) do-cts

grade-cts: $(GRADE_RESULTS)/4_cts.odb

# GLOBAL ROUTE
$(GRADE_RESULTS)/5_1_grt.odb: $(GRADE_RESULTS)/4_cts.odb $(call stamp,flow/route_pre.tcl)
	$(GRADE_ORFS) do-5_1_grt

grade-grt: $(GRADE_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILLER CELLS
$(GRADE_RESULTS)/5_4_routed.odb: $(GRADE_RESULTS)/5_1_grt.odb
	$(GRADE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(GRADE_RESULTS)/5_route.odb $@
	mv $(GRADE_RESULTS)/5_route.sdc $(GRADE_RESULTS)/5_4_routed.sdc

grade-route: $(GRADE_RESULTS)/5_4_routed.odb

# ECO ON THE ROUTED DATABASE
# The release's stages: repair with extracted parasitics, a route along the
# guides, extraction and Vt swaps.
$(GRADE_RESULTS)/5_4_eco.odb: $(GRADE_RESULTS)/5_4_routed.odb \
  $(call stamp,flow/eco.tcl flow/port_skew.tcl flow/port_lift.tcl flow/port_buffers.tcl)
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(GRADE_RESULTS)/5_5_rerouted.odb: $(GRADE_RESULTS)/5_4_eco.odb $(call stamp,flow/eco_route.tcl)
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

$(GRADE_RESULTS)/5_5_rerouted.spef: $(GRADE_RESULTS)/5_5_rerouted.odb $(call stamp,flow/eco_extract.tcl)
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract

$(GRADE_RESULTS)/5_5_vt.odb: $(GRADE_RESULTS)/5_5_rerouted.odb $(GRADE_RESULTS)/5_5_rerouted.spef \
  $(call stamp,flow/eco_vt.tcl)
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt
	mv $(GRADE_RESULTS)/5_route.sdc $(GRADE_RESULTS)/5_5_vt.sdc
	mv $(GRADE_RESULTS)/5_route.odb $@

# REPAIR ON THE ROUTED DATABASE
# The registers at the end of setup paths below a margin take SLVT, hold
# paths below a margin get buffers (flow/grade_repair.tcl), and only the
# changed nets are routed, beside the
# kept wires (flow/eco_patch_route.tcl, at most five attempts, each taking up
# the nets that the one before named), in a folder of its own (flow variant
# g1100r), where the release ECO's extraction and Vt swaps then run again
# under their own file names. Should all five attempts fail, the stage fails.
GRADE_REPAIR      = $(BUILD)/results/asap7/kaunas_rcb/g1100r
GRADE_REPAIR_ORFS = $(subst FLOW_VARIANT=g1100,FLOW_VARIANT=g1100r,$(GRADE_ORFS))

$(GRADE_REPAIR)/5_3_vt.odb: $(GRADE_RESULTS)/5_5_vt.odb $(GRADE_RESULTS)/5_5_rerouted.spef
	mkdir -p $(GRADE_REPAIR)
	cp $(GRADE_RESULTS)/5_5_vt.sdc $(GRADE_REPAIR)/5_3_vt.sdc
	cp $(GRADE_RESULTS)/5_5_rerouted.spef $(GRADE_REPAIR)/5_3_vt.spef
	cp $(GRADE_RESULTS)/5_5_vt.odb $@

$(GRADE_REPAIR)/5_4_eco.odb: $(GRADE_REPAIR)/5_3_vt.odb $(call stamp,flow/grade_repair.tcl)
	$(GRADE_REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grade_repair.tcl RUN_LOG_NAME_STEM=5_4_repair

$(GRADE_REPAIR)/5_5_rerouted.odb: $(GRADE_REPAIR)/5_4_eco.odb $(call stamp,flow/eco_patch_route.tcl)
	rm -f $(GRADE_REPAIR)/5_5_rerouted_nets.txt
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  $(GRADE_REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_repair_route_$$attempt ECO_FROM=5_4_eco ECO_TO=5_5_rerouted && exit 0; \
	done; \
	echo "Repair: the incremental route failed $(words $(ECO_ROUTE_ATTEMPTS)) times"; exit 1

$(GRADE_REPAIR)/5_5_rerouted.spef: $(GRADE_REPAIR)/5_5_rerouted.odb $(call stamp,flow/eco_extract.tcl)
	$(GRADE_REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract

$(GRADE_REPAIR)/5_route.odb: $(GRADE_REPAIR)/5_5_rerouted.odb $(GRADE_REPAIR)/5_5_rerouted.spef \
  $(call stamp,flow/eco_vt.tcl)
	$(GRADE_REPAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt

# The final stages read the repaired database in the grade's own folder.
$(GRADE_RESULTS)/5_route.odb: $(GRADE_REPAIR)/5_route.odb
	cp $(GRADE_REPAIR)/5_route.sdc $(GRADE_RESULTS)/5_route.sdc
	cp $< $@

grade-eco: $(GRADE_RESULTS)/5_route.odb

# FINAL: FILL, REPORT AND GDS
$(GRADE_RESULTS)/6_final.odb: $(GRADE_RESULTS)/5_route.odb $(call stamp,flow/final_pre.tcl)
	$(GRADE_ORFS) do-finish

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.odb
	$(GRADE_ORFS) do-gds

grade-final: $(GRADE_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# The release's view stages, run under the grade's settings. The views name
# the release and the grade.
GRADE_VIEWS   ?= build/views-1100
GRADE_RELEASE ?= 1.4 speed grade 1100 MHz, level kaunas_rcb_1100

.PHONY: grade-views print-GRADE_ORFS

grade-views: $(GRADE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views ORFS='$(GRADE_ORFS)' VIEWS=$(GRADE_VIEWS) \
	  VIEWS_ODB=$(GRADE_RESULTS)/6_final.odb VIEWS_GDS=$(GRADE_RESULTS)/6_final.gds \
	  VIEWS_RELEASE="$(GRADE_RELEASE)"

print-GRADE_ORFS:
	@echo '$(GRADE_ORFS)'

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD     ?= build/flow
RTL_FILES ?= rtl/rcb_pkg.sv $(filter-out rtl/rcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESULTS    = $(BUILD)/results/asap7/kaunas_rcb/base
OPENROAD  ?= openroad
YOSYS     ?= yosys

# The platform sets its own list of cells not to use, so the flow gets the
# whole list here: the platform's small cells (its *x1p* and *xp* patterns,
# written out so that the HB1xp67 to HB4xp67 delay cells stay free for hold
# repair), the scan flops and clock gates that only scripts place, and
# DFFHQx4, which has no scan twin.
DONT_USE = A2O1A1Ixp33_ASAP7* A2O1A1O1Ixp25_ASAP7* AOI211xp5_ASAP7* \
  AOI21xp33_ASAP7* AOI21xp5_ASAP7* AOI221xp5_ASAP7* AOI222xp33_ASAP7* \
  AOI22xp33_ASAP7* AOI22xp5_ASAP7* AOI311xp33_ASAP7* AOI31xp33_ASAP7* \
  AOI31xp67_ASAP7* AOI321xp33_ASAP7* AOI322xp5_ASAP7* AOI32xp33_ASAP7* \
  AOI331xp33_ASAP7* AOI332xp33_ASAP7* AOI333xp33_ASAP7* AOI33xp33_ASAP7* \
  HAxp5_ASAP7* INVxp33_ASAP7* INVxp67_ASAP7* MAJIxp5_ASAP7* NAND2x1p5_ASAP7* \
  NAND2xp33_ASAP7* NAND2xp5_ASAP7* NAND2xp67_ASAP7* NAND3xp33_ASAP7* \
  NAND4xp25_ASAP7* NAND4xp75_ASAP7* NAND5xp2_ASAP7* NOR2x1p5_ASAP7* \
  NOR2xp33_ASAP7* NOR2xp67_ASAP7* NOR3xp33_ASAP7* NOR4xp25_ASAP7* \
  NOR4xp75_ASAP7* NOR5xp2_ASAP7* O2A1O1Ixp33_ASAP7* O2A1O1Ixp5_ASAP7* \
  OAI211xp5_ASAP7* OAI21xp33_ASAP7* OAI21xp5_ASAP7* OAI221xp5_ASAP7* \
  OAI222xp33_ASAP7* OAI22xp33_ASAP7* OAI22xp5_ASAP7* OAI311xp33_ASAP7* \
  OAI31xp33_ASAP7* OAI31xp67_ASAP7* OAI321xp33_ASAP7* OAI322xp33_ASAP7* \
  OAI32xp33_ASAP7* OAI331xp33_ASAP7* OAI332xp33_ASAP7* OAI333xp33_ASAP7* \
  OAI33xp33_ASAP7* XNOR2xp5_ASAP7* XOR2xp5_ASAP7* SDF* ICG* DFFHQx4*

# Each stage runs through the flow's do- targets, which skip its own
# dependency checks, so the rules below alone decide what is rebuilt.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD)) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco-sources eco-edits eco-final all synth floorplan place cts grt route eco final place-report picture picture-final check-pins clock-report clean ci xcheck signoff

all: views

# CONTENT STAMPS
# Each stage depends on stamps of its source files. A stamp is rewritten only
# when its file's content changes, so a fresh checkout or an edit that is
# undone rebuilds nothing that is already built from the same content.
STAMPS = $(BUILD)/stamps
stamp  = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
# The netlist is replaced only when its content changes, so an RTL edit that
# leaves the logic alone does not rebuild the later stages.
$(BUILD)/synth/yosys.done: $(call stamp,$(RTL_FILES) flow/synth.tcl)
	mkdir -p $(BUILD)/synth/run
	SYNTH_DIR=$(BUILD)/synth/run RTL_FILES="$(RTL_FILES)" \
	  $(YOSYS) -q -l $(BUILD)/synth/run/yosys.log -c flow/synth.tcl
	cmp -s $(BUILD)/synth/run/kaunas_rcb.v $(BUILD)/synth/kaunas_rcb.v || \
	  cp $(BUILD)/synth/run/kaunas_rcb.v $(BUILD)/synth/kaunas_rcb.v
	cp $(BUILD)/synth/run/stat.txt $(BUILD)/synth/stat.txt
	touch $@

# The netlist keeps its date when its content is unchanged, and an empty
# step here makes make look at that date again.
$(BUILD)/synth/kaunas_rcb.v: $(BUILD)/synth/yosys.done
	@true

$(RESULTS)/1_synth.odb: $(BUILD)/synth/kaunas_rcb.v $(call stamp,flow/constraints/kaunas_rcb.sdc flow/config.mk)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/kaunas_rcb.v $(RESULTS)/1_2_yosys.v
	cp flow/constraints/kaunas_rcb.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# FLOORPLAN
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,flow/config.mk flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/kaunas_rcb.pins flow/scan.tcl)
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(call stamp,flow/setup.tcl flow/macros.tcl)
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(call stamp,flow/pdn.tcl)
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call stamp,flow/place.tcl flow/resize.tcl)
	$(ORFS) do-place

place: $(RESULTS)/3_place.odb check-pins place-report

check-pins: $(RESULTS)/3_place.odb
	$(OPENROAD) -python -exit flow/check_pins.py $(RESULTS)/3_place.odb flow/kaunas_rcb.pins

$(BUILD)/place_timing.rpt: $(RESULTS)/3_place.odb $(call stamp,flow/report.tcl flow/constraints/kaunas_rcb.sdc)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  REPORT_ODB=$(abspath $(RESULTS))/3_place.odb REPORT_FILE=$(abspath $@) > /dev/null

place-report: $(BUILD)/place_timing.rpt

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,flow/clock_pre.tcl flow/clock.tcl flow/port_skew.tcl flow/constraints/kaunas_rcb.sdc)
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# GLOBAL ROUTE
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,flow/route_pre.tcl)
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILLER CELLS
$(RESULTS)/5_4_routed.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(RESULTS)/5_route.odb $@
	mv $(RESULTS)/5_route.sdc $(RESULTS)/5_4_routed.sdc

route: $(RESULTS)/5_4_routed.odb

# ECO ON THE ROUTED DATABASE
# Design repair and setup and hold repair with extracted parasitics, then a
# route of every signal net along the guides, then Vt swaps on the routed
# database for what the new wires took. The final stage starts from its
# result.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_4_routed.odb $(call stamp,flow/eco.tcl flow/port_skew.tcl flow/port_lift.tcl flow/port_buffers.tcl)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(RESULTS)/5_5_rerouted.odb: $(RESULTS)/5_4_eco.odb $(call stamp,flow/eco_route.tcl)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

$(RESULTS)/5_5_rerouted.spef: $(RESULTS)/5_5_rerouted.odb $(call stamp,flow/eco_extract.tcl)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract

$(RESULTS)/5_route.odb: $(RESULTS)/5_5_rerouted.odb $(RESULTS)/5_5_rerouted.spef $(call stamp,flow/eco_vt.tcl)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt

eco: $(RESULTS)/5_route.odb

# FINAL: METAL FILL, FINAL REPORT AND GDS
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(call stamp,flow/final_pre.tcl)
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.gds

# PICTURE
$(BUILD)/kaunas_rcb_place.png: $(RESULTS)/3_place.odb $(call stamp,flow/picture.tcl)
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

$(BUILD)/kaunas_rcb_final.png: $(RESULTS)/6_final.odb $(call stamp,flow/picture.tcl)
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD)/picture_final.log 2>&1

picture: $(BUILD)/kaunas_rcb_place.png

picture-final: $(BUILD)/kaunas_rcb_final.png

clean:
	rm -rf $(BUILD)

# CLOCK REPORT
clock-report: $(RESULTS)/4_cts.odb
	python3 scripts/clock_report.py $(RESULTS)/4_cts.odb

# SIGN-OFF
# From the checkout to GDS and the hand-off views, then the sign-off command
# and the project's own checks on the final layout.
signoff:
	bash scripts/signoff.sh

# HAND-OFF VIEWS
include flow/views.mk

# FUNCTIONAL ECO OF RELEASE 1.2
# The frozen RTL and testbench stay as they are. The patches in eco/ apply to
# a copy, which the ECO synthesises and the ECO's sign-off simulates.
ECO_BUILD   ?= build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_COPIED   = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.sv tests/cases/*.txt))

$(ECO_SRC)/applied: $(call stamp,$(ECO_COPIED) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# The patched files exist only once the copy is made, so their stamps wait
# for it. In a clean build they had no rule before it (release run r13).
$(call stamp,$(addprefix $(ECO_SRC)/,$(ECO_COPIED))): $(ECO_SRC)/applied

ECO_RTL     = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_RESULTS = $(BUILD)/results/asap7/kaunas_rcb/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco
LIB_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# PATCHED NETLIST
# The patched copy is synthesised as the frozen RTL is, so its netlist is the
# one that sign-off holds the ECO to.
$(ECO_BUILD)/synth/yosys.done: $(call stamp,$(ECO_RTL) flow/synth.tcl) | $(ECO_SRC)/applied
	mkdir -p $(ECO_BUILD)/synth/run
	SYNTH_DIR=$(ECO_BUILD)/synth/run RTL_FILES="$(ECO_RTL)" \
	  $(YOSYS) -q -l $(ECO_BUILD)/synth/run/yosys.log -c flow/synth.tcl
	cmp -s $(ECO_BUILD)/synth/run/kaunas_rcb.v $(ECO_BUILD)/synth/kaunas_rcb.v || \
	  cp $(ECO_BUILD)/synth/run/kaunas_rcb.v $(ECO_BUILD)/synth/kaunas_rcb.v
	cp $(ECO_BUILD)/synth/run/stat.txt $(ECO_BUILD)/synth/stat.txt
	touch $@

$(ECO_BUILD)/synth/kaunas_rcb.v: $(ECO_BUILD)/synth/yosys.done
	@true

# CONES TO COPY
# The change is found on generic netlists of both RTL versions, and the
# cones are copied from the patched netlist.
$(ECO_BUILD)/generic_frozen/generic.v: $(call stamp,$(RTL_FILES) flow/synth.tcl flow/eco_generic.tcl)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/eco_generic.tcl

$(ECO_BUILD)/generic_patched/generic.v: $(call stamp,$(ECO_RTL) flow/synth.tcl flow/eco_generic.tcl) | $(ECO_SRC)/applied
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL)" $(YOSYS) -q -l $(@D)/yosys.log -c flow/eco_generic.tcl

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/generic_frozen/generic.v $(ECO_BUILD)/generic_patched/generic.v \
  $(ECO_BUILD)/synth/kaunas_rcb.v $(call stamp,flow/eco_cones.py)
	python3 flow/eco_cones.py --frozen-generic $(ECO_BUILD)/generic_frozen/generic.v \
	  --patched-generic $(ECO_BUILD)/generic_patched/generic.v --patched $(ECO_BUILD)/synth/kaunas_rcb.v \
	  --lib-dir $(LIB_DIR) --out $@ > $(ECO_BUILD)/edits.log
	cat $(ECO_BUILD)/edits.log

eco-edits: $(ECO_BUILD)/edits.tcl

# PATCH ON THE RELEASE DATABASE
$(ECO_RESULTS)/0_start.odb: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/0_start.sdc
	cp $(RESULTS)/6_final.odb $@

# The patch leaves the new cells placed and the changed nets without wires,
# under the name that the release ECO's route stage reads.
$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/0_start.odb $(ECO_BUILD)/edits.tcl \
  $(call stamp,flow/eco_patch.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco_patch \
	  ECO_EDITS=$(abspath $(ECO_BUILD)/edits.tcl)

# ROUTE
# Only the nets whose pins changed are routed, beside the kept wires
# (flow/eco_patch_route.tcl). An attempt that stops on a pin without an
# access point (DRT-1231) or ends with violations names nets, which the next
# attempt routes too, at most five times. Should all five fail, the release
# ECO's route takes every signal net again along its guides; the goal of
# nets rerouted then fails in sign-off, and the log says so.
ECO_ROUTE_ATTEMPTS = 1 2 3 4 5
$(ECO_RESULTS)/5_5_rerouted.odb: $(ECO_RESULTS)/5_4_eco.odb \
  $(call stamp,flow/eco_patch_route.tcl flow/eco_route.tcl)
	rm -f $(ECO_RESULTS)/5_5_rerouted_nets.txt
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt ECO_FROM=5_4_eco ECO_TO=5_5_rerouted && exit 0; \
	done; \
	echo "ECO: the incremental route failed $(words $(ECO_ROUTE_ATTEMPTS)) times; every signal net is routed again"; \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

# EXTRACTION AND VT SWAPS
# The release ECO's stages, run on the routed ECO.
$(ECO_RESULTS)/5_5_rerouted.spef: $(ECO_RESULTS)/5_5_rerouted.odb $(call stamp,flow/eco_extract.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_5_rerouted.odb $(ECO_RESULTS)/5_5_rerouted.spef \
  $(call stamp,flow/eco_vt.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt

# FINAL: FILL, REPORT AND GDS OF THE ECO
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(call stamp,flow/final_pre.tcl)
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

eco-final: $(ECO_RESULTS)/6_final.gds

# FOUR-STATE RESET CHECK
xcheck:
	bash scripts/xcheck.sh

# CHECKS OF EVERY LANDING
ci:
	bash scripts/ci.sh

# SPEED GRADE 1100 MHZ
include flow/grade.mk

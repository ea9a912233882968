# SETTINGS
THREADS ?= 4
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# RVT comes first, because the first library sets the units (ps, fF) and the port driver is an RVT buffer.
VTS = RVT LVT SLVT
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
SLOW_LIBS = $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
ifneq ($(words $(SLOW_LIBS)),15)
$(error found $(words $(SLOW_LIBS)) of the 15 SS Liberty files in $(LIB_DIR))
endif

# Cells kept out of synthesis: the platform's small drives, scan flops (swapped in after the floorplan),
# flops without a scan twin, negative-edge flops and latches.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# DESIGN FILES
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call design_files,design.json)
LANE_RTL := $(call design_files,designs/sdm_lane.json)
ifeq ($(strip $(TOP_RTL)),)
$(error no RTL files read from design.json)
endif
ifeq ($(strip $(LANE_RTL)),)
$(error no RTL files read from designs/sdm_lane.json)
endif

include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: all synth synth-lane synth-top vt-share timing-synth equiv-lane cases ci clean FORCE
FORCE:

all: synth

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or settings changes, so a stage that depends on it
# is redone on a change of content and never for a date alone.
STAMP = $(PYTHON) scripts/stamp.py
# $(call stamp_rule,NAME,INPUTS,SETTINGS)
define stamp_rule
$(BUILD)/stamps/$(1): $(2) FORCE
	@$(STAMP) $$@ --text '$(3)' $(2)
endef

# SYNTHESIS
SYNTH_SETTINGS = $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE)

$(eval $(call stamp_rule,sdm_lane.synth,$(LANE_RTL) constraints/sdm_lane.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(BUILD)/sdm_lane/synth.v: $(BUILD)/stamps/sdm_lane.synth
	$(call synthesize,sdm_lane,$(LANE_RTL),constraints/sdm_lane.sdc,rst_n,,)

$(eval $(call stamp_rule,sdm_top.synth,$(TOP_RTL) constraints/sdm_top.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(BUILD)/sdm_top/synth.v: $(BUILD)/stamps/sdm_top.synth
	$(call synthesize,sdm_top,$(TOP_RTL),constraints/sdm_top.sdc,rst_n hresetn,sdm_lane,u_core_reset.release_*)

synth-lane: $(BUILD)/sdm_lane/synth.v
synth-top: $(BUILD)/sdm_top/synth.v
synth: synth-lane synth-top

vt-share: $(BUILD)/sdm_lane/synth.v $(BUILD)/sdm_top/synth.v
	$(PYTHON) scripts/vt_share.py $(BUILD)/sdm_lane/synth.v --top sdm_lane --json $(BUILD)/sdm_lane/vt_share.json
	$(PYTHON) scripts/vt_share.py $(BUILD)/sdm_top/synth.v --top sdm_top --json $(BUILD)/sdm_top/vt_share.json

# Setup at SS on the netlists, with ideal clocks and no wires.
TIMING_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
timing-synth: $(BUILD)/sdm_lane/synth.v $(BUILD)/sdm_top/synth.v
	@TIMING_LIBS='$(TIMING_LIBS)' TIMING_NETLIST=$(BUILD)/sdm_lane/synth.v TIMING_TOP=sdm_lane \
	    TIMING_SDC=constraints/sdm_lane.sdc sta -no_init -no_splash -exit scripts/synth_timing.tcl \
	    > $(BUILD)/sdm_lane/synth_timing.txt 2>&1
	@TIMING_LIBS='$(TIMING_LIBS)' TIMING_NETLIST=$(BUILD)/sdm_top/synth.v TIMING_TOP=sdm_top \
	    TIMING_SDC=constraints/sdm_top.sdc sta -no_init -no_splash -exit scripts/synth_timing.tcl \
	    > $(BUILD)/sdm_top/synth_timing.txt 2>&1
	@grep -h '^worst' $(BUILD)/sdm_lane/synth_timing.txt $(BUILD)/sdm_top/synth_timing.txt

# EQUIVALENCE
# make equiv-lane NETLIST=build/sdm_lane/placed.v proves a later netlist of the lane against the RTL.
NETLIST ?= $(BUILD)/sdm_lane/synth.v
equiv-lane: $(NETLIST) $(BUILD)/sdm_lane/synth.v
	$(call prove,sdm_lane,$(NETLIST),$(LANE_RTL),$(BUILD)/sdm_lane/synth_stages)

# LAYOUT STAGES
# $(call stage,LEVEL,FOLDER,STAGE,INPUTS) runs flow/FOLDER/STAGE.tcl into build/LEVEL/STAGE.odb whenever the
# script or one of its inputs changes content.
define stage
$(call stamp_rule,$(1).$(3),flow/$(2)/$(3).tcl $(4),$(PLATFORM_DIR))
$(BUILD)/$(1)/$(3).odb: $(BUILD)/stamps/$(1).$(3)
	DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(PNR_RUN) -log $(BUILD)/$(1)/$(3).log flow/$(2)/$(3).tcl
$(1)-$(3): $(BUILD)/$(1)/$(3).odb
.PHONY: $(1)-$(3)
endef

# LANE LAYOUT
# Floorplan with the scan swap, placement with the chains, the early abstract for the top, the placed picture and
# the early sign-off. Each stage runs again when its scripts, the kit scripts or its inputs change in content.
LANE = $(BUILD)/sdm_lane
LANE_SDC = constraints/sdm_lane.sdc
LANE_FLOW = flow/common.tcl flow/scan.tcl
LANE_RUN = RESULTS_DIR=$(LANE) SDC_FILE=$(LANE_SDC) $(PNR_RUN)
OPENROAD ?= openroad

$(eval $(call stamp_rule,sdm_lane.1_floorplan,flow/lane/floorplan.tcl $(LANE_FLOW) $(LANE)/synth.v $(LANE_SDC),$(PLATFORM_DIR)))
$(LANE)/1_floorplan.odb: $(BUILD)/stamps/sdm_lane.1_floorplan
	$(LANE_RUN) -log $(LANE)/1_floorplan.log flow/lane/floorplan.tcl

$(eval $(call stamp_rule,sdm_lane.2_place,flow/lane/place.tcl $(LANE_FLOW) $(LANE)/1_floorplan.odb $(LANE_SDC),$(PLATFORM_DIR)))
$(LANE)/2_place.odb: $(BUILD)/stamps/sdm_lane.2_place
	$(LANE_RUN) -log $(LANE)/2_place.log flow/lane/place.tcl

$(eval $(call stamp_rule,sdm_lane.abstract,flow/lane/abstract.tcl flow/common.tcl $(LANE)/2_place.odb $(LANE_SDC),$(PLATFORM_DIR)))
$(LANE)/sdm_lane_ss.lib: $(BUILD)/stamps/sdm_lane.abstract
	CORNER=SS $(LANE_RUN) -log $(LANE)/abstract_ss.log flow/lane/abstract.tcl

sdm_lane-floorplan: $(LANE)/1_floorplan.odb
sdm_lane-place: $(LANE)/2_place.odb
sdm_lane-abstract: $(LANE)/sdm_lane_ss.lib

# The picture is committed, so it is written only on request.
sdm_lane-picture: $(LANE)/2_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(LANE)/placed.def PNG=doc/images/sdm_lane_placed.png \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LANE)/picture.log 2>&1

sdm_lane-early: $(LANE)/2_place.odb
	signoff run signoff/sdm_lane.toml --early $(LANE)/placed.def --out $(LANE)/early

.PHONY: sdm_lane-floorplan sdm_lane-place sdm_lane-abstract sdm_lane-picture sdm_lane-early

# TOP LAYOUT
# Floorplan with the lanes, the shadow SRAMs, the grid and the scan swap, then placement with the top's own
# chains, the placed picture and the early sign-off. The lanes enter as their abstract and slow timing view.
TOP = $(BUILD)/sdm_top
TOP_FLOW = flow/common.tcl flow/scan.tcl flow/top/views.tcl
TOP_LANE_VIEWS = $(LANE)/sdm_lane.lef $(LANE)/sdm_lane_ss.lib

$(eval $(call stage,sdm_top,top,floorplan,$(TOP)/synth.v constraints/sdm_top.sdc flow/top/pdn.tcl $(TOP_FLOW) $(TOP_LANE_VIEWS)))
$(eval $(call stage,sdm_top,top,place,$(TOP)/floorplan.odb constraints/sdm_top.sdc constraints/sdm_top.case_func.sdc $(TOP_FLOW) $(TOP_LANE_VIEWS)))

# The picture is committed, so it is written only on request.
sdm_top-picture: $(TOP)/place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/placed.def LANE_LEF=$(LANE)/sdm_lane.lef PNG=doc/images/sdm_top_placed.png \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1

sdm_top-early: $(TOP)/place.odb
	signoff run signoff/sdm_top.toml --early $(TOP)/placed.def --out $(TOP)/early

.PHONY: sdm_top-picture sdm_top-early

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# CI
ci: synth vt-share timing-synth equiv-lane

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/sdm_lane $(BUILD)/sdm_top

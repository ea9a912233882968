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

# LANE LAYOUT
# Floorplan with the scan swap, placement with the chains, the early abstract for the top, then the clock tree with
# timing repair at SS and FF, routing, the final database, the GDS and the routed views for the top. Each stage runs
# again when its scripts, its level's settings, the kit scripts or its inputs change in content. The routed views
# stand apart from the early abstract, which the top reads until it moves to them. Every lane level builds from
# the same scripts; its settings file gives its outline, pin shares and placement density.
LANE = $(BUILD)/sdm_lane
LANE_SDC = constraints/sdm_lane.sdc
LANE_FLOW = flow/common.tcl flow/scan.tcl
LANE_BACK_FLOW = flow/common.tcl flow/lane/timing.tcl
LANE_RUN = RESULTS_DIR=$(LANE) SDC_FILE=$(LANE_SDC) $(PNR_RUN)
OPENROAD ?= openroad
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
LANE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LANE_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A level that keeps another layout's pins names its DEF as PIN_REFERENCE.
# $(call lane_layout,LEVEL,FOLDER,SETTINGS,SDC,PIN_REFERENCE)
define lane_layout
$(1)_RUN = RESULTS_DIR=$(2) SDC_FILE=$(4) LEVEL_SETTINGS=$(3) $$(PNR_RUN)

$(call stamp_rule,$(1).1_floorplan,flow/lane/floorplan.tcl $(LANE_FLOW) $(3) $(2)/synth.v $(4) $(if $(5),flow/pins.tcl $(5)),$(PLATFORM_DIR))
$(2)/1_floorplan.odb: $(BUILD)/stamps/$(1).1_floorplan
	$(if $(5),PIN_REFERENCE=$(5)) $$($(1)_RUN) -log $(2)/1_floorplan.log flow/lane/floorplan.tcl
$(2)/1_floorplan.def: $(2)/1_floorplan.odb ;

$(call stamp_rule,$(1).2_place,flow/lane/place.tcl $(LANE_FLOW) $(3) $(2)/1_floorplan.odb $(4),$(PLATFORM_DIR))
$(2)/2_place.odb: $(BUILD)/stamps/$(1).2_place
	$$($(1)_RUN) -log $(2)/2_place.log flow/lane/place.tcl

$(call stamp_rule,$(1).abstract,flow/lane/abstract.tcl flow/common.tcl $(2)/2_place.odb $(4),$(PLATFORM_DIR))
$(2)/sdm_lane_ss.lib $(2)/sdm_lane.lef &: $(BUILD)/stamps/$(1).abstract
	CORNER=SS $$($(1)_RUN) -log $(2)/abstract_ss.log flow/lane/abstract.tcl

$(call stamp_rule,$(1).3_cts,flow/lane/cts.tcl $(LANE_BACK_FLOW) $(2)/2_place.odb $(4),$(PLATFORM_DIR))
$(2)/3_cts.odb: $(BUILD)/stamps/$(1).3_cts
	$$($(1)_RUN) -log $(2)/3_cts.log flow/lane/cts.tcl

$(call stamp_rule,$(1).4_route,flow/lane/route.tcl $(LANE_BACK_FLOW) $(3) $(2)/3_cts.odb $(4),$(PLATFORM_DIR))
$(2)/4_route.odb: private THREADS = 8
$(2)/4_route.odb: $(BUILD)/stamps/$(1).4_route
	$$($(1)_RUN) -log $(2)/4_route.log flow/lane/route.tcl

$(call stamp_rule,$(1).5_final,flow/lane/final.tcl $(LANE_BACK_FLOW) $(2)/4_route.odb $(4),$(PLATFORM_DIR))
$(2)/5_final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(BUILD)/stamps/$(1).5_final
	$$($(1)_RUN) -log $(2)/5_final.log flow/lane/final.tcl

# The fakeram has no layout and is streamed as an empty cell. Its LEF abstract is not drawn in, because it puts
# each M4 pin 24 nm from a supply stripe of the macro, against the deck's M4 spacing of 40 nm.
$(call stamp_rule,$(1).gds,flow/gds.py $(2)/final.def,$(LANE_GDS_LEFS) $(LANE_GDS_CELLS))
$(2)/final.gds: $(BUILD)/stamps/$(1).gds
	$(GDS_PYTHON) flow/gds.py --def $(2)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LANE_GDS_LEFS)) $(addprefix --gds ,$(LANE_GDS_CELLS)) \
	    --empty '^fakeram_' --top sdm_lane -o $$@ > $(2)/gds.log 2>&1 || { tail -n 5 $(2)/gds.log; exit 1; }

# One session a corner: with several loaded, the fast view would take the slow clock-to-output.
$(call stamp_rule,$(1).views,flow/lane/views.tcl flow/common.tcl $(2)/5_final.odb $(2)/final.spef $(4),$(PLATFORM_DIR))
$(2)/views/sdm_lane_ss.lib $(2)/views/sdm_lane.lef &: $(BUILD)/stamps/$(1).views
	CORNER=SS $$($(1)_RUN) -log $(2)/views_ss.log flow/lane/views.tcl
$(2)/views/sdm_lane_tt.lib: $(BUILD)/stamps/$(1).views
	CORNER=TT $$($(1)_RUN) -log $(2)/views_tt.log flow/lane/views.tcl
$(2)/views/sdm_lane_ff.lib: $(BUILD)/stamps/$(1).views
	CORNER=FF $$($(1)_RUN) -log $(2)/views_ff.log flow/lane/views.tcl

$(1)-floorplan: $(2)/1_floorplan.odb
$(1)-place: $(2)/2_place.odb
$(1)-abstract: $(2)/sdm_lane_ss.lib
$(1)-cts: $(2)/3_cts.odb
$(1)-route: $(2)/4_route.odb
$(1)-final: $(2)/5_final.odb
$(1)-gds: $(2)/final.gds
$(1)-views: $(addprefix $(2)/views/,sdm_lane.lef sdm_lane_ss.lib sdm_lane_tt.lib sdm_lane_ff.lib)

# The pictures are committed, so they are written only on request.
$(1)-picture: $(2)/2_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(2)/placed.def PNG=doc/images/$(1)_placed.png \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(2)/picture.log 2>&1

$(1)-routed-picture: $(2)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(2)/final.def PNG=doc/images/$(1)_routed.png PIXELS=360 \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(2)/routed_picture.log 2>&1

$(1)-early: $(2)/2_place.odb
	signoff run signoff/$(1).toml --early $(2)/placed.def -j $$(THREADS) --out $(2)/early

# The placed lane's global-route usage, drawn into a committed picture, with its fullest windows.
$(1)-congestion: $(2)/2_place.odb
	@mkdir -p doc/images
	DATABASE=$(2)/2_place.odb MAP=$(2)/congestion.txt $$($(1)_RUN) -log $(2)/congestion.log flow/congestion.tcl
	$(PYTHON) scripts/congestion_map.py $(2)/congestion.txt --png doc/images/$(1)_congestion.png

# A whole run takes about 15 minutes and much memory.
$(1)-signoff: $(2)/final.def $(2)/final.gds $(2)/synth.v
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(2)/signoff

.PHONY: $(addprefix $(1)-,floorplan place abstract cts route final gds views picture routed-picture early congestion \
    signoff)
endef

$(eval $(call lane_layout,sdm_lane,$(LANE),flow/levels/sdm_lane.tcl,$(LANE_SDC)))

# TOP LAYOUT
# Floorplan with the lanes, the shadow SRAMs, the grid and the scan swap, then placement with the top's own
# chains; the lanes enter as their early abstract and slow timing view. From the clock tree on, the top reads the
# lane's routed views, whose LEF equals the placed abstract in size and pins: the tree with repair at SS and FF,
# routing, the final DEF and netlist, and the GDS with the lanes' own layout. The fakeram enters the GDS as an
# empty cell, as in the lane.
TOP = $(BUILD)/sdm_top
COMPACT := $(BUILD)/compact
COMPACT_LANE = $(COMPACT)/sdm_lane
COMPACT_TOP = $(COMPACT)/sdm_top
FAST := $(BUILD)/fast
FAST_LANE = $(FAST)/sdm_lane
FAST_TOP = $(FAST)/sdm_top
FAST_SDC := $(FAST)/constraints
TOP_FLOW = flow/common.tcl flow/scan.tcl flow/top/views.tcl
TOP_BACK_FLOW = flow/common.tcl flow/top/views.tcl flow/top/corners.tcl
TOP_SDC = constraints/sdm_top.sdc constraints/sdm_top.case_func.sdc
top_sdc = $(1)/sdm_top.sdc $(1)/sdm_top.case_func.sdc
lane_routed_views = $(addprefix $(1)/views/,sdm_lane.lef sdm_lane_ss.lib sdm_lane_tt.lib sdm_lane_ff.lib)

# $(call top_layout,LEVEL,FOLDER,LANE_FOLDER,CONSTRAINTS,SETTINGS,PIN_REFERENCE)
define top_layout
$(1)_EARLY_RUN = RESULTS_DIR=$(2) SDC_FILE=$(4)/sdm_top.sdc LANE_LEF=$(3)/sdm_lane.lef LANE_LIB=$(3)/sdm_lane_ss.lib $$(PNR_RUN)
$(1)_RUN = RESULTS_DIR=$(2) SDC_FILE=$(4)/sdm_top.sdc LEVEL_SETTINGS=$(5) LANE_LEF=$(3)/views/sdm_lane.lef LANE_LIB=$(3)/views/sdm_lane_ss.lib $$(PNR_RUN)

$(call stamp_rule,$(1).floorplan,flow/top/floorplan.tcl $(2)/synth.v $(4)/sdm_top.sdc flow/top/pdn.tcl $(TOP_FLOW) $(3)/sdm_lane.lef $(3)/sdm_lane_ss.lib $(if $(6),flow/pins.tcl $(6)),$(PLATFORM_DIR))
$(2)/floorplan.odb: $(BUILD)/stamps/$(1).floorplan
	$(if $(6),PIN_REFERENCE=$(6)) $$($(1)_EARLY_RUN) -log $(2)/floorplan.log flow/top/floorplan.tcl

$(call stamp_rule,$(1).place,flow/top/place.tcl $(2)/floorplan.odb $(call top_sdc,$(4)) $(TOP_FLOW) $(3)/sdm_lane.lef $(3)/sdm_lane_ss.lib,$(PLATFORM_DIR))
$(2)/place.odb: $(BUILD)/stamps/$(1).place
	$$($(1)_EARLY_RUN) -log $(2)/place.log flow/top/place.tcl

$(call stamp_rule,$(1).3_cts,flow/top/cts.tcl $(5) $(TOP_BACK_FLOW) $(2)/place.odb $(call top_sdc,$(4)) $(call lane_routed_views,$(3)),$(PLATFORM_DIR))
$(2)/3_cts.odb: $(BUILD)/stamps/$(1).3_cts
	$$($(1)_RUN) -log $(2)/3_cts.log flow/top/cts.tcl

$(call stamp_rule,$(1).4_route,flow/top/route.tcl $(5) $(TOP_BACK_FLOW) $(2)/3_cts.odb $(call top_sdc,$(4)) $(call lane_routed_views,$(3)),$(PLATFORM_DIR))
$(2)/4_route.odb: private THREADS = 8
$(2)/4_route.odb: $(BUILD)/stamps/$(1).4_route
	$$($(1)_RUN) -log $(2)/4_route.log flow/top/route.tcl

$(call stamp_rule,$(1).final,flow/top/final.tcl $(TOP_BACK_FLOW) $(2)/4_route.odb $(call top_sdc,$(4)) $(call lane_routed_views,$(3)),$(PLATFORM_DIR))
$(2)/final.def $(2)/final.v $(2)/final.spef &: $(BUILD)/stamps/$(1).final
	$$($(1)_RUN) -log $(2)/final.log flow/top/final.tcl

$(call stamp_rule,$(1).gds,flow/top/gds.py $(2)/final.def $(3)/views/sdm_lane.lef $(3)/final.gds,$(LANE_GDS_LEFS) $(LANE_GDS_CELLS))
$(2)/final.gds: $(BUILD)/stamps/$(1).gds
	$(GDS_PYTHON) flow/top/gds.py --def $(2)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LANE_GDS_LEFS) $(3)/views/sdm_lane.lef) \
	    $(addprefix --gds ,$(LANE_GDS_CELLS) $(3)/final.gds) --empty '^fakeram_' --top sdm_top \
	    -o $$@ > $(2)/gds.log 2>&1 || { tail -n 5 $(2)/gds.log; exit 1; }

$(1)-floorplan: $(2)/floorplan.odb
$(1)-place: $(2)/place.odb
$(1)-cts: $(2)/3_cts.odb
$(1)-route: $(2)/4_route.odb
$(1)-final: $(2)/final.def
$(1)-gds: $(2)/final.gds

# The pictures are committed, so they are written only on request.
$(1)-picture: $(2)/place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(2)/placed.def LANE_LEF=$(3)/sdm_lane.lef PNG=doc/images/$(1)_placed.png \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(2)/picture.log 2>&1

$(1)-routed-picture: $(2)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(2)/final.def LANE_LEF=$(3)/views/sdm_lane.lef PNG=doc/images/$(1)_routed.png \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(2)/routed_picture.log 2>&1

$(1)-early: $(2)/place.odb
	signoff run signoff/$(1).toml --early $(2)/placed.def -j $$(THREADS) --out $(2)/early

# The levels check needs the lane's own whole run on the same GDS, so that run comes first. A whole run takes
# much memory.
$(1)-signoff: $(2)/final.def $(2)/final.gds $(2)/synth.v $(call lane_routed_views,$(3)) $(3)/final.gds
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(2)/signoff

.PHONY: $(addprefix $(1)-,floorplan place cts route final gds picture routed-picture early signoff)
endef

$(eval $(call top_layout,sdm_top,$(TOP),$(LANE),constraints,flow/levels/sdm_top.tcl))

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# CI
# Each test runs in a make call of its own and writes its log to build/ci, so that a failure is counted and the
# other tests still run. The count is the last line, and the target fails when any test failed. A test that
# runs past CI_LIMIT seconds is stopped and fails.
CI = $(BUILD)/ci
CI_LIMIT ?= 1800
CI_PARALLEL = top-function lane-function
CI_TESTS = four-state lane-place lane-checks lane-equiv lane-scan-shift lane-early top-early lane-floorplan \
    floorplan-faults layout-faults eco-function eco-cone compact-lane-place compact-lane-floorplan \
    compact-floorplan-faults compact-lane-early compact-top-early fast-lane-place fast-lane-floorplan fast-pins \
    fast-lane-early fast-top-early
LANE_SETTINGS = $(wildcard flow/lane/*.tcl)

# The two function runs are the longest and read only the sources, so they run side by side from the start.
ci:
	@mkdir -p $(CI); passed=0; failed=0; begin=$$(date +%s); \
	for test in $(CI_PARALLEL); do \
	    ( timeout $(CI_LIMIT) $(MAKE) --no-print-directory ci-$$test > $(CI)/$$test.log 2>&1; \
	      echo $$? > $(CI)/$$test.status ) & \
	done; \
	for test in $(CI_TESTS) $(CI_PARALLEL); do \
	    case " $(CI_PARALLEL) " in *" $$test "*) wait; start=$$begin; \
	       status=$$(cat $(CI)/$$test.status 2>/dev/null || echo 1);; \
	    *) start=$$(date +%s); \
	       timeout $(CI_LIMIT) $(MAKE) --no-print-directory ci-$$test > $(CI)/$$test.log 2>&1; status=$$?;; \
	    esac; \
	    if [ $$status -eq 0 ]; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    if [ $$status -eq 124 ]; then echo "time-out after $(CI_LIMIT) s" >> $(CI)/$$test.log; fi; \
	    echo "$$result $$test, $$(($$(date +%s) - start)) s, log in $(CI)/$$test.log"; \
	    if [ $$result = FAIL ]; then tail -n 12 $(CI)/$$test.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Function: the lock, design.json, the testbench on the RTL, its coverage and the mutants it catches.
ci-top-function:
	signoff run signoff/sdm_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/top_function

ci-lane-function:
	signoff run signoff/sdm_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/lane_function

ci-four-state:
	$(MAKE) --no-print-directory four-state

# The revisions' benches on their patched sources, without coverage and mutants, which make signoff runs.
ci-eco-function: $(BUILD)/eco1/src/design.json $(BUILD)/eco2/src/design.json
	signoff run signoff/sdm_top_eco1.toml --only lock,design,bench -j $(THREADS) --out $(CI)/eco1_function
	signoff run signoff/sdm_top_eco2.toml --only lock,design,bench -j $(THREADS) --out $(CI)/eco2_function

# The cone copy on a small case: it must find the changed endpoints, and both of its edits must remove them.
ci-eco-cone: eco-cone-test

ci-lane-scan-shift: $(LANE)/2_place.odb
	$(MAKE) --no-print-directory scan-shift-lane LANE_NETLIST=$(LANE)/placed.v

# Lane flow through placement: synthesis, floorplan with the scan swap, placement with the chains.
ci-lane-place: $(LANE)/2_place.odb

ci-lane-checks: $(LANE)/2_place.odb
	$(LANE_RUN) flow/ci_checks.tcl

ci-lane-equiv: $(LANE)/2_place.odb
	$(MAKE) --no-print-directory equiv-lane NETLIST=$(LANE)/placed.v

# Early sign-off: the lane on its placed DEF, the top on its netlist, because CI does not place the top.
ci-lane-early: $(LANE)/2_place.odb
	signoff run signoff/sdm_lane.toml --early $(LANE)/placed.def -j $(THREADS) --out $(CI)/lane_early

ci-top-early: $(TOP)/synth.v
	signoff run signoff/sdm_top.toml --early $(TOP)/synth.v -j $(THREADS) --out $(CI)/top_early

ci-lane-floorplan: $(LANE)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py lane $(LANE)/placed.def --start $(LANE)/1_floorplan.def \
	    --settings $(LANE_SETTINGS)

# Both checks must fail on damaged copies of their inputs.
ci-floorplan-faults: $(LANE)/2_place.odb
	$(PYTHON) scripts/floorplan_faults.py $(LANE)/placed.def --start $(LANE)/1_floorplan.def \
	    --settings $(LANE_SETTINGS) --out $(CI)/floorplan_faults

ci-layout-faults: $(LANE)/2_place.odb
	$(PYTHON) scripts/layout_faults.py --run '$(PNR_RUN)' --database $(LANE)/2_place.odb --sdc $(LANE_SDC) \
	    --out $(CI)/layout_faults

# The compact derivative: its lane through placement, its floorplan check with the damaged copies, and the early
# sign-off of both its levels, the top on its netlist.
ci-compact-lane-place: $(COMPACT_LANE)/2_place.odb

ci-compact-lane-floorplan: floorplan-lane-compact

ci-compact-floorplan-faults: $(COMPACT_LANE)/2_place.odb
	$(PYTHON) scripts/floorplan_faults.py $(COMPACT_LANE)/placed.def --start $(COMPACT_LANE)/1_floorplan.def \
	    --settings $(LANE_SETTINGS) --level lane_compact --out $(CI)/compact_floorplan_faults

ci-compact-lane-early: $(COMPACT_LANE)/2_place.odb
	signoff run signoff/sdm_lane_compact.toml --early $(COMPACT_LANE)/placed.def -j $(THREADS) --out $(CI)/compact_lane_early

ci-compact-top-early: $(COMPACT_TOP)/synth.v
	signoff run signoff/sdm_top_compact.toml --early $(COMPACT_TOP)/synth.v -j $(THREADS) --out $(CI)/compact_top_early

# The speed grade: its lane through placement, its floorplan check, its pins against the release lane's with a
# damaged copy that must fail, and the early sign-off of both its levels, the top on its netlist.
ci-fast-lane-place: $(FAST_LANE)/2_place.odb

ci-fast-lane-floorplan: floorplan-lane-fast

ci-fast-pins: $(LANE)/2_place.odb $(FAST_LANE)/2_place.odb
	$(PYTHON) scripts/compare_pins.py $(LANE)/placed.def $(FAST_LANE)/placed.def
	@mkdir -p $(CI)/fast_pins
	awk '/^PINS/ { pins = 1 } pins && !moved && sub(/PLACED \( [0-9]+ /, "PLACED ( 54 ") { moved = 1 } { print }' \
	    $(FAST_LANE)/placed.def > $(CI)/fast_pins/moved.def
	$(PYTHON) scripts/compare_pins.py $(LANE)/placed.def $(CI)/fast_pins/moved.def; \
	    test $$? -eq 1 || { echo "ci-fast-pins: a moved pin was not found"; exit 1; }

ci-fast-lane-early: $(FAST_LANE)/2_place.odb fast-constraints
	signoff run signoff/sdm_lane_fast.toml --early $(FAST_LANE)/placed.def -j $(THREADS) --out $(CI)/fast_lane_early

ci-fast-top-early: $(FAST_TOP)/synth.v fast-constraints
	signoff run signoff/sdm_top_fast.toml --early $(FAST_TOP)/synth.v -j $(THREADS) --out $(CI)/fast_top_early

# The top's own check, for a placed top outside CI.
floorplan-top: $(TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py top $(TOP)/placed.def --lef $(LANE)/sdm_lane.lef \
	    --settings $(wildcard flow/top/*.tcl)

.PHONY: $(addprefix ci-,$(CI_TESTS)) floorplan-top

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/sdm_lane $(BUILD)/sdm_top

# OWN CHECKS
# A shift through every scan chain of a placed or later netlist, and four-state runs of the top from power-up.
# Later netlists are given as LANE_NETLIST and TOP_NETLIST. The top's shift needs the lane netlist that the top
# was built on.
DFT = $(BUILD)/dft
LANE_NETLIST ?= $(LANE)/placed.v
TOP_NETLIST ?= $(TOP)/placed.v
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = tb/fakeram_256x128.sv tb/fakeram_256x64.sv
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py
SCAN_MODELS = $(addprefix --cell-model ,$(CELL_MODELS)) $(addprefix --macro-model ,$(MACRO_MODELS))

scan-shift-lane:
	@rm -rf $(DFT)/lane && mkdir -p $(DFT)/lane
	@$(SCAN_SHIFT) prepare $(LANE_NETLIST) --top sdm_lane --out $(DFT)/lane $(SCAN_MODELS) \
	    --clock clk --set scan_en=1 --set rst_n=1
	$(call simulate,$(DFT)/lane/files.f,scan_shift_tb,$(DFT)/lane/sim.log,$(SIM_NETLIST_FLAGS))
	@$(SCAN_SHIFT) check --out $(DFT)/lane

scan-shift-top:
	@rm -rf $(DFT)/top && mkdir -p $(DFT)/top
	@$(SCAN_SHIFT) prepare $(TOP_NETLIST) $(LANE_NETLIST) --top sdm_top --out $(DFT)/top $(SCAN_MODELS) \
	    --clock clk --clock hclk --set scan_en=1 --set test_mode=1 --set rst_n=1 --set hresetn=1
	$(call simulate,$(DFT)/top/files.f,scan_shift_tb,$(DFT)/top/sim.log,$(SIM_NETLIST_FLAGS))
	@$(SCAN_SHIFT) check --out $(DFT)/top

# FOUR_STATE_RTL swaps in a changed copy of the RTL, FOUR_STATE_ARGS passes plusargs (+core_reset_cycles=N).
# four-state-gates runs the same bench with the four lanes as the lane netlist, four-state-top-gates with the
# whole top as netlists.
FOUR_STATE_RTL ?= $(TOP_RTL)
FOUR_STATE_ARGS ?=
GATES_RUN = $(DFT)/four_state_gates
GATES_FILES = $(filter-out rtl/sdm_lane.sv,$(FOUR_STATE_RTL)) $(LANE_NETLIST) $(GATES_RUN)/cell_variants.v
TOP_GATES_RUN = $(DFT)/four_state_top_gates
TOP_GATES_FILES = $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_GATES_RUN)/cell_variants.v

# $(call four_state,FOLDER,FILES,OPTIONS)
define four_state
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(MACRO_MODELS) $(CELL_MODELS) tb/four_state_tb.sv > $(1)/files.f
	$(call simulate,$(1)/files.f,four_state_tb,$(1)/sim.log,$(3) $(FOUR_STATE_ARGS))
	@grep -h '^four-state: .*PASS$$' $(1)/sim.log || { tail -n 20 $(1)/sim.log; exit 1; }
endef

four-state:
	$(call four_state,$(DFT)/four_state,$(FOUR_STATE_RTL),)

four-state-gates:
	@mkdir -p $(GATES_RUN)
	@$(SCAN_SHIFT) variants $(LANE_NETLIST) $(SCAN_MODELS) --out $(GATES_RUN)/cell_variants.v
	$(call four_state,$(GATES_RUN),$(GATES_FILES),$(SIM_NETLIST_FLAGS))

four-state-top-gates:
	@mkdir -p $(TOP_GATES_RUN)
	@$(SCAN_SHIFT) variants $(TOP_NETLIST) $(LANE_NETLIST) $(SCAN_MODELS) --out $(TOP_GATES_RUN)/cell_variants.v
	$(call four_state,$(TOP_GATES_RUN),$(TOP_GATES_FILES),$(SIM_NETLIST_FLAGS))

.PHONY: scan-shift-lane scan-shift-top four-state four-state-gates four-state-top-gates

# SIGN-OFF
# make signoff builds every level of every revision to GDS, runs the whole sign-off of each lane and then of
# each top, and then the project's own checks on the final netlists and parasitics. Each step runs in a make call
# of its own and writes its log to build/flat/steps, so that a failing step is counted and the later steps still
# run. Steps joined by + run side by side. A step that runs past SIGNOFF_LIMIT seconds is stopped and fails.
FLAT = $(BUILD)/flat
SIGNOFF_LIMIT ?= 10800
SIGNOFF_JOBS ?= 8
# make signoff SIGNOFF_FLAGS=--release holds every whole run to the release bars, with nothing open.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = lane-build top-build eco1-build eco2-build compact-build fast-build \
    lane-signoff+eco1-lane-signoff+eco2-lane-signoff+compact-lane-signoff+fast-lane-signoff \
    top-signoff+eco1-top-signoff+eco2-top-signoff+compact-top-signoff+fast-top-signoff \
    flat-timing port-skew scan-shift-lane scan-shift-top four-state vt-share vt-share-final floorplan-lane floorplan-top \
    $(addprefix eco1-,flat-timing port-skew scan-shift-lane scan-shift-top four-state vt-share-final count equiv same) \
    $(addprefix eco2-,flat-timing port-skew scan-shift-lane scan-shift-top four-state vt-share-final count equiv) \
    $(addprefix compact-,flat-timing port-skew scan-shift-lane scan-shift-top four-state four-state-gates \
        vt-share-final floorplan-lane floorplan-top equiv) \
    $(addprefix fast-,flat-timing port-skew scan-shift-lane scan-shift-top four-state four-state-gates \
        vt-share-final floorplan-lane floorplan-top equiv pins) \
    handoff

signoff:
	@mkdir -p $(FLAT)/steps; passed=0; failed=0; summary=""; \
	for group in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    for step in $$(echo $$group | tr + ' '); do \
	        rm -f $(FLAT)/steps/$$step.status; \
	        ( timeout $(SIGNOFF_LIMIT) $(MAKE) --no-print-directory signoff-$$step > $(FLAT)/steps/$$step.log 2>&1; \
	          echo $$? > $(FLAT)/steps/$$step.status ) & \
	    done; \
	    wait; \
	    for step in $$(echo $$group | tr + ' '); do \
	        status=$$(cat $(FLAT)/steps/$$step.status 2>/dev/null || echo 1); \
	        if [ "$$status" = 0 ]; then \
	            result=PASS; passed=$$((passed + 1)); \
	        else \
	            result=FAIL; failed=$$((failed + 1)); \
	        fi; \
	        if [ "$$status" = 124 ]; then echo "time-out after $(SIGNOFF_LIMIT) s" >> $(FLAT)/steps/$$step.log; fi; \
	        line="$$result $$step, $$(($$(date +%s) - start)) s, log in $(FLAT)/steps/$$step.log"; \
	        echo "$$line"; summary="$$summary$$line\n"; \
	        if [ $$result = FAIL ]; then tail -n 12 $(FLAT)/steps/$$step.log | sed 's/^/    /'; fi; \
	    done; \
	done; \
	printf "\nSign-off summary\n$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level to GDS, with the lane's routed views that the top reads.
signoff-lane-build: $(LANE)/final.gds sdm_lane-views
signoff-top-build: $(TOP)/final.gds

# A whole run also exits 0 on an open verdict, so the step reads the verdict from the run's report. The folders
# are those that sdm_lane-signoff and sdm_top-signoff write.
LANE_SIGNOFF = $(LANE)/signoff
TOP_SIGNOFF = $(TOP)/signoff
signoff_verdict = $(PYTHON) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
    print(sys.argv[1], verdict); sys.exit(verdict != "PASS")' $(1)/report.json

signoff-lane-signoff: sdm_lane-signoff
	@$(call signoff_verdict,$(LANE_SIGNOFF))

signoff-top-signoff: sdm_top-signoff
	@$(call signoff_verdict,$(TOP_SIGNOFF))

signoff-flat-timing: flat-timing
signoff-port-skew: port-skew
signoff-four-state: four-state
signoff-vt-share: vt-share
signoff-vt-share-final: vt-share-final
signoff-floorplan-lane: ci-lane-floorplan
signoff-floorplan-top: floorplan-top

signoff-scan-shift-lane: $(LANE)/final.v
	$(MAKE) --no-print-directory scan-shift-lane LANE_NETLIST=$(LANE)/final.v

signoff-scan-shift-top: $(TOP)/final.v $(LANE)/final.v
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(TOP)/final.v LANE_NETLIST=$(LANE)/final.v

# The revisions with the engineering changes run the same steps on their own outputs, in their own folders, and
# add the count of added and moved cells and the equivalence proof of each changed level.
# $(call signoff_revision,REVISION,SOURCES,FLAT_SETTINGS)
define signoff_revision
signoff-$(1)-build: $(BUILD)/$(1)/sdm_top/final.gds sdm_lane_$(1)-views

signoff-$(1)-lane-signoff: sdm_lane_$(1)-signoff
	@$$(call signoff_verdict,$(BUILD)/$(1)/sdm_lane/signoff)

signoff-$(1)-top-signoff: sdm_top_$(1)-signoff
	@$$(call signoff_verdict,$(BUILD)/$(1)/sdm_top/signoff)

signoff-$(1)-flat-timing:
	$$(MAKE) --no-print-directory flat-timing FLAT=$(BUILD)/$(1)/flat LANE_SIGNOFF=$(BUILD)/$(1)/sdm_lane/signoff \
	    TOP_SIGNOFF=$(BUILD)/$(1)/sdm_top/signoff $(3)

signoff-$(1)-port-skew:
	$$(MAKE) --no-print-directory port-skew FLAT=$(BUILD)/$(1)/flat

signoff-$(1)-vt-share-final:
	$$(MAKE) --no-print-directory vt-share-final FLAT=$(BUILD)/$(1)/flat LANE_SIGNOFF=$(BUILD)/$(1)/sdm_lane/signoff \
	    TOP_SIGNOFF=$(BUILD)/$(1)/sdm_top/signoff

signoff-$(1)-scan-shift-lane: $(BUILD)/$(1)/sdm_lane/final.v
	$$(MAKE) --no-print-directory scan-shift-lane DFT=$(BUILD)/$(1)/dft LANE_NETLIST=$(BUILD)/$(1)/sdm_lane/final.v

signoff-$(1)-scan-shift-top: $(BUILD)/$(1)/sdm_top/final.v $(BUILD)/$(1)/sdm_lane/final.v
	$$(MAKE) --no-print-directory scan-shift-top DFT=$(BUILD)/$(1)/dft TOP_NETLIST=$(BUILD)/$(1)/sdm_top/final.v \
	    LANE_NETLIST=$(BUILD)/$(1)/sdm_lane/final.v

signoff-$(1)-four-state: $(2)/design.json
	$$(MAKE) --no-print-directory four-state DFT=$(BUILD)/$(1)/dft FOUR_STATE_RTL='$$(addprefix $(2)/,$$(TOP_RTL))'

signoff-$(1)-count: sdm_lane_$(1)-count sdm_top_$(1)-count

.PHONY: $(addprefix signoff-$(1)-,build lane-signoff top-signoff flat-timing port-skew vt-share-final \
    scan-shift-lane scan-shift-top four-state count equiv)
endef

$(eval $(call signoff_revision,eco1,$(BUILD)/eco1/src))
$(eval $(call signoff_revision,eco2,$(BUILD)/eco2/src))

signoff-eco1-equiv: sdm_lane_eco1-equiv
signoff-eco1-same: sdm_top_eco1-same
signoff-eco2-equiv: sdm_lane_eco2-equiv sdm_top_eco2-equiv
signoff-handoff: handoff

# Flat timing of the whole die from the netlists and parasitics of both sign-off runs, one session for each mode
# and corner, with every lane annotated by the lane's own SPEF. Each session also measures the clock arrival at
# the registers on the top's port paths.
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
FLAT_SDC_func = constraints/sdm_top.case_func.sdc constraints/sdm_top.sdc
FLAT_SDC_shift = constraints/sdm_top.case_shift.sdc constraints/sdm_top.shift.sdc
FLAT_SESSIONS = func-SS func-FF shift-SS shift-FF
FLAT_THREADS ?= $(THREADS)
# Drivers that a session accepts without full parasitics, nets across a lane boundary aside.
FLAT_UNANNOTATED_LIMIT ?= 10

# The kit's clock gates put a condition on their clock arc that the timer takes as unknown once scan_en is held
# high, and the clock then stops at every gate. The sessions read copies of the SEQ libraries without it.
flat_libs = $(foreach library,$(1),\
    $(if $(findstring _SEQ_,$(library)),$(FLAT)/liberty/$(notdir $(library)),$(library)))
FLAT_LIBS_SS = $(call flat_libs,$(SLOW_LIBS)) $(MACRO_LIBS)
FLAT_LIBS_FF = $(call flat_libs,$(FAST_LIBS)) $(MACRO_LIBS)

$(FLAT)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

$(addprefix flat-,$(FLAT_SESSIONS)): flat-%: $(filter $(FLAT)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))
	@mkdir -p $(FLAT) && rm -f $(FLAT)/timing_$*.log $(FLAT)/port_skew_$*.txt
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_LIBS='$(FLAT_LIBS_$(call flat_corner,$*))' \
	    FLAT_SDC='$(FLAT_SDC_$(call flat_mode,$*))' FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	    FLAT_LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v \
	    FLAT_LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$(call flat_corner,$*).spef \
	    FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	    FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(call flat_corner,$*).spef \
	    PORT_SKEW_REPORT=$(FLAT)/port_skew_$*.txt \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/timing_$*.log 2>&1; \
	    status=$$?; grep -h '^flat ' $(FLAT)/timing_$*.log || tail -n 5 $(FLAT)/timing_$*.log; exit $$status

# Four sessions side by side, with one thread each.
flat-timing:
	@$(MAKE) --no-print-directory -k -j 4 FLAT_THREADS=1 $(addprefix flat-,$(FLAT_SESSIONS))

# The flat sessions write the reports, and this target judges the last ones written.
port-skew:
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    report=$(FLAT)/port_skew_$$session.txt; \
	    if [ ! -s $$report ]; then echo "port skew $$session: FAIL, no report in $$report"; status=1; continue; fi; \
	    tail -n 1 $$report; \
	    tail -n 1 $$report | grep -q ': PASS$$' || status=1; \
	done; \
	exit $$status

# SLVT share of the routed lane and of the whole die, whose netlist is the top's with the lane's appended. The
# sign-off runs' netlists are read, because they hold no filler, decap or tap cells.
vt-share-final:
	@mkdir -p $(FLAT)
	$(PYTHON) scripts/vt_share.py $(LANE_SIGNOFF)/layout/final.v --top sdm_lane --json $(FLAT)/vt_share_lane.json
	cat $(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v > $(FLAT)/die.v
	$(PYTHON) scripts/vt_share.py $(FLAT)/die.v --top sdm_top --json $(FLAT)/vt_share_die.json

# The steps are named one by one, so that a step without a rule fails instead of passing as an empty target.
.PHONY: signoff signoff-lane-build signoff-top-build signoff-lane-signoff signoff-top-signoff signoff-flat-timing \
    signoff-port-skew signoff-scan-shift-lane signoff-scan-shift-top signoff-four-state signoff-vt-share \
    signoff-vt-share-final signoff-floorplan-lane signoff-floorplan-top flat-timing $(addprefix flat-,$(FLAT_SESSIONS)) \
    port-skew vt-share-final

# ENGINEERING CHANGES
# The base revision stays as committed, so that make rebuilds its database. Each change's sources are a copy of
# the base sources with the patches of eco/ applied in order, under build/REVISION/src, whose design files name
# that copy. ECO 2 applies on top of ECO 1.
ECO_SOURCES = rtl tb model tests design.json designs
ECO_BASE_FILES = design.json $(sort $(shell find rtl tb model tests designs -type f))
ECO1 := $(BUILD)/eco1
ECO2 := $(BUILD)/eco2
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))

$(eval $(call stamp_rule,eco1.sources,$(ECO_BASE_FILES) $(ECO1_PATCHES) scripts/eco_sources.py,))
$(ECO1)/src/design.json: $(BUILD)/stamps/eco1.sources
	$(PYTHON) scripts/eco_sources.py --out $(ECO1)/src $(addprefix --patch ,$(ECO1_PATCHES)) $(ECO_SOURCES)

$(eval $(call stamp_rule,eco2.sources,$(ECO_BASE_FILES) $(ECO2_PATCHES) scripts/eco_sources.py,))
$(ECO2)/src/design.json: $(BUILD)/stamps/eco2.sources
	$(PYTHON) scripts/eco_sources.py --out $(ECO2)/src $(addprefix --patch ,$(ECO2_PATCHES)) $(ECO_SOURCES)

eco1-sources: $(ECO1)/src/design.json
eco2-sources: $(ECO2)/src/design.json

# Synthesis of each revision's RTL, with the base's constraints and settings. Its netlist is the reference that
# the change is copied from and proved against.
$(ECO1)/sdm_lane/synth.v: private override BUILD := $(ECO1)
$(ECO1)/sdm_lane/synth.v: $(ECO1)/src/design.json constraints/sdm_lane.sdc tools/synth.tcl
	$(call synthesize,sdm_lane,$(addprefix $(ECO1)/src/,$(LANE_RTL)),constraints/sdm_lane.sdc,rst_n,,)

$(ECO2)/sdm_lane/synth.v: private override BUILD := $(ECO2)
$(ECO2)/sdm_lane/synth.v: $(ECO2)/src/design.json constraints/sdm_lane.sdc tools/synth.tcl
	$(call synthesize,sdm_lane,$(addprefix $(ECO2)/src/,$(LANE_RTL)),constraints/sdm_lane.sdc,rst_n,,)

# The top's RTL is the base's in ECO 1, and its synthesis is repeated only so that each revision names its own.
$(ECO1)/sdm_top/synth.v: private override BUILD := $(ECO1)
$(ECO1)/sdm_top/synth.v: $(ECO1)/src/design.json constraints/sdm_top.sdc tools/synth.tcl
	$(call synthesize,sdm_top,$(addprefix $(ECO1)/src/,$(TOP_RTL)),constraints/sdm_top.sdc,rst_n hresetn,sdm_lane,u_core_reset.release_*)

$(ECO2)/sdm_top/synth.v: private override BUILD := $(ECO2)
$(ECO2)/sdm_top/synth.v: $(ECO2)/src/design.json constraints/sdm_top.sdc tools/synth.tcl
	$(call synthesize,sdm_top,$(addprefix $(ECO2)/src/,$(TOP_RTL)),constraints/sdm_top.sdc,rst_n hresetn,sdm_lane,u_core_reset.release_*)

eco-synth: $(ECO1)/sdm_lane/synth.v $(ECO1)/sdm_top/synth.v $(ECO2)/sdm_lane/synth.v $(ECO2)/sdm_top/synth.v

.PHONY: eco1-sources eco2-sources eco-synth

# Lane changes. Each ECO is a layout stage on the routed database of its start: the base lane for ECO 1 and ECO 1's
# lane for ECO 2. The cone copy compares the start's final netlist with the revision's synthesis and writes the
# edit, which flow/eco/lane.tcl places, repairs and routes. The final database, GDS and views then follow as in
# the base, in the revision's folder.
ECO_LANE_FLOW = flow/eco/lane.tcl flow/eco/apply.tcl flow/common.tcl flow/scan.tcl flow/lane/timing.tcl
ECO_CONE = $(PYTHON) scripts/eco_cone.py $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --top sdm_lane --ignore 'scan_out*'
ECO_COUNT = $(PYTHON) scripts/eco_count.py

# The edit looks only at the endpoints of the changed RTL (SCOPE, globs on instance/pin), because the cone
# comparison can leave arithmetic elsewhere undecided (a squarer, say). The equivalence proof of the revision's
# final netlist then covers every endpoint.
# $(call eco_lane,REVISION,START_FOLDER,SCOPE)
define eco_lane
$(call stamp_rule,$(1).sdm_lane.edits,scripts/eco_cone.py $(2)/final.v $(BUILD)/$(1)/sdm_lane/synth.v,$(SLOW_LIBS) $(MACRO_LIBS) $(3))
$(BUILD)/$(1)/sdm_lane/edits.tcl: $(BUILD)/stamps/$(1).sdm_lane.edits
	$(ECO_CONE) $(foreach glob,$(3),--scope '$(glob)') diff $(2)/final.v $(BUILD)/$(1)/sdm_lane/synth.v --prefix $(1)_ \
	    --out $(BUILD)/$(1)/sdm_lane

$(call stamp_rule,$(1).sdm_lane.4_route,$(ECO_LANE_FLOW) $(2)/4_route.odb $(2)/final.spef $(BUILD)/$(1)/sdm_lane/edits.tcl $(LANE_SDC),$(PLATFORM_DIR))
$(BUILD)/$(1)/sdm_lane/4_route.odb: private THREADS = 8
$(BUILD)/$(1)/sdm_lane/4_route.odb: $(BUILD)/stamps/$(1).sdm_lane.4_route
	ECO_START=$(2) ECO_EDITS=$(BUILD)/$(1)/sdm_lane/edits.tcl RESULTS_DIR=$(BUILD)/$(1)/sdm_lane SDC_FILE=$(LANE_SDC) \
	    $$(PNR_RUN) -log $(BUILD)/$(1)/sdm_lane/4_route.log flow/eco/lane.tcl

$(call stamp_rule,$(1).sdm_lane.5_final,flow/lane/final.tcl $(LANE_BACK_FLOW) $(BUILD)/$(1)/sdm_lane/4_route.odb $(LANE_SDC),$(PLATFORM_DIR))
$(addprefix $(BUILD)/$(1)/sdm_lane/,5_final.odb final.def final.v final.spef) &: $(BUILD)/stamps/$(1).sdm_lane.5_final
	RESULTS_DIR=$(BUILD)/$(1)/sdm_lane SDC_FILE=$(LANE_SDC) $$(PNR_RUN) -log $(BUILD)/$(1)/sdm_lane/5_final.log \
	    flow/lane/final.tcl

$(call stamp_rule,$(1).sdm_lane.gds,flow/gds.py $(BUILD)/$(1)/sdm_lane/final.def,$(LANE_GDS_LEFS) $(LANE_GDS_CELLS))
$(BUILD)/$(1)/sdm_lane/final.gds: $(BUILD)/stamps/$(1).sdm_lane.gds
	$(GDS_PYTHON) flow/gds.py --def $(BUILD)/$(1)/sdm_lane/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LANE_GDS_LEFS)) $(addprefix --gds ,$(LANE_GDS_CELLS)) --empty '^fakeram_' --top sdm_lane \
	    -o $$@ > $(BUILD)/$(1)/sdm_lane/gds.log 2>&1 || { tail -n 5 $(BUILD)/$(1)/sdm_lane/gds.log; exit 1; }

$(call stamp_rule,$(1).sdm_lane.views,flow/lane/views.tcl flow/common.tcl $(BUILD)/$(1)/sdm_lane/5_final.odb $(BUILD)/$(1)/sdm_lane/final.spef $(LANE_SDC),$(PLATFORM_DIR))
$(BUILD)/$(1)/sdm_lane/views/sdm_lane_ss.lib $(BUILD)/$(1)/sdm_lane/views/sdm_lane.lef &: $(BUILD)/stamps/$(1).sdm_lane.views
	CORNER=SS RESULTS_DIR=$(BUILD)/$(1)/sdm_lane SDC_FILE=$(LANE_SDC) $$(PNR_RUN) \
	    -log $(BUILD)/$(1)/sdm_lane/views_ss.log flow/lane/views.tcl
$(BUILD)/$(1)/sdm_lane/views/sdm_lane_tt.lib: $(BUILD)/stamps/$(1).sdm_lane.views
	CORNER=TT RESULTS_DIR=$(BUILD)/$(1)/sdm_lane SDC_FILE=$(LANE_SDC) $$(PNR_RUN) \
	    -log $(BUILD)/$(1)/sdm_lane/views_tt.log flow/lane/views.tcl
$(BUILD)/$(1)/sdm_lane/views/sdm_lane_ff.lib: $(BUILD)/stamps/$(1).sdm_lane.views
	CORNER=FF RESULTS_DIR=$(BUILD)/$(1)/sdm_lane SDC_FILE=$(LANE_SDC) $$(PNR_RUN) \
	    -log $(BUILD)/$(1)/sdm_lane/views_ff.log flow/lane/views.tcl

sdm_lane_$(1)-edits: $(BUILD)/$(1)/sdm_lane/edits.tcl
sdm_lane_$(1)-route: $(BUILD)/$(1)/sdm_lane/4_route.odb
sdm_lane_$(1)-final: $(BUILD)/$(1)/sdm_lane/final.def
sdm_lane_$(1)-gds: $(BUILD)/$(1)/sdm_lane/final.gds
sdm_lane_$(1)-views: $(addprefix $(BUILD)/$(1)/sdm_lane/views/,sdm_lane.lef sdm_lane_ss.lib sdm_lane_tt.lib sdm_lane_ff.lib)

# The count runs against the start and, from ECO 2 on, also against the base lane.
sdm_lane_$(1)-count: $(2)/final.def $(LANE)/final.def $(BUILD)/$(1)/sdm_lane/final.def
	$(ECO_COUNT) $(2)/final.def $(BUILD)/$(1)/sdm_lane/final.def --json $(BUILD)/$(1)/sdm_lane/count.json
	$(if $(filter-out $(LANE),$(2)),$(ECO_COUNT) $(LANE)/final.def $(BUILD)/$(1)/sdm_lane/final.def \
	    --json $(BUILD)/$(1)/sdm_lane/count_base.json)

sdm_lane_$(1)-equiv: private override BUILD := $(BUILD)/$(1)
sdm_lane_$(1)-equiv: $(BUILD)/$(1)/sdm_lane/final.v $(BUILD)/$(1)/sdm_lane/synth.v
	$$(call prove,sdm_lane,$(BUILD)/$(1)/sdm_lane/final.v,$(addprefix $(BUILD)/$(1)/src/,$(LANE_RTL)),$(BUILD)/$(1)/sdm_lane/synth_stages)

# A whole run takes about 18 minutes and much memory, so only one should run on the machine at a time.
sdm_lane_$(1)-signoff: $(BUILD)/$(1)/sdm_lane/final.def $(BUILD)/$(1)/sdm_lane/final.gds $(BUILD)/$(1)/sdm_lane/synth.v \
    $(2)/final.def
	signoff run signoff/sdm_lane_$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/$(1)/sdm_lane/signoff

.PHONY: $(addprefix sdm_lane_$(1)-,edits route final gds views count equiv signoff)
endef

$(eval $(call eco_lane,eco1,$(LANE),g_llr*))
$(eval $(call eco_lane,eco2,$(ECO1)/sdm_lane,dec_valid* threshold*))

# TOP REVISIONS
# The ECO 1 top keeps every cell and wire of the base's routed top and only reads the ECO 1 lane, whose abstract
# must equal the base lane's in size, pins and obstructions. ECO 2 edits the ECO 1 top's routed database with
# flow/eco/top.tcl. Each revision writes its final outputs with the base's final stage, from its own folder and
# with its own lane views. Both count their cells against the base top, whose DEF the ECO 1 top keeps unchanged.
include tools/eco.mk

ECO_TOP_FLOW = flow/eco/top_lanes.tcl flow/scan.tcl $(TOP_BACK_FLOW)
eco_lane_views = $(addprefix $(1)/sdm_lane/views/,sdm_lane.lef sdm_lane_ss.lib sdm_lane_tt.lib sdm_lane_ff.lib)
eco_top_run = RESULTS_DIR=$(1)/sdm_top LANE_LEF=$(1)/sdm_lane/views/sdm_lane.lef \
    LANE_LIB=$(1)/sdm_lane/views/sdm_lane_ss.lib $(PNR_RUN)

# $(call eco_top,REVISION,START_FOLDER,STAGE_SCRIPT,STAGE_INPUTS,STAGE_SETTINGS)
define eco_top
$(call stamp_rule,$(1).sdm_top.4_route,$(3) $(ECO_TOP_FLOW) $(2)/4_route.odb $(2)/final.spef $(4) $(TOP_SDC) $(call eco_lane_views,$(BUILD)/$(1)),$(PLATFORM_DIR))
$(BUILD)/$(1)/sdm_top/4_route.odb: $(BUILD)/stamps/$(1).sdm_top.4_route
	@mkdir -p $$(@D)
	ECO_START=$(2) $(5) $$(call eco_top_run,$(BUILD)/$(1)) -log $(BUILD)/$(1)/sdm_top/4_route.log $(3)

$(call stamp_rule,$(1).sdm_top.final,flow/top/final.tcl $(TOP_BACK_FLOW) $(BUILD)/$(1)/sdm_top/4_route.odb $(TOP_SDC) $(call eco_lane_views,$(BUILD)/$(1)),$(PLATFORM_DIR))
$(addprefix $(BUILD)/$(1)/sdm_top/,final.def final.v final.spef) &: $(BUILD)/stamps/$(1).sdm_top.final
	$$(call eco_top_run,$(BUILD)/$(1)) -log $(BUILD)/$(1)/sdm_top/final.log flow/top/final.tcl

$(call stamp_rule,$(1).sdm_top.gds,flow/top/gds.py $(BUILD)/$(1)/sdm_top/final.def $(BUILD)/$(1)/sdm_lane/views/sdm_lane.lef $(BUILD)/$(1)/sdm_lane/final.gds,$(LANE_GDS_LEFS) $(LANE_GDS_CELLS))
$(BUILD)/$(1)/sdm_top/final.gds: $(BUILD)/stamps/$(1).sdm_top.gds
	$(GDS_PYTHON) flow/top/gds.py --def $(BUILD)/$(1)/sdm_top/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LANE_GDS_LEFS) $(BUILD)/$(1)/sdm_lane/views/sdm_lane.lef) \
	    $(addprefix --gds ,$(LANE_GDS_CELLS) $(BUILD)/$(1)/sdm_lane/final.gds) --empty '^fakeram_' --top sdm_top \
	    -o $$@ > $(BUILD)/$(1)/sdm_top/gds.log 2>&1 || { tail -n 5 $(BUILD)/$(1)/sdm_top/gds.log; exit 1; }

sdm_top_$(1)-route: $(BUILD)/$(1)/sdm_top/4_route.odb
sdm_top_$(1)-final: $(BUILD)/$(1)/sdm_top/final.def
sdm_top_$(1)-gds: $(BUILD)/$(1)/sdm_top/final.gds

sdm_top_$(1)-count: $(TOP)/final.def $(BUILD)/$(1)/sdm_top/final.def
	$(ECO_COUNT) $(TOP)/final.def $(BUILD)/$(1)/sdm_top/final.def --json $(BUILD)/$(1)/sdm_top/count.json

# The levels check needs the lane's own whole run to have passed first. A revision's first run takes
# SIGNOFF_FLAGS=--record, which writes its rows of runs/signoff.csv. One whole run at a time on the machine.
sdm_top_$(1)-signoff: $(BUILD)/$(1)/sdm_top/final.def $(BUILD)/$(1)/sdm_top/final.gds $(BUILD)/$(1)/sdm_top/synth.v \
    $(call eco_lane_views,$(BUILD)/$(1))
	signoff run signoff/sdm_top_$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $(BUILD)/$(1)/sdm_top/signoff

.PHONY: $(addprefix sdm_top_$(1)-,route final gds count signoff)
endef

# ECO 1 has no edit of its own in the top, so its DEF equals the base top's byte for byte. Sign-off refuses a frozen
# start equal to the final layout, so the ECO 1 top's whole run has no [frozen] table; the byte compare below is the
# evidence that nothing in the top moved.
$(eval $(call eco_top,eco1,$(TOP),flow/eco/top_views.tcl,))

# The ECO 1 top must equal the base's layout byte for byte.
sdm_top_eco1-same: $(TOP)/final.def $(ECO1)/sdm_top/final.def
	cmp $(TOP)/final.def $(ECO1)/sdm_top/final.def

# ECO 2: the cone copy compares the ECO 1 top's final netlist with the patched top's synthesis, with the lanes as
# black boxes read from their ECO 2 timing view.
ECO2_TOP = $(ECO2)/sdm_top

$(eval $(call stamp_rule,eco2.sdm_top.edits,scripts/eco_cone.py $(ECO1)/sdm_top/final.v $(ECO2_TOP)/synth.v \
    $(ECO2)/sdm_lane/views/sdm_lane_ss.lib,$(SLOW_LIBS) $(MACRO_LIBS)))
$(ECO2_TOP)/edits.tcl: $(BUILD)/stamps/eco2.sdm_top.edits
	$(PYTHON) scripts/eco_cone.py $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS) $(ECO2)/sdm_lane/views/sdm_lane_ss.lib) \
	    --top sdm_top --ignore 'scan_out*' diff $(ECO1)/sdm_top/final.v $(ECO2_TOP)/synth.v --prefix eco2_ \
	    --out $(ECO2_TOP)

$(eval $(call eco_top,eco2,$(ECO1)/sdm_top,flow/eco/top.tcl,flow/eco/apply.tcl $(ECO2_TOP)/edits.tcl,\
    ECO_EDITS=$(ECO2_TOP)/edits.tcl))
$(ECO2_TOP)/4_route.odb: private THREADS = 8

sdm_top_eco2-edits: $(ECO2_TOP)/edits.tcl

# The routed ECO 2 top against its patched RTL, with the lanes as black boxes.
sdm_top_eco2-equiv: private override BUILD := $(ECO2)
sdm_top_eco2-equiv: $(ECO2_TOP)/final.v $(ECO2_TOP)/synth.v
	$(call prove_boxed,sdm_top,$(ECO2_TOP)/final.v,$(addprefix $(ECO2)/src/,$(TOP_RTL)),$(ECO2_TOP)/synth_stages,\
	    sdm_lane,clk hclk)

.PHONY: sdm_top_eco2-edits sdm_top_eco2-equiv

# ECO SELF-TEST
ECO_CASE = tests/cases/eco_cone
ECO_CASE_OUT = $(BUILD)/eco_cone_test
ECO_CASE_CONE = $(PYTHON) scripts/eco_cone.py $(addprefix --lib ,$(SLOW_LIBS)) --top eco_case --ignore 'scan_out*'
eco-cone-test:
	@rm -rf $(ECO_CASE_OUT) && mkdir -p $(ECO_CASE_OUT)/copy $(ECO_CASE_OUT)/reuse
	@$(ECO_CASE_CONE) compare $(ECO_CASE)/start.v $(ECO_CASE)/patched.v > $(ECO_CASE_OUT)/targets.txt; \
	    test $$? -eq 1 || { echo "eco-cone-test: the start netlist was not found to differ"; exit 1; }
	diff $(ECO_CASE)/targets.txt $(ECO_CASE_OUT)/targets.txt
	$(ECO_CASE_CONE) diff $(ECO_CASE)/start.v $(ECO_CASE)/patched.v --prefix test_ --out $(ECO_CASE_OUT)/copy --no-reuse
	$(ECO_CASE_CONE) diff $(ECO_CASE)/start.v $(ECO_CASE)/patched.v --prefix test_ --out $(ECO_CASE_OUT)/reuse
	for edit in copy reuse; do \
	    $(ECO_CASE_CONE) apply $(ECO_CASE)/start.v $(ECO_CASE_OUT)/$$edit/edits.json -o $(ECO_CASE_OUT)/$$edit/eco.v \
	    && $(ECO_CASE_CONE) compare $(ECO_CASE_OUT)/$$edit/eco.v $(ECO_CASE)/patched.v || exit 1; \
	done

.PHONY: eco-cone-test ci-eco-function ci-eco-cone

# COMPACT DERIVATIVE
# The revision with both changes, implemented again from synthesis in a smaller outline (the plan's section on the
# derivative). Its RTL is the ECO 2 source copy, its synthesis has the base's constraints and settings, and its
# layout runs the release's scripts with the settings of flow/levels/sdm_lane_compact.tcl, in $(COMPACT).
$(eval $(call stamp_rule,sdm_lane_compact.synth,$(LANE_RTL) $(ECO2_PATCHES) scripts/eco_sources.py constraints/sdm_lane.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(COMPACT_LANE)/synth.v: private override BUILD := $(COMPACT)
$(COMPACT_LANE)/synth.v: $(BUILD)/stamps/sdm_lane_compact.synth $(ECO2)/src/design.json
	$(call synthesize,sdm_lane,$(addprefix $(ECO2)/src/,$(LANE_RTL)),constraints/sdm_lane.sdc,rst_n,,)

$(eval $(call stamp_rule,sdm_top_compact.synth,$(TOP_RTL) $(ECO2_PATCHES) scripts/eco_sources.py constraints/sdm_top.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(COMPACT_TOP)/synth.v: private override BUILD := $(COMPACT)
$(COMPACT_TOP)/synth.v: $(BUILD)/stamps/sdm_top_compact.synth $(ECO2)/src/design.json
	$(call synthesize,sdm_top,$(addprefix $(ECO2)/src/,$(TOP_RTL)),constraints/sdm_top.sdc,rst_n hresetn,sdm_lane,u_core_reset.release_*)

$(eval $(call lane_layout,sdm_lane_compact,$(COMPACT_LANE),flow/levels/sdm_lane_compact.tcl,$(LANE_SDC)))
$(eval $(call top_layout,sdm_top_compact,$(COMPACT_TOP),$(COMPACT_LANE),constraints,flow/levels/sdm_top.tcl))

# The floorplan checks of the derivative, with its own utilization.
floorplan-lane-compact: $(COMPACT_LANE)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py lane_compact $(COMPACT_LANE)/placed.def --start $(COMPACT_LANE)/1_floorplan.def \
	    --settings $(LANE_SETTINGS)

floorplan-top-compact: $(COMPACT_TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py top $(COMPACT_TOP)/placed.def --lef $(COMPACT_LANE)/sdm_lane.lef \
	    --settings $(wildcard flow/top/*.tcl)

# The derivative's sign-off reads the bump sources from a committed copy, as the release's top does.
sdm_top_compact-sources: $(COMPACT_TOP)/floorplan.odb
	cp $(COMPACT_TOP)/power_sources.toml signoff/sdm_top_compact.sources.toml

# Equivalence of the routed netlists with the RTL, the top's with the lanes as black boxes.
sdm_lane_compact-equiv: private override BUILD := $(COMPACT)
sdm_lane_compact-equiv: $(COMPACT_LANE)/final.v $(COMPACT_LANE)/synth.v
	$(call prove,sdm_lane,$(COMPACT_LANE)/final.v,$(addprefix $(ECO2)/src/,$(LANE_RTL)),$(COMPACT_LANE)/synth_stages)

sdm_top_compact-equiv: private override BUILD := $(COMPACT)
sdm_top_compact-equiv: $(COMPACT_TOP)/final.v $(COMPACT_TOP)/synth.v
	$(call prove_boxed,sdm_top,$(COMPACT_TOP)/final.v,$(addprefix $(ECO2)/src/,$(TOP_RTL)),$(COMPACT_TOP)/synth_stages,\
	    sdm_lane,clk hclk)

.PHONY: floorplan-lane-compact floorplan-top-compact sdm_top_compact-sources sdm_lane_compact-equiv \
    sdm_top_compact-equiv

# The derivative's steps of make signoff. Its RTL is ECO 2's, so its four-state run on the RTL repeats ECO 2's, and a
# second run takes the whole die as the routed netlists.
$(eval $(call signoff_revision,compact,$(ECO2)/src))

signoff-compact-equiv: sdm_lane_compact-equiv sdm_top_compact-equiv
signoff-compact-floorplan-lane: floorplan-lane-compact
signoff-compact-floorplan-top: floorplan-top-compact

signoff-compact-four-state-gates: $(COMPACT_TOP)/final.v $(COMPACT_LANE)/final.v
	$(MAKE) --no-print-directory four-state-top-gates DFT=$(COMPACT)/dft TOP_NETLIST=$(COMPACT_TOP)/final.v \
	    LANE_NETLIST=$(COMPACT_LANE)/final.v

.PHONY: signoff-compact-equiv signoff-compact-floorplan-lane signoff-compact-floorplan-top \
    signoff-compact-four-state-gates

# SPEED GRADE
# The revision with both changes at 1.2 GHz in the release's outline (the plan's section on the speed grade). Its
# RTL is the ECO 2 source copy. Its constraints are the shared files with the grade's period ahead of them, joined
# in $(FAST)/constraints, and its layout runs the release's scripts with the settings of
# flow/levels/sdm_lane_fast.tcl, in $(FAST).
FAST_GRADE = constraints/sdm_fast.grade.sdc

$(FAST_SDC)/%.sdc: constraints/%.sdc $(FAST_GRADE)
	@mkdir -p $(@D)
	cat $(FAST_GRADE) $< > $@

fast-constraints: $(addprefix $(FAST_SDC)/,$(notdir $(filter-out $(FAST_GRADE),$(wildcard constraints/*.sdc))))

$(eval $(call stamp_rule,sdm_lane_fast.synth,$(LANE_RTL) $(ECO2_PATCHES) scripts/eco_sources.py $(FAST_SDC)/sdm_lane.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(FAST_LANE)/synth.v: private override BUILD := $(FAST)
$(FAST_LANE)/synth.v: $(BUILD)/stamps/sdm_lane_fast.synth $(ECO2)/src/design.json
	$(call synthesize,sdm_lane,$(addprefix $(ECO2)/src/,$(LANE_RTL)),$(FAST_SDC)/sdm_lane.sdc,rst_n,,)

$(eval $(call stamp_rule,sdm_top_fast.synth,$(TOP_RTL) $(ECO2_PATCHES) scripts/eco_sources.py $(FAST_SDC)/sdm_top.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(FAST_TOP)/synth.v: private override BUILD := $(FAST)
$(FAST_TOP)/synth.v: $(BUILD)/stamps/sdm_top_fast.synth $(ECO2)/src/design.json
	$(call synthesize,sdm_top,$(addprefix $(ECO2)/src/,$(TOP_RTL)),$(FAST_SDC)/sdm_top.sdc,rst_n hresetn,sdm_lane,u_core_reset.release_*)

# The grade keeps the release's pins: the lane's from the release lane's floorplan, which every revision keeps,
# and the top's from the release's routed top.
$(eval $(call lane_layout,sdm_lane_fast,$(FAST_LANE),flow/levels/sdm_lane_fast.tcl,$(FAST_SDC)/sdm_lane.sdc,$(LANE)/1_floorplan.def))
$(eval $(call top_layout,sdm_top_fast,$(FAST_TOP),$(FAST_LANE),$(FAST_SDC),flow/levels/sdm_top_fast.tcl,$(TOP)/final.def))

# Setup at SS on the grade's netlists, with ideal clocks and no wires.
timing-synth-fast: $(FAST_LANE)/synth.v $(FAST_TOP)/synth.v
	@TIMING_LIBS='$(TIMING_LIBS)' TIMING_NETLIST=$(FAST_LANE)/synth.v TIMING_TOP=sdm_lane \
	    TIMING_SDC=$(FAST_SDC)/sdm_lane.sdc sta -no_init -no_splash -exit scripts/synth_timing.tcl \
	    > $(FAST_LANE)/synth_timing.txt 2>&1
	@TIMING_LIBS='$(TIMING_LIBS)' TIMING_NETLIST=$(FAST_TOP)/synth.v TIMING_TOP=sdm_top \
	    TIMING_SDC=$(FAST_SDC)/sdm_top.sdc sta -no_init -no_splash -exit scripts/synth_timing.tcl \
	    > $(FAST_TOP)/synth_timing.txt 2>&1
	@grep -h '^worst' $(FAST_LANE)/synth_timing.txt $(FAST_TOP)/synth_timing.txt

# The routed grade keeps the release's pins at both levels.
pins-fast: $(ECO2)/sdm_lane/final.def $(FAST_LANE)/final.def $(ECO2)/sdm_top/final.def $(FAST_TOP)/final.def
	$(PYTHON) scripts/compare_pins.py $(ECO2)/sdm_lane/final.def $(FAST_LANE)/final.def
	$(PYTHON) scripts/compare_pins.py $(ECO2)/sdm_top/final.def $(FAST_TOP)/final.def

# The floorplan checks of the grade, with its fixed outline.
floorplan-lane-fast: $(FAST_LANE)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py lane_fast $(FAST_LANE)/placed.def --start $(FAST_LANE)/1_floorplan.def \
	    --settings $(LANE_SETTINGS)

floorplan-top-fast: $(FAST_TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py top $(FAST_TOP)/placed.def --lef $(FAST_LANE)/sdm_lane.lef \
	    --settings $(wildcard flow/top/*.tcl)

# Equivalence of the routed netlists with the RTL, the top's with the lanes as black boxes.
sdm_lane_fast-equiv: private override BUILD := $(FAST)
sdm_lane_fast-equiv: $(FAST_LANE)/final.v $(FAST_LANE)/synth.v
	$(call prove,sdm_lane,$(FAST_LANE)/final.v,$(addprefix $(ECO2)/src/,$(LANE_RTL)),$(FAST_LANE)/synth_stages)

sdm_top_fast-equiv: private override BUILD := $(FAST)
sdm_top_fast-equiv: $(FAST_TOP)/final.v $(FAST_TOP)/synth.v
	$(call prove_boxed,sdm_top,$(FAST_TOP)/final.v,$(addprefix $(ECO2)/src/,$(TOP_RTL)),$(FAST_TOP)/synth_stages,\
	    sdm_lane,clk hclk)

.PHONY: fast-constraints pins-fast timing-synth-fast floorplan-lane-fast floorplan-top-fast sdm_lane_fast-equiv \
    sdm_top_fast-equiv

# The grade's steps of make signoff, with flat timing on its own constraints.
$(eval $(call signoff_revision,fast,$(ECO2)/src,FLAT_SDC_func='$(addprefix $(FAST_SDC)/,sdm_top.case_func.sdc sdm_top.sdc)' FLAT_SDC_shift='$(addprefix $(FAST_SDC)/,sdm_top.case_shift.sdc sdm_top.shift.sdc)'))

signoff-fast-build: fast-constraints
sdm_lane_fast-early sdm_lane_fast-signoff sdm_top_fast-early sdm_top_fast-signoff: fast-constraints
signoff-fast-equiv: sdm_lane_fast-equiv sdm_top_fast-equiv
signoff-fast-pins: pins-fast
signoff-fast-floorplan-lane: floorplan-lane-fast
signoff-fast-floorplan-top: floorplan-top-fast

signoff-fast-four-state-gates: $(FAST_TOP)/final.v $(FAST_LANE)/final.v
	$(MAKE) --no-print-directory four-state-top-gates DFT=$(FAST)/dft TOP_NETLIST=$(FAST_TOP)/final.v \
	    LANE_NETLIST=$(FAST_LANE)/final.v

.PHONY: signoff-fast-equiv signoff-fast-pins signoff-fast-floorplan-lane signoff-fast-floorplan-top signoff-fast-four-state-gates

# HAND-OFF
# The views that chip integration takes, for the base revision and for the revision with both changes, each in a
# folder of its own: the routed databases and their DEF, the GDS, the netlists, the lane's abstract and a timing
# view per corner, the top's own, the sign-off extraction's parasitics and the constraints of each mode. Each
# timing view is written in a session of its own.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF

# The constraints by mode join the grade's settings, if any, with the shared files.
# $(call handoff_rule,REVISION,LANE_FOLDER,TOP_FOLDER,CONSTRAINTS,GRADE)
define handoff_rule
handoff-$(1): $(3)/final.gds $(3)/4_route.odb $(3)/final.def $(3)/final.v $(3)/final.spef $(2)/final.v \
    $(2)/final.def $(2)/final.gds $(2)/views/sdm_lane.lef $(2)/views/sdm_lane_ss.lib $(2)/views/sdm_lane_tt.lib \
    $(2)/views/sdm_lane_ff.lib
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(3)/final.gds $(HANDOFF)/$(1)/sdm_top.gds
	cp $(3)/4_route.odb $(HANDOFF)/$(1)/sdm_top.odb
	cp $(3)/final.def $(HANDOFF)/$(1)/sdm_top.def
	cp $(2)/final.gds $(HANDOFF)/$(1)/sdm_lane.gds
	cp $(2)/4_route.odb $(HANDOFF)/$(1)/sdm_lane.odb
	cp $(2)/final.def $(HANDOFF)/$(1)/sdm_lane.def
	cp $(2)/final.v $(HANDOFF)/$(1)/sdm_lane.v
	cp $(2)/views/sdm_lane.lef $(2)/views/sdm_lane_ss.lib $(2)/views/sdm_lane_tt.lib $(2)/views/sdm_lane_ff.lib \
	    $(HANDOFF)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$$$corner HANDOFF_DIR=$(HANDOFF)/$(1) RESULTS_DIR=$(3) SDC_FILE=$(4)/sdm_top.sdc \
	    LANE_LEF=$(2)/views/sdm_lane.lef \
	    LANE_LIB=$(2)/views/sdm_lane_$$$$(echo $$$$corner | tr A-Z a-z).lib \
	    $(PNR_RUN) -log $(HANDOFF)/$(1)/views_$$$$corner.log flow/top/handoff.tcl || exit 1; \
	done
	for level in top lane; do \
	    folder=$$$$([ $$$$level = top ] && echo $(3) || echo $(2)); \
	    for corner in $(HANDOFF_CORNERS); do \
	        spef=$$$$folder/signoff/parasitics/$$$$corner.spef; \
	        test -s $$$$spef || { echo "no sign-off parasitics at $$$$spef: run its whole sign-off first"; exit 1; }; \
	        cp $$$$spef $(HANDOFF)/$(1)/sdm_$$$${level}_$$$$(echo $$$$corner | tr A-Z a-z).spef; \
	    done; \
	done
	cat $(5) constraints/sdm_top.case_func.sdc constraints/sdm_top.sdc > $(HANDOFF)/$(1)/sdm_top.func.sdc
	cat $(5) constraints/sdm_top.case_shift.sdc constraints/sdm_top.shift.sdc > $(HANDOFF)/$(1)/sdm_top.shift.sdc
	cat $(5) constraints/sdm_lane.case_func.sdc constraints/sdm_lane.sdc > $(HANDOFF)/$(1)/sdm_lane.func.sdc
	cat $(5) constraints/sdm_lane.case_shift.sdc constraints/sdm_lane.shift.sdc > $(HANDOFF)/$(1)/sdm_lane.shift.sdc
	@ls $(HANDOFF)/$(1)
endef

$(eval $(call handoff_rule,base,$(LANE),$(TOP),constraints,))
$(eval $(call handoff_rule,eco2,$(ECO2)/sdm_lane,$(ECO2)/sdm_top,constraints,))
$(eval $(call handoff_rule,compact,$(COMPACT_LANE),$(COMPACT_TOP),constraints,))
$(eval $(call handoff_rule,fast,$(FAST_LANE),$(FAST_TOP),$(FAST_SDC),$(FAST_GRADE)))
handoff-fast: fast-constraints

handoff: handoff-base handoff-eco2 handoff-compact handoff-fast

.PHONY: handoff handoff-base handoff-eco2 handoff-compact handoff-fast

# BUMP SOURCES
# The sign-off configuration reads the bump source points from a committed copy, so that a clean checkout can
# run it; the rebuilt check holds the copy to the one the grid script writes.
sdm_top-sources: $(TOP)/floorplan.odb
	cp $(TOP)/power_sources.toml signoff/sdm_top.sources.toml

.PHONY: sdm_top-sources

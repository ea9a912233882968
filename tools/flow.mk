# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# $(call synthesize,LEVEL,RTL,SDC,RESETS,BLACKBOXES,ASYNC_FLOPS)
define synthesize
	@mkdir -p $(BUILD)/$(1)
	@echo "synthesis of $(1), log in $(BUILD)/$(1)/synth.log"
	@SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' \
	SYNTH_RESETS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_ASYNC_FLOPS='$(6)' THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h -e 'FLOW-04[01]' -e 'PROOF-001' -e 'asynchronous-reset flops' $(BUILD)/$(1)/synth.log
endef

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a link, so it runs in the real folder with
# its inputs one folder below. Scan outputs are taken off both sides and scan_en is held low.
# $(call prove,LEVEL,NETLIST,RTL,STAGES)
define prove
	@echo "equivalence of $(2) with the RTL of $(1), log in $(BUILD)/$(1)/equiv"
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    --findings $(BUILD)/$(1)/equiv/in/ref.found -o $(BUILD)/$(1)/equiv/in/ref.v $(3) \
	    > $(BUILD)/$(1)/equiv/ref.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@$(PYTHON) scripts/drop_outputs.py $(2) $(BUILD)/$(1)/equiv/in/net.v --top $(1) --port scan_out
	@cp -r $(4) $(BUILD)/$(1)/equiv/in/stages
	@sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),'$(library)'))|" \
	    tools/equiv.yaml > $(BUILD)/$(1)/equiv/job.yaml
	@cd "$$(realpath $(BUILD)/$(1)/equiv)" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -h 'Verdict' equiv.log || tail -n 5 equiv.log; exit $$status; }
endef

# SIMULATION
# Netlists run from x with the kit's cell models and without their specify blocks.
SIM_FLAGS = --timescale 1ns/1ps
SIM_NETLIST_FLAGS = -nospecify
# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS)
define simulate
	@echo "simulation of $(2), log in $(3)"
	@$(SIM) sim $(SIM_FLAGS) $(4) -f $(1) --top $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

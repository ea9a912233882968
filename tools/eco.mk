# EQUIVALENCE WITH BLACK BOXES
# The top's netlist holds the lanes as macros, so its reference keeps sdm_lane as a box and both clocks count.
# With two clocks the checker's control rule is turned off, so glitches and crossings go unchecked here.
# $(call prove_boxed,LEVEL,NETLIST,RTL,STAGES,BLACKBOXES,CLOCKS)
define prove_boxed
	@echo "equivalence of $(2) with the RTL of $(1), boxes $(5), log in $(BUILD)/$(1)/equiv"
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(5)) \
	    --remove-port scan_out --findings $(BUILD)/$(1)/equiv/in/ref.found -o $(BUILD)/$(1)/equiv/in/ref.v $(3) \
	    > $(BUILD)/$(1)/equiv/ref.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@$(PYTHON) scripts/drop_outputs.py $(2) $(BUILD)/$(1)/equiv/in/net.v --top $(1) --port scan_out
	@cp -r $(4) $(BUILD)/$(1)/equiv/in/stages
	@sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),'$(library)'))|" \
	    -e "s|^clock: .*|clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]|" \
	    tools/equiv.yaml > $(BUILD)/$(1)/equiv/job.yaml
	@echo 'control_rule: off' >> $(BUILD)/$(1)/equiv/job.yaml
	@cd "$$(realpath $(BUILD)/$(1)/equiv)" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -h 'Verdict' equiv.log || tail -n 5 equiv.log; exit $$status; }
endef

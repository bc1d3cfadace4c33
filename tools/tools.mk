# Team tools: synthesis, place and route, simulation and equivalence

SYNTHESIS := gatesyn
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis
SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN_NAME).v

# Synthesize the RTL files $(2) into the netlist $(1), with the log $(3)
define synthesize
	@test -n "$(strip $(2))" || { echo "synthesis: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(dir $(1)) $(dir $(3))
	@start=$$(date +%s); \
	    env DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(patsubst %/,%,$(dir $(1))) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    DESIGN_FILES="$(strip $(2))" SDC_FILE=$(SDC_FILE) \
	    timeout $(STAGE_TIMEOUT) $(SYNTHESIS) tools/synth.tcl > $(3) 2>&1 \
	    || { tail -20 $(3); exit 1; }; \
	    echo "   synthesis took $$(( $$(date +%s) - start )) s"
	@grep "FLOW-040" $(3)
	@cat $(dir $(1))summary.txt
endef

$(SYNTH_NETLIST): $(call hashes,tools/synth.tcl $(SDC_FILE) $(DESIGN_FILES))
	@echo "== synthesis"
	$(call synthesize,$@,$(DESIGN_FILES),$(LOGS)/synth.log)

# Synthesis of a revision's patched RTL, which is the reference of its equivalence check and is never placed
REVISION_NETLISTS := build/eco1/flow/synth/$(DESIGN_NAME).v build/eco2/flow/synth/$(DESIGN_NAME).v
$(REVISION_NETLISTS): build/%/flow/synth/$(DESIGN_NAME).v: $(call hashes,tools/synth.tcl $(SDC_FILE) build/%/sources.sha256)
	@echo "== synthesis of $*"
	$(call synthesize,$@,$(call revision_files,$*),build/$*/flow/logs/synth.log)

# Equivalence of the synthesized netlist with the RTL. The checker refuses inputs behind a symbolic link or in its
# working folder, so it runs in the real build folder with its inputs one folder below.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
    $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
EQUIV_DIR := $(FLOW)/equiv
comma := ,
space := $(subst x,,x x)

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	@echo "== equivalence of the synthesized netlist"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	    --findings $(EQUIV_DIR)/in/findings.txt $(DESIGN_FILES) > $(LOGS)/equiv_ref.log 2>&1 \
	    || { tail -20 $(LOGS)/equiv_ref.log; exit 1; }
	@cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	@cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && timeout $(STAGE_TIMEOUT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep "Verdict" run.log; exit $$status

# Hand-off views, each written from the routed database in a session of its own. A timing model gets a session with
# its corner's libraries alone, so that no slow-corner figure can enter a fast model.
HANDOFF := $(FLOW)/handoff
HANDOFF_CORNERS := SS TT FF

define handoff_view
	@echo "== hand-off: $(1)"
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	    $(FLOW_ENV) $(4) timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/$(2).tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	    echo "   $(1) took $$(( $$(date +%s) - start )) s"
endef

$(HANDOFF)/$(DESIGN_NAME).lef: $(call hashes,flow/handoff_lef.tcl $(FINAL)/$(DESIGN_NAME).odb)
	$(call handoff_view,abstract,handoff_lef,$(LOGS)/handoff_lef.log)
	@grep "^handoff:" $(LOGS)/handoff_lef.log

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(call hashes,flow/handoff_liberty.tcl $(FLOW_COMMON) $(FINAL)/$(DESIGN_NAME).odb \
    $(FINAL)/$(DESIGN_NAME).spef $(SDC_FILE))
	$(call handoff_view,timing model $*,handoff_liberty,$(LOGS)/handoff_liberty_$*.log,HANDOFF_CORNER=$*)
	@grep "^handoff:" $(LOGS)/handoff_liberty_$*.log

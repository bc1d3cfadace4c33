# Continuous integration and the project's own checks

ifndef CHECKS_MK
CHECKS_MK := tools/checks.mk

CI_DIR := build/ci
CI_STEP_TIMEOUT := 2700
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
# Two lanes side by side: the benches, whose builds wait on one large C++ file each and leave most cores idle, and the
# layouts of the base and the grade with their checks
CI_LANES := ci-benches layout,check-flow,equiv-layout,ci-early,check-placed,xprop,scan-shift,ci-grade,ci-grade-early
CI_NEEDS := check-flow:layout equiv-layout:layout ci-early:layout check-placed:layout scan-shift:layout \
    ci-grade-early:ci-grade
CI_SOURCES := build/eco1/sources.sha256 build/eco2/sources.sha256 build/vsu1g/sources.sha256
CI_MAKE := $(MAKE) --no-print-directory -f Makefile -f $(CHECKS_MK)
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIM_OPTIONS := --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1
PLACED_NETLIST := $(CI_DIR)/netlist/$(DESIGN_NAME)_placed.v
NETLIST ?= $(PLACED_NETLIST)
CHAINS_FILE ?= $(FLOW)/scan_chains.tsv

.PHONY: ci ci-function ci-early ci-grade-early equiv-layout equiv-eco1 equiv-eco2 equiv-vsu1g equiv-vsu1g-rtl equiv-vsu1g-pair
.PHONY: xprop scan-shift check-tools

# Tools that the machine image must provide
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator yosys sby yices-smt2; do \
	    command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@echo "== tools present"

# Run every step, so that one failure does not hide the others
ci:
	@$(CI_MAKE) $(CI_SOURCES)
	@env CI_MAKE="$(CI_MAKE)" CI_NEEDS="$(CI_NEEDS)" bash scripts/ci_steps.sh $(CI_LANES)

# Design and bench checks of each revision and of the grade, on its patched copy of the sources
CI_REVISION_CHECKS := design,bench
.PHONY: ci-revisions ci-grade
# The three run side by side, since compiling their benches takes most of the time
CI_REVISION_CONFIGS := $(DESIGN_NAME)_eco1 $(DESIGN_NAME)_eco2 vsu1g
ci-revisions: build/eco1/sources.sha256 build/eco2/sources.sha256 build/vsu1g/sources.sha256
	@$(CI_MAKE) -k -j $(words $(CI_REVISION_CONFIGS)) --output-sync=target $(addprefix ci-config-,$(CI_REVISION_CONFIGS))

CI_REVISION_THREADS := $(THREADS)
ci-config-%:
	@echo "== function checks of $*: $(CI_REVISION_CHECKS)"
	@timeout $(CI_STEP_TIMEOUT) signoff run signoff/$*.toml -j $(CI_REVISION_THREADS) --only $(CI_REVISION_CHECKS) --out $(CI_DIR)/$*

# The base's function checks and the three patched benches side by side, since bench runs take most of CI's time:
# four jobs for the base, which also runs coverage and mutants, and three for each of the others, 13 in all. The
# runs' results do not depend on the job count. The grade's unit equivalence with eco2 runs beside them, because the
# bench builds take far longer.
CI_GRADE_EQUIV := equiv-vsu1g-pipeline equiv-vsu1g-sampler equiv-vsu1g-writeback
.PHONY: ci-benches
ci-benches: build/eco1/sources.sha256 build/eco2/sources.sha256 build/vsu1g/sources.sha256
	@$(CI_MAKE) -k -j $(words ci-function $(CI_REVISION_CONFIGS) $(CI_GRADE_EQUIV)) --output-sync=target \
	    CI_REVISION_THREADS=3 ci-function $(addprefix ci-config-,$(CI_REVISION_CONFIGS)) $(CI_GRADE_EQUIV)

# The grade's flow through placement, with its constraints and its placement checked there
ci-grade: build/vsu1g/sources.sha256
	@$(GRADE_MAKE) layout check-flow check-placed

# The grade's own constraints held to its limits on its placed layout
ci-grade-early: build/vsu1g/flow/detail_place.def
	@echo "== early sign-off of the grade on $<"
	@timeout $(CI_STEP_TIMEOUT) signoff run signoff/vsu1g.toml -j $(THREADS) --early $<

# Function checks of the sign-off command
ci-function:
	@echo "== function checks: $(CI_FUNCTION_CHECKS)"
	@timeout $(CI_STEP_TIMEOUT) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

# Constraints and taps of the placed design, whose best verdict is SIGNOFF PARTIAL
ci-early: $(FLOW)/detail_place.def
	@echo "== early sign-off on $<"
	@timeout $(CI_STEP_TIMEOUT) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $<

# Netlist of the detailed placement, with scan flip-flops and repair buffers
$(PLACED_NETLIST): $(FLOW)/detail_place.odb scripts/write_netlist.tcl
	@echo "== netlist of $<"
	@mkdir -p $(@D) $(LOGS)
	@env DB_FILE=$< NETLIST_FILE=$@.new timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/write_netlist.tcl \
	    > $(LOGS)/write_netlist.log 2>&1 || { tail -20 $(LOGS)/write_netlist.log; exit 1; }
	@mv $@.new $@

# Equivalence of a layout netlist with the RTL in functional mode. Scan outputs come off both sides and scan_en is
# held at 0, because the RTL has no chains. The checker refuses inputs behind a symbolic link or in its working folder.
# The arguments are the netlist, the synthesis folder whose hints the checker takes (none if empty), the RTL files and
# the work folder.
define layout_equiv
	@echo "== equivalence of $(1) with the RTL"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTHESIS) ref --threads $(THREADS) --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(3) \
	    > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	@python3 scripts/drop_ports.py $(1) $(4)/in/net.v scan_out
	@$(if $(2),cp -r $(2)/stages $(4)/in/stages,true)
	@sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@THREADS@|$(THREADS)|" $(if $(2),,-e "/^hints:/d") \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/equiv.yaml > $(4)/job.yaml
	@echo "constants: {scan_en: 0}" >> $(4)/job.yaml
	@cd $$(realpath $(4)) && timeout $(CI_STEP_TIMEOUT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep "Verdict\|Found difference" run.log || tail -20 run.log; \
	    echo "equivalence exit $$status"; exit $$status
endef

LAYOUT_EQUIV_DIR := $(CI_DIR)/equiv
equiv-layout: $(NETLIST) $(SYNTH_NETLIST)
	$(call layout_equiv,$(NETLIST),$(FLOW)/synth,$(DESIGN_FILES),$(LAYOUT_EQUIV_DIR))

# Equivalence of a revision's final netlist with its own RTL. That netlist comes from the base's synthesis and the ECO
# stages, so the hints of the revision's own synthesis do not describe it: with them the checker paired registers
# wrongly and gave up (INCONCLUSIVE after 700 s on eco1), and without hints it proved eco1 in 30 s.
equiv-eco1 equiv-eco2: equiv-eco%: build/eco%/flow/final/$(DESIGN_NAME).v build/eco%/sources.sha256
	$(call layout_equiv,build/eco$*/flow/final/$(DESIGN_NAME).v,,$(call revision_files,eco$*),build/eco$*/equiv)

# Equivalence of the grade's netlist with its own RTL. The grade is synthesized from that RTL, so the hints of its
# synthesis describe the netlist.
equiv-vsu1g: build/vsu1g/flow/final/$(DESIGN_NAME).v build/vsu1g/sources.sha256
	$(call layout_equiv,build/vsu1g/flow/final/$(DESIGN_NAME).v,build/vsu1g/flow/synth,$(call revision_files,vsu1g),build/vsu1g/equiv)

# Equivalence of the grade's RTL with eco2's, through the grade's synthesized netlist against eco2's RTL. There are no
# hints, since the grade's changes for speed leave registers that do not pair one to one with eco2's.
equiv-vsu1g-rtl: build/vsu1g/flow/synth/$(DESIGN_NAME).v build/eco2/sources.sha256
	$(call layout_equiv,build/vsu1g/flow/synth/$(DESIGN_NAME).v,,$(call revision_files,eco2),build/vsu1g/equiv_rtl)

# Equivalence of the grade's lookup units with eco2's: each pipeline with its selector, wired as in the top, for each
# CHANNEL. The grade's unit is synthesized alone and compared with eco2's RTL, registers free, from a reset of two
# ticks, which the reset synchronizer gives at power-up. Both units give alloc_line masked by alloc_valid, because a
# lookup without a victim gets tag 0 in the grade and way 0's tag in eco2. Without the reset, and with two unseen
# ticks in its place, the checker found no relation for CHANNEL 1 (INCONCLUSIVE).
PIPELINE_EQUIV_DIR := build/equiv_pipeline
PIPELINE_FAILED := $(PIPELINE_EQUIV_DIR)/failed.txt
PIPELINE_CHANNELS := equiv-vsu1g-pipeline0 equiv-vsu1g-pipeline1
pipeline_unit = $(1)/vsu_selector.sv $(1)/vsu_pipeline.sv tests/equiv/pipeline_$(2).sv

.PHONY: equiv-vsu1g-pipeline $(PIPELINE_CHANNELS)
equiv-vsu1g-pipeline: build/eco2/sources.sha256 build/vsu1g/sources.sha256
	@rm -rf $(PIPELINE_EQUIV_DIR) && mkdir -p $(PIPELINE_EQUIV_DIR)
	@echo "== wiring of the lookup units in build/vsu1g/src/rtl/vsu.sv against eco2's"
	@python3 tests/equiv/pipeline_wiring.py build/eco2/src/rtl/vsu.sv build/vsu1g/src/rtl/vsu.sv \
	    || echo wiring >> $(PIPELINE_FAILED)
	@$(CI_MAKE) equiv-vsu1g-pipeline0 || echo channel0 >> $(PIPELINE_FAILED)
	@$(CI_MAKE) equiv-vsu1g-pipeline1 || echo channel1 >> $(PIPELINE_FAILED)
	@if [ -s $(PIPELINE_FAILED) ]; then echo "equivalence: lookup units failed: $$(tr '\n' ' ' < $(PIPELINE_FAILED))"; exit 1; fi
	@echo "equivalence: both lookup units of the grade equal eco2's"

$(PIPELINE_CHANNELS): equiv-vsu1g-pipeline%: build/eco2/sources.sha256 build/vsu1g/sources.sha256
	@echo "== equivalence of lookup unit $* with eco2's"
	@rm -rf $(PIPELINE_EQUIV_DIR)/channel$* && mkdir -p $(PIPELINE_EQUIV_DIR)/channel$*/in
	@$(SYNTHESIS) ref --threads $(THREADS) --top vsu_lookup_unit -G CHANNEL=$* $(addprefix --lib ,$(SLOW_LIBS)) \
	    -o $(PIPELINE_EQUIV_DIR)/channel$*/in/ref.v --findings $(PIPELINE_EQUIV_DIR)/channel$*/in/findings.txt \
	    $(call pipeline_unit,build/eco2/src/rtl,eco2) > $(PIPELINE_EQUIV_DIR)/channel$*/ref.log 2>&1 \
	    || { tail -20 $(PIPELINE_EQUIV_DIR)/channel$*/ref.log; exit 1; }
	@$(SYNTHESIS) --threads $(THREADS) --top vsu_lookup_unit -G CHANNEL=$* $(addprefix --lib ,$(SLOW_LIBS)) \
	    --same-polarity --registers keep --reset rst_n -o $(PIPELINE_EQUIV_DIR)/channel$*/in/net.v \
	    $(call pipeline_unit,build/vsu1g/src/rtl,vsu1g) > $(PIPELINE_EQUIV_DIR)/channel$*/synth.log 2>&1 \
	    || { tail -20 $(PIPELINE_EQUIV_DIR)/channel$*/synth.log; exit 1; }
	@sed -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" \
	    tools/equiv_pipeline.yaml > $(PIPELINE_EQUIV_DIR)/channel$*/job.yaml
	@cd $$(realpath $(PIPELINE_EQUIV_DIR)/channel$*) && timeout $(CI_STEP_TIMEOUT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep "Verdict\|Found difference" run.log || tail -20 run.log; \
	    echo "equivalence of lookup unit $* exit $$status"; exit $$status

# Equivalence of the grade's sampler with eco2's, through eco2's RTL with the grade's sampler in place of its own,
# synthesized as the grade is and compared with eco2's RTL. The sampler keeps eco2's registers and changes only the
# logic between them, and the rest of the block is eco2's.
SAMPLER_EQUIV_DIR := build/equiv_sampler
sampler_files = $(patsubst build/eco2/src/rtl/vsu_sampler.sv,build/vsu1g/src/rtl/vsu_sampler.sv,$(call revision_files,eco2))

$(SAMPLER_EQUIV_DIR)/synth/$(DESIGN_NAME).v: build/eco2/sources.sha256 build/vsu1g/sources.sha256 tools/synth.tcl \
    constraints/vsu1g/func.sdc
	@echo "== synthesis of eco2's RTL with the grade's sampler"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$@,$(sampler_files),$(@D)/synth.log)
$(SAMPLER_EQUIV_DIR)/synth/$(DESIGN_NAME).v: SDC_FILE := constraints/vsu1g/func.sdc

.PHONY: equiv-vsu1g-sampler
equiv-vsu1g-sampler: $(SAMPLER_EQUIV_DIR)/synth/$(DESIGN_NAME).v build/eco2/sources.sha256
	$(call layout_equiv,$<,,$(call revision_files,eco2),$(SAMPLER_EQUIV_DIR)/run)

# Unit-level equivalence of the grade's configuration and writeback with eco2's: the pair of tests/equiv/pair_*.sv,
# eco2's as the reference from gatesyn ref, the grade's synthesized alone at 1,000 ps, compared after a reset of 3
# cycles with the registers free. It ended INCONCLUSIVE (exit 2) after about 870 s with unset_registers fixed, coupled
# and chosen_after_reset alike, so the proof of record is tests/equiv/writeback.mk (equiv-vsu1g-writeback).
PAIR_EQUIV_DIR := build/equiv_pair_eqcheck
PAIR_EQUIV_UNSET ?= coupled
PAIR_EQUIV_BUDGET ?= 900
pair_units = $(filter %/vsu_clock_gate.sv %/vsu_descriptor_bank.sv %/vsu_config.sv %/vsu_writeback.sv,$(call revision_files,$(1)))

$(PAIR_EQUIV_DIR)/synth/vsu_wb_pair.v: build/vsu1g/sources.sha256 tools/synth.tcl tests/equiv/pair_vsu1g.sv tests/equiv/pair.sdc
	@echo "== synthesis of the grade's configuration and writeback"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$@,$(call pair_units,vsu1g) tests/equiv/pair_vsu1g.sv,$(@D)/synth.log)
$(PAIR_EQUIV_DIR)/synth/vsu_wb_pair.v: DESIGN_NAME := vsu_wb_pair
$(PAIR_EQUIV_DIR)/synth/vsu_wb_pair.v: SDC_FILE := tests/equiv/pair.sdc

.PHONY: equiv-vsu1g-pair
equiv-vsu1g-pair: $(PAIR_EQUIV_DIR)/synth/vsu_wb_pair.v build/eco2/sources.sha256
	@echo "== eqcheck of the grade's configuration and writeback with eco2's, unset registers $(PAIR_EQUIV_UNSET)"
	@rm -rf $(PAIR_EQUIV_DIR)/run && mkdir -p $(PAIR_EQUIV_DIR)/run/in
	@$(SYNTHESIS) ref --threads $(THREADS) --top vsu_wb_pair $(addprefix --lib ,$(SLOW_LIBS)) -o $(PAIR_EQUIV_DIR)/run/in/ref.v \
	    --findings $(PAIR_EQUIV_DIR)/run/in/findings.txt $(call pair_units,eco2) tests/equiv/pair_eco2.sv \
	    > $(PAIR_EQUIV_DIR)/run/ref.log 2>&1 || { tail -20 $(PAIR_EQUIV_DIR)/run/ref.log; exit 1; }
	@cp $< $(PAIR_EQUIV_DIR)/run/in/net.v
	@sed -e "s|@THREADS@|$(THREADS)|" -e "s|@UNSET@|$(PAIR_EQUIV_UNSET)|" -e "s|@BUDGET@|$(PAIR_EQUIV_BUDGET)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/equiv_pair.yaml \
	    > $(PAIR_EQUIV_DIR)/run/job.yaml
	@cd $$(realpath $(PAIR_EQUIV_DIR)/run) && timeout $(CI_STEP_TIMEOUT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep "Verdict" run.log || tail -20 run.log; echo "equivalence exit $$status"; exit $$status

# Four-state reset check of the RTL, of the base or of a revision's copy
XPROP_DIR := $(CI_DIR)/xprop
XPROP_TB ?= tests/xprop_tb.sv
xprop:
	@echo "== four-state reset check of the RTL with $(XPROP_TB)"
	@test -n "$(strip $(DESIGN_FILES))" || { echo "xprop: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@timeout $(CI_STEP_TIMEOUT) $(SIMULATOR) sim $(SIM_OPTIONS) --top vsu_xprop_tb tb/models/*.sv $(DESIGN_FILES) \
	    $(XPROP_TB) > $(XPROP_DIR)/run.log 2>&1; \
	    status=$$?; grep "^xprop:\|ERROR\|FATAL" $(XPROP_DIR)/run.log | head -40; \
	    grep -qx "XPROP PASS" $(XPROP_DIR)/run.log || { echo "xprop: no pass line, exit $$status"; exit 1; }; \
	    exit $$status

# Cell models of every threshold flavor. The kit models its RVT cells alone, so the LVT and SLVT models are copies
# with the names changed.
CELL_MODELS := $(CI_DIR)/cells
$(CELL_MODELS)/cells.f:
	@mkdir -p $(@D)
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	    name=$$(basename $$model .v); \
	    cp $$model $(@D)/$$name.v; \
	    for flavor in L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavor'/g' $$model > $(@D)/$${name}_$$flavor.v; done; \
	done
	@ls $(@D)/*.v > $@
	@test $$(wc -l < $@) -ge 18 || { echo "scan shift: kit cell models missing under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }

# Shift a pattern through every chain of a netlist
SCAN_DIR := $(CI_DIR)/scan_shift
scan-shift: $(NETLIST) $(CHAINS_FILE) $(CELL_MODELS)/cells.f
	@echo "== scan shift through $(NETLIST)"
	@mkdir -p $(SCAN_DIR)
	@lengths=$$(awk -F'\t' 'NF != 2 && !bad { bad = NR } { n[$$1]++ } \
	    END { if (bad || NR == 0) { print "has no chain or a bad line " bad; exit 1 } \
	    for (k in n) { count++; printf "+length%d=%d ", k, n[k] } printf "+chains=%d", count }' \
	    $(CHAINS_FILE)) || { echo "scan shift: $(CHAINS_FILE) $$lengths"; exit 1; }; \
	    echo "chains: $$lengths"; \
	    timeout $(CI_STEP_TIMEOUT) $(SIMULATOR) sim $(SIM_OPTIONS) -nospecify --top vsu_scan_shift_tb -f $(CELL_MODELS)/cells.f \
	    tb/models/fakeram*.sv $(NETLIST) tests/scan_shift_tb.sv $$lengths > $(SCAN_DIR)/run.log 2>&1; \
	    status=$$?; grep "scan shift\|ERROR\|FATAL" $(SCAN_DIR)/run.log | grep -v "cycle" | head -40; \
	    grep -qx "SCAN SHIFT PASS" $(SCAN_DIR)/run.log || { echo "scan shift: no pass line, exit $$status"; exit 1; }; \
	    exit $$status

endif

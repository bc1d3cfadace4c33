# Huntite-VSU build

DESIGN_NAME := vsu
THREADS := 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW := build/flow
FINAL := $(FLOW)/final
LOGS := $(FLOW)/logs
HASHES := $(FLOW)/hashes
STAGE_TIMEOUT := 3600
CHECK_TIMEOUT := 900
SDC_FILE := constraints/func.sdc
# The folder of the constraints by mode, func.sdc and shift.sdc
CONSTRAINTS_DIR := constraints
DESIGN_FILES ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Stamp inputs by content, so that a stage reruns when an input's sha256 changes and not when its date does
hashes = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))

.PHONY: all synth layout route check-placed check-routed check-clock check-flow ci-flow signoff clean FORCE
all: layout check-placed

include tools/tools.mk

$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

.PRECIOUS: $(HASHES)/%.sha256
.DELETE_ON_ERROR:

# Layout stages
# The folder of the settings and set-up that every stage sources. A level other than the revisions names its own,
# whose files read the revisions' and change some settings.
FLOW_DIR := flow
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(if $(filter-out flow,$(FLOW_DIR)),$(addprefix $(FLOW_DIR)/,settings.tcl setup.tcl final.tcl))
FLOW_ENV := env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW) DESIGN_NAME=$(DESIGN_NAME) \
    SDC_FILE=$(SDC_FILE) SYNTH_NETLIST=$(SYNTH_NETLIST)

# Run the stage flow/$(1).tcl, with its log in $(2) (the base's log folder if empty) and more settings $(3)
define stage
	@echo "== $(1)"
	@mkdir -p $(or $(2),$(LOGS))
	@start=$$(date +%s); \
	    $(FLOW_ENV) $(3) timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/$(1).tcl > $(or $(2),$(LOGS))/$(1).log 2>&1 \
	    || { tail -20 $(or $(2),$(LOGS))/$(1).log; exit 1; }; \
	    echo "   $(1) took $$(( $$(date +%s) - start )) s"
endef

$(FLOW)/floorplan.odb: $(call hashes,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(SDC_FILE))
	$(call stage,floorplan)
	@cat $(FLOW)/reports/floorplan.txt

$(FLOW)/pins.odb: $(call hashes,flow/pins.tcl $(FLOW_COMMON) $(FLOW)/floorplan.odb $(SDC_FILE))
	$(call stage,pins)

$(FLOW)/macros.odb: $(call hashes,flow/macros.tcl $(FLOW_COMMON) $(FLOW)/pins.odb $(SDC_FILE))
	$(call stage,macros)

$(FLOW)/scan_swap.odb: $(call hashes,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW)/macros.odb)
	$(call stage,scan_swap)

$(FLOW)/power_grid.odb: $(call hashes,flow/power_grid.tcl $(FLOW_COMMON) $(FLOW)/scan_swap.odb)
	$(call stage,power_grid)

$(FLOW)/global_place.odb $(FLOW)/global_place.def &: $(call hashes,flow/global_place.tcl $(FLOW_COMMON) $(FLOW)/power_grid.odb $(SDC_FILE))
	$(call stage,global_place)

$(FLOW)/scan_stitch.odb $(FLOW)/scan_chains.tsv &: $(call hashes,flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW)/global_place.odb)
	$(call stage,scan_stitch)
	@cat $(FLOW)/reports/scan_chains.txt

$(FLOW)/detail_place.odb $(FLOW)/detail_place.def &: $(call hashes,flow/detail_place.tcl $(FLOW_COMMON) $(FLOW)/scan_stitch.odb $(SDC_FILE))
	$(call stage,detail_place)
	@cat $(FLOW)/reports/detail_place_timing.txt $(FLOW)/reports/detail_place_drop.txt

$(FLOW)/clock_tree.odb $(FLOW)/clock_tree.def &: $(call hashes,flow/clock_tree.tcl $(FLOW_COMMON) $(FLOW)/detail_place.odb $(SDC_FILE))
	$(call stage,clock_tree)
	@cat $(FLOW)/reports/clock_tree.txt $(FLOW)/reports/clock_tree_timing.txt

$(FLOW)/global_route.odb: $(call hashes,flow/global_route.tcl $(FLOW_COMMON) $(FLOW)/clock_tree.odb $(SDC_FILE))
	$(call stage,global_route)
	@cat $(FLOW)/reports/global_route.txt $(FLOW)/reports/global_route_timing.txt

$(FLOW)/detail_route.odb: $(call hashes,flow/detail_route.tcl $(FLOW_COMMON) $(FLOW)/global_route.odb $(SDC_FILE))
	$(call stage,detail_route)
	@cat $(FLOW)/reports/detail_route.txt $(FLOW)/reports/detail_route_timing.txt

$(FINAL)/$(DESIGN_NAME).odb $(FINAL)/$(DESIGN_NAME).def $(FINAL)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).spef &: \
    $(call hashes,flow/finish.tcl flow/final.tcl $(FLOW_COMMON) $(FLOW)/detail_route.odb $(SDC_FILE))
	$(call stage,finish)
	@cat $(FLOW)/reports/final_timing.txt

# GDS of the final DEF, with the kit's layer map and cell layouts. The kit has no layout for the SRAMs.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	@echo "== stream"
	@start=$$(date +%s); \
	    timeout $(STAGE_TIMEOUT) klayout -zz -rd def_file=$(1) -rd gds_file=$@.new \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" \
	    -rd design=$(DESIGN_NAME) -rd allow_empty='fakeram.*' -r flow/stream.py > $(2)/stream.log 2>&1 \
	    || { tail -20 $(2)/stream.log; exit 1; }; \
	    echo "   stream took $$(( $$(date +%s) - start )) s"
	@mv $@.new $@
endef

$(FINAL)/$(DESIGN_NAME).gds: $(call hashes,flow/stream.py $(FINAL)/$(DESIGN_NAME).def)
	$(call stream,$(FINAL)/$(DESIGN_NAME).def,$(LOGS))

# Pictures of the placements, and a coarser one of the routed design that stays under 300 kB
define picture
	@echo "== picture $(1)"
	@env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(2) IMAGE_FILE=$(3) RESOLUTION=$(4) \
	    timeout $(CHECK_TIMEOUT) openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$(1).log 2>&1 \
	    || { tail -20 $(LOGS)/picture_$(1).log; exit 1; }
	@test -s $(3)
endef

$(FLOW)/%.png: $(call hashes,flow/picture.tcl $(FLOW)/%.def)
	$(call picture,$*,$(FLOW)/$*.def,$@,0.25)

$(FINAL)/$(DESIGN_NAME).png: $(call hashes,flow/picture.tcl $(FINAL)/$(DESIGN_NAME).def)
	$(call picture,routed,$(FINAL)/$(DESIGN_NAME).def,$@,0.4)
	@size=$$(stat -c %s $@); echo "   $@ is $$((size / 1024)) kB"; test $$size -lt 307200

# The README's picture of the floorplan from the routed DEF $(1) into $(2), with its log in $(3): cells coloured by
# unit, the macros named and the clock trunk, or with the list of cells $(4) only those cells. The GUI draws it off
# screen, and its colours are cut to 64 to keep the file small.
define floorplan_picture
	@echo "== picture floorplan of $(1)"
	@env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(1) IMAGE_FILE=$(2).full.png RESOLUTION=0.2 \
	    $(if $(4),MARK_FILE=$(4)) timeout $(CHECK_TIMEOUT) openroad -gui -no_splash -exit flow/floorplan_picture.tcl \
	    > $(3)/picture_floorplan.log 2>&1 || { tail -20 $(3)/picture_floorplan.log; exit 1; }
	@convert $(2).full.png +dither -colors 64 $(2) && rm $(2).full.png
	@size=$$(stat -c %s $(2)); echo "   $(2) is $$((size / 1024)) kB"; test $$size -lt 307200
endef

$(FINAL)/$(DESIGN_NAME)_floorplan.png: $(call hashes,flow/floorplan_picture.tcl $(FINAL)/$(DESIGN_NAME).def)
	$(call floorplan_picture,$(FINAL)/$(DESIGN_NAME).def,$@,$(LOGS))

.PHONY: picture
picture: $(FINAL)/$(DESIGN_NAME)_floorplan.png

synth: $(SYNTH_NETLIST)
layout: $(FLOW)/detail_place.odb $(FLOW)/global_place.png $(FLOW)/detail_place.png
route: $(FINAL)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).png

# Revisions. Each one patches a copy of the RTL, bench and tests of the revision before it, and changes that
# revision's routed database by a scripted ECO stage. The copy keeps the patch's own design.json, and the revision's
# design.json beside the copy points into it, because sign-off reads paths from the project root.
.PHONY: eco1 eco2
REVISION_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/*.sv))
revision_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))')

# Copy the sources of the revision $(1) from the folder $(2), patch them and list their hashes
define revision_sources
	@echo "== sources of $(1)"
	@rm -rf build/$(1)/src.new && mkdir -p build/$(1)/src.new
	@cp -r $(addprefix $(2)/,rtl tb tests design.json) build/$(1)/src.new/
	@patch -s -p1 -d build/$(1)/src.new < eco/$(1).patch || { echo "sources: eco/$(1).patch does not apply"; exit 1; }
	@rm -rf build/$(1)/src && mv build/$(1)/src.new build/$(1)/src
	@python3 scripts/revision_design.py build/$(1)/src > build/$(1)/design.json
	@cd build/$(1) && find src -type f | sort | xargs sha256sum > sources.sha256
endef

build/eco1/sources.sha256: $(call hashes,eco/eco1.patch $(REVISION_SOURCES))
	$(call revision_sources,eco1,.)

build/eco2/sources.sha256: $(call hashes,eco/eco2.patch build/eco1/sources.sha256)
	$(call revision_sources,eco2,build/eco1/src)

# ECO stages. Each starts from the routed database and scan chains of the revision before it.
ECO_COMMON := flow/eco.tcl flow/final.tcl $(FLOW_COMMON) $(SDC_FILE)
eco_settings = RESULTS_DIR=build/$(1)/flow START_DB=$(2)/final/$(DESIGN_NAME).odb START_CHAINS=$(2)/scan_chains.tsv

build/eco1/flow/final/$(DESIGN_NAME).odb build/eco1/flow/final/$(DESIGN_NAME).def build/eco1/flow/final/$(DESIGN_NAME).v \
    build/eco1/flow/final/$(DESIGN_NAME).spef build/eco1/flow/scan_chains.tsv build/eco1/flow/reports/eco_cells.txt &: \
    $(call hashes,flow/eco1.tcl $(ECO_COMMON) $(FINAL)/$(DESIGN_NAME).odb $(FLOW)/scan_chains.tsv)
	$(call stage,eco1,build/eco1/flow/logs,$(call eco_settings,eco1,$(FLOW)))
	@sed "/^$$/q" build/eco1/flow/reports/eco.txt

build/eco2/flow/final/$(DESIGN_NAME).odb build/eco2/flow/final/$(DESIGN_NAME).def build/eco2/flow/final/$(DESIGN_NAME).v \
    build/eco2/flow/final/$(DESIGN_NAME).spef build/eco2/flow/scan_chains.tsv build/eco2/flow/reports/eco_cells.txt &: \
    $(call hashes,flow/eco2.tcl $(ECO_COMMON) build/eco1/flow/final/$(DESIGN_NAME).odb build/eco1/flow/scan_chains.tsv)
	$(call stage,eco2,build/eco2/flow/logs,$(call eco_settings,eco2,build/eco1/flow))
	@sed "/^$$/q" build/eco2/flow/reports/eco.txt

REVISION_GDS := $(foreach revision,eco1 eco2,build/$(revision)/flow/final/$(DESIGN_NAME).gds)
$(REVISION_GDS): build/%/flow/final/$(DESIGN_NAME).gds: $(call hashes,flow/stream.py build/%/flow/final/$(DESIGN_NAME).def)
	$(call stream,build/$*/flow/final/$(DESIGN_NAME).def,build/$*/flow/logs)

# A revision's picture shows the macros, the units' names, the clock trunk and the cells that its ECO added, resized
# or moved
REVISION_PICTURES := $(foreach revision,eco1 eco2,build/$(revision)/flow/final/$(DESIGN_NAME).png)
$(REVISION_PICTURES): build/%/flow/final/$(DESIGN_NAME).png: \
    $(call hashes,flow/floorplan_picture.tcl build/%/flow/final/$(DESIGN_NAME).def build/%/flow/reports/eco_cells.txt)
	$(call floorplan_picture,build/$*/flow/final/$(DESIGN_NAME).def,$@,build/$*/flow/logs,build/$*/flow/reports/eco_cells.txt)

eco1 eco2: %: build/%/flow/synth/$(DESIGN_NAME).v build/%/flow/final/$(DESIGN_NAME).gds build/%/flow/final/$(DESIGN_NAME).png

# The 1.0 GHz grade vsu1g: the eco2 sources with the grade's own patch, laid out afresh from its RTL on the released
# floorplan with its own constraints and settings. Its stages are the base's, run in a folder of its own, so that no
# input of the revisions changes.
GRADE_FLOW := build/vsu1g/flow
GRADE_SETTINGS := FLOW=$(GRADE_FLOW) FLOW_DIR=flow/vsu1g SDC_FILE=constraints/vsu1g/func.sdc \
    CONSTRAINTS_DIR=constraints/vsu1g
GRADE_MAKE = $(MAKE) --no-print-directory -j1 $(GRADE_SETTINGS) DESIGN_FILES="$(call revision_files,vsu1g)"

build/vsu1g/sources.sha256: $(call hashes,eco/vsu1g.patch build/eco2/sources.sha256)
	$(call revision_sources,vsu1g,build/eco2/src)

include tests/equiv/writeback.mk

.PHONY: vsu1g vsu1g-synth vsu1g-layout
vsu1g-synth: build/vsu1g/sources.sha256
	@$(GRADE_MAKE) synth
vsu1g-layout: build/vsu1g/sources.sha256
	@$(GRADE_MAKE) layout check-placed
vsu1g: build/vsu1g/sources.sha256
	@$(GRADE_MAKE) route picture

# Sign-off of the grade: its hand-off views read back, its abstract against eco2's, the test grid over it, the
# sign-off, and the project's checks of its constraints, floorplan, placement, routed design and clock tree, the scan
# shift through its netlist, the four-state run of its RTL, its netlist's equivalence with its RTL, the equivalence of
# its changed units with eco2's, and its macros and supply shapes against the released base
GRADE_FAILED := $(GRADE_FLOW)/logs/signoff_failed.txt

# While the grade has rows in the pending lists it is open. It then runs without the release bars, which allow no open
# item, and reads SIGNOFF OPEN at best.
GRADE_OPEN := $(shell grep -s -h '^vsu1g' signoff/pending tb/pending)
GRADE_SIGNOFF_FLAGS = $(if $(GRADE_OPEN),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))
.PHONY: signoff-vsu1g handoff-vsu1g check-abstract-vsu1g abstract-eco2
signoff-vsu1g: vsu1g route abstract-eco2
	@mkdir -p $(GRADE_FLOW)/logs && rm -f $(GRADE_FAILED)
	@$(SIGNOFF_MAKE) handoff-vsu1g || echo handoff >> $(GRADE_FAILED)
	@$(SIGNOFF_MAKE) check-abstract-vsu1g || echo check-abstract >> $(GRADE_FAILED)
	@$(SIGNOFF_MAKE) check-top-vias TOP_LEF=$(GRADE_FLOW)/handoff/$(DESIGN_NAME).lef TOP_VIAS_DIR=$(GRADE_FLOW)/top_vias \
	    || echo check-top-vias >> $(GRADE_FAILED)
	@echo "== sign-off of vsu1g, reports in build/signoff/vsu1g"
	@$(if $(filter-out $(GRADE_SIGNOFF_FLAGS),$(SIGNOFF_FLAGS)),echo "vsu1g has open rows$(comma) so it runs without $(filter-out $(GRADE_SIGNOFF_FLAGS),$(SIGNOFF_FLAGS))",true)
	@timeout $(SIGNOFF_TIMEOUT) signoff run signoff/vsu1g.toml -j $(SIGNOFF_THREADS) --out build/signoff/vsu1g $(GRADE_SIGNOFF_FLAGS) \
	    || echo sign-off >> $(GRADE_FAILED)
	@$(GRADE_MAKE) check-flow || echo check-flow >> $(GRADE_FAILED)
	@$(GRADE_MAKE) check-placed || echo check-placed >> $(GRADE_FAILED)
	@$(GRADE_MAKE) check-routed || echo check-routed >> $(GRADE_FAILED)
	@$(GRADE_MAKE) check-clock || echo check-clock >> $(GRADE_FAILED)
	@$(if $(CHECKS_MK),$(GRADE_MAKE) scan-shift NETLIST=$(GRADE_FLOW)/final/$(DESIGN_NAME).v \
	    CHAINS_FILE=$(GRADE_FLOW)/scan_chains.tsv SCAN_DIR=build/vsu1g/scan_shift || echo scan-shift >> $(GRADE_FAILED),true)
	@$(if $(CHECKS_MK),$(GRADE_MAKE) xprop XPROP_TB=build/vsu1g/src/tests/xprop_tb.sv XPROP_DIR=build/vsu1g/xprop \
	    || echo xprop >> $(GRADE_FAILED),true)
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) equiv-vsu1g || echo equiv >> $(GRADE_FAILED),true)
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) equiv-vsu1g-pipeline || echo equiv-pipeline >> $(GRADE_FAILED),true)
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) equiv-vsu1g-sampler || echo equiv-sampler >> $(GRADE_FAILED),true)
	@$(SIGNOFF_MAKE) equiv-vsu1g-writeback || echo equiv-writeback >> $(GRADE_FAILED)
	@$(SIGNOFF_MAKE) check-vsu1g || echo check-eco >> $(GRADE_FAILED)
	@if [ -s $(GRADE_FAILED) ]; then echo "signoff: vsu1g failed: $$(sort -u $(GRADE_FAILED) | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every step of vsu1g passed$(if $(GRADE_OPEN),$(comma) with its sign-off open on the rows that the pending lists give)"

# The grade's checks of its constraints and of its placement, each on the database that the flow built
.PHONY: check-flow-vsu1g check-placed-vsu1g
check-flow-vsu1g: build/vsu1g/sources.sha256
	@$(GRADE_MAKE) check-flow -o $(GRADE_FLOW)/global_place.odb
check-placed-vsu1g: build/vsu1g/sources.sha256
	@$(GRADE_MAKE) check-placed -o $(GRADE_FLOW)/detail_place.odb -o $(GRADE_FLOW)/scan_chains.tsv

handoff-vsu1g: vsu1g
	@echo "== hand-off views of vsu1g"
	@$(GRADE_MAKE) handoff-views

# The grade drops in where eco2 stands, so its abstract must equal eco2's: outline, signal pins, supply pins and
# obstructions. eco2's abstract is written once here, ahead of both sign-offs that read it.
check-abstract-vsu1g:
	@echo "== check abstract: vsu1g against eco2"
	@python3 scripts/compare_abstract.py --macro $(DESIGN_NAME) build/eco2/flow/handoff/$(DESIGN_NAME).lef \
	    $(GRADE_FLOW)/handoff/$(DESIGN_NAME).lef

abstract-eco2: eco2
	@$(MAKE) --no-print-directory FLOW=build/eco2/flow build/eco2/flow/handoff/$(DESIGN_NAME).lef \
	    $(foreach ext,odb def v spef gds,-o build/eco2/flow/final/$(DESIGN_NAME).$(ext))
signoff-eco2: abstract-eco2

# Hold a revision's macros and supply shapes to its start's, and the grade's to the released base's, since the
# sign-off's frozen check does not name them
.PHONY: check-eco1 check-eco2 check-vsu1g
revision_start = $(if $(filter eco1 vsu1g,$(1)),$(FLOW),build/eco1/flow)
check-eco1 check-eco2 check-vsu1g: check-%: build/%/flow/final/$(DESIGN_NAME).odb
	@echo "== check eco: macros and supply shapes of $* against its start"
	@env DB_FILE=$(call revision_start,$*)/final/$(DESIGN_NAME).odb DUMP_FILE=build/$*/flow/reports/frozen_start.txt \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_eco.tcl > build/$*/flow/logs/check_eco_start.log 2>&1 \
	    || { tail -5 build/$*/flow/logs/check_eco_start.log; exit 1; }
	@env DB_FILE=build/$*/flow/final/$(DESIGN_NAME).odb DUMP_FILE=build/$*/flow/reports/frozen_final.txt \
	    START_DUMP=build/$*/flow/reports/frozen_start.txt timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_eco.tcl \
	    > build/$*/flow/logs/check_eco.log 2>&1; status=$$?; grep "^check eco\|^  only\|^PASS\|^FAIL" build/$*/flow/logs/check_eco.log; \
	    exit $$status

# Checks of the placed design against the floorplan and scan targets, of the routed design against the same, and of
# the routed clock tree on its extracted wires
CHECK_FLOORPLAN := $(FLOW_ENV) CHECK_STAGE=floorplan DB_FILE=$(FLOW)/power_grid.odb CHAINS_FILE=$(FLOW)/scan_chains.tsv \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_placed.tcl
CHECK_PLACED := $(FLOW_ENV) CHECK_STAGE=placed DB_FILE=$(FLOW)/detail_place.odb CHAINS_FILE=$(FLOW)/scan_chains.tsv \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_placed.tcl
CHECK_ROUTED := $(FLOW_ENV) CHECK_STAGE=placed DB_FILE=$(FINAL)/$(DESIGN_NAME).odb CHAINS_FILE=$(FLOW)/scan_chains.tsv \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_placed.tcl
CHECK_CLOCK := $(FLOW_ENV) DB_FILE=$(FINAL)/$(DESIGN_NAME).odb timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_clock.tcl

check-placed: $(FLOW)/detail_place.odb $(FLOW)/scan_chains.tsv
	@echo "== check placed: floorplan"
	@$(CHECK_FLOORPLAN)
	@echo "== check placed: placement and scan"
	@$(CHECK_PLACED)

check-routed: $(FINAL)/$(DESIGN_NAME).odb $(FLOW)/scan_chains.tsv
	@echo "== check placed: routed design and scan"
	@$(CHECK_ROUTED)

check-clock: $(FINAL)/$(DESIGN_NAME).odb
	@echo "== check clock: routed tree at the slow corner"
	@$(CHECK_CLOCK)

# Room for the late changes in the routed design: free sites near the units they touch, the clock leaves they load
# and the scan chains they join
.PHONY: eco-room
eco-room: $(FINAL)/$(DESIGN_NAME).odb $(FINAL)/$(DESIGN_NAME).spef $(FLOW)/scan_chains.tsv
	@echo "== ECO room of the routed design, report in $(FLOW)/reports/eco_room.txt"
	@$(FLOW_ENV) DB_FILE=$(FINAL)/$(DESIGN_NAME).odb SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef CHAINS_FILE=$(FLOW)/scan_chains.tsv \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/measure_room.tcl > $(LOGS)/eco_room.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_room.log; exit 1; }
	@cat $(FLOW)/reports/eco_room.txt

check-flow: $(FLOW)/global_place.odb
	@for sdc in $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc; do \
	    echo "== check flow: $$sdc"; \
	    $(FLOW_ENV) DB_FILE=$(FLOW)/global_place.odb CHECK_SDC=$$sdc \
	        timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_flow.tcl || exit 1; \
	done

ci-flow: check-flow

# Sign-off of the routed design, then the project's own checks of the targets that it does not measure, and the scan
# shift through the routed netlist and the four-state reset check where tools/checks.mk is present. Every step runs on
# what route built, and the target fails if any of them failed. With SIGNOFF_JOBS=3 the three revisions run side by
# side, each with its own work folders; give each SIGNOFF_THREADS of a third of the cores then.
SIGNOFF_THREADS := 8
SIGNOFF_OUT := build/signoff/$(DESIGN_NAME)
SIGNOFF_FLAGS :=
SIGNOFF_TIMEOUT := 10800
SIGNOFF_JOBS := 1
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1
signoff:
	@$(if $(CHECKS_MK),$(MAKE) --no-print-directory $(CELL_MODELS)/cells.f,true)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(if $(filter-out 1,$(SIGNOFF_JOBS)),--output-sync=target) \
	    signoff-base signoff-eco1 signoff-eco2 signoff-vsu1g || { echo "signoff: failed, see the lines above"; exit 1; }
	@echo "signoff: every step of base, eco1, eco2 and vsu1g passed$(if $(GRADE_OPEN),$(comma) vsu1g open on its listed rows)"

# The hand-off views come first, so that the planted faults in them find the views built in their copies
signoff-base: route
	@rm -f $(LOGS)/signoff_failed.txt
	@$(SIGNOFF_MAKE) handoff-base || echo handoff >> $(LOGS)/signoff_failed.txt
	@$(SIGNOFF_MAKE) check-top-vias || echo check-top-vias >> $(LOGS)/signoff_failed.txt
	@echo "== sign-off, reports in $(SIGNOFF_OUT)"
	@timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    || echo sign-off >> $(LOGS)/signoff_failed.txt
	@echo "== check placed: floorplan"; $(CHECK_FLOORPLAN) || echo check-placed >> $(LOGS)/signoff_failed.txt
	@echo "== check placed: placement and scan"; $(CHECK_PLACED) || echo check-placed >> $(LOGS)/signoff_failed.txt
	@echo "== check placed: routed design and scan"; $(CHECK_ROUTED) || echo check-routed >> $(LOGS)/signoff_failed.txt
	@echo "== check clock: routed tree at the slow corner"; $(CHECK_CLOCK) || echo check-clock >> $(LOGS)/signoff_failed.txt
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) scan-shift NETLIST=$(FINAL)/$(DESIGN_NAME).v \
	    || echo scan-shift >> $(LOGS)/signoff_failed.txt,true)
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) xprop || echo xprop >> $(LOGS)/signoff_failed.txt,true)
	@if [ -s $(LOGS)/signoff_failed.txt ]; then echo "signoff: base failed: $$(sort -u $(LOGS)/signoff_failed.txt | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every step of base passed"

# Hand-off views of a revision, read back, and sign-off of the revision, then the project's checks of its routed
# design and clock tree, the scan shift through its netlist with the new chain lengths, the four-state run of its RTL,
# its equivalence with its RTL and its frozen macros and supply shapes
.PHONY: signoff-base signoff-eco1 signoff-eco2
signoff-eco1 signoff-eco2: signoff-%: %
	@rm -f build/$*/flow/logs/signoff_failed.txt
	@$(SIGNOFF_MAKE) handoff-$* || echo handoff >> build/$*/flow/logs/signoff_failed.txt
	@$(SIGNOFF_MAKE) check-top-vias TOP_LEF=build/$*/flow/handoff/$(DESIGN_NAME).lef TOP_VIAS_DIR=build/$*/flow/top_vias \
	    || echo check-top-vias >> build/$*/flow/logs/signoff_failed.txt
	@echo "== sign-off of $*, reports in build/signoff/$(DESIGN_NAME)-$*"
	@timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(DESIGN_NAME)_$*.toml -j $(SIGNOFF_THREADS) \
	    --out build/signoff/$(DESIGN_NAME)-$* $(SIGNOFF_FLAGS) || echo sign-off >> build/$*/flow/logs/signoff_failed.txt
	@echo "== check placed: routed design and scan of $*"
	@$(FLOW_ENV) RESULTS_DIR=build/$*/flow CHECK_STAGE=placed DB_FILE=build/$*/flow/final/$(DESIGN_NAME).odb \
	    CHAINS_FILE=build/$*/flow/scan_chains.tsv timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_placed.tcl \
	    || echo check-routed >> build/$*/flow/logs/signoff_failed.txt
	@echo "== check clock: routed tree of $* at the slow corner"
	@$(FLOW_ENV) RESULTS_DIR=build/$*/flow DB_FILE=build/$*/flow/final/$(DESIGN_NAME).odb \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) scripts/check_clock.tcl || echo check-clock >> build/$*/flow/logs/signoff_failed.txt
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) scan-shift NETLIST=build/$*/flow/final/$(DESIGN_NAME).v \
	    CHAINS_FILE=build/$*/flow/scan_chains.tsv SCAN_DIR=build/$*/scan_shift || echo scan-shift >> build/$*/flow/logs/signoff_failed.txt,true)
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) xprop DESIGN_FILES="$(call revision_files,$*)" \
	    XPROP_TB=build/$*/src/tests/xprop_tb.sv XPROP_DIR=build/$*/xprop || echo xprop >> build/$*/flow/logs/signoff_failed.txt,true)
	@$(if $(CHECKS_MK),$(SIGNOFF_MAKE) equiv-$* || echo equiv >> build/$*/flow/logs/signoff_failed.txt,true)
	@$(SIGNOFF_MAKE) check-$* || echo check-eco >> build/$*/flow/logs/signoff_failed.txt
	@if [ -s build/$*/flow/logs/signoff_failed.txt ]; then \
	    echo "signoff: $* failed: $$(sort -u build/$*/flow/logs/signoff_failed.txt | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every step of $* passed"

# Views for chip integration: the abstract, the timing models and the stand-alone constraints written from the routed
# design, and copies of the GDS, netlist and parasitics. The abstract and every model are read back and held to the
# netlist's ports, and the constraints are read back in a clean environment and held to the project SDC.
HANDOFF_MODES := func shift
HANDOFF_COPIES := $(addprefix $(HANDOFF)/,$(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)
handoff_sdc = $(HANDOFF)/$(1)$(if $(filter-out SS,$(2)),_$(2)).sdc
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_MODELS) $(HANDOFF_SDCS)
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

$(HANDOFF_COPIES): $(HANDOFF)/%: $(HASHES)/$(FINAL)/%.sha256
	@mkdir -p $(@D)
	@cp $(FINAL)/$* $@

# Constraints of one mode with every figure that the project SDC measures on the layout written as a number. The
# budgets follow the clock tree, so each corner gets its own file, and the slow corner's carries the mode's name.
define handoff_constraints
	@echo "== hand-off: constraints $(1) at $(2)"
	@mkdir -p $(@D) $(LOGS) $(FLOW)/reports
	@start=$$(date +%s); \
	    env DESIGN_NAME=$(DESIGN_NAME) SDC_FILE=$(CONSTRAINTS_DIR)/$(1).sdc DEF_FILE=$(FINAL)/$(DESIGN_NAME).def \
	    SPEF_FILE=$(FINAL)/$(DESIGN_NAME).spef CORNER=$(2) KIT_LEFS="$(STREAM_LEFS)" KIT_LIBS="$(call corner_libs,$(2))" \
	    OUTPUT_FILE=$@ REFERENCE_FILE=$(FLOW)/reports/handoff_$(1)_$(2).txt \
	    timeout $(STAGE_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit flow/handoff_sdc.tcl \
	    > $(LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 || { tail -20 $(LOGS)/handoff_sdc_$(1)_$(2).log; exit 1; }; \
	    echo "   constraints $(1) at $(2) took $$(( $$(date +%s) - start )) s"
	@grep "^handoff:" $(LOGS)/handoff_sdc_$(1)_$(2).log
endef

HANDOFF_SDC_INPUTS := $(call hashes,flow/handoff_sdc.tcl $(FINAL)/$(DESIGN_NAME).def $(FINAL)/$(DESIGN_NAME).spef)

# Name every mode's stamp as a target. A stamp that only a pattern rule reaches is taken for an intermediate file, and
# shift_TT.sdc and shift_FF.sdc were then written again on every call.
$(call hashes,$(addprefix $(CONSTRAINTS_DIR)/,$(addsuffix .sdc,$(HANDOFF_MODES)))):

$(HANDOFF)/%_TT.sdc: $(HANDOFF_SDC_INPUTS) $(HASHES)/$(CONSTRAINTS_DIR)/%.sdc.sha256
	$(call handoff_constraints,$*,TT)

$(HANDOFF)/%_FF.sdc: $(HANDOFF_SDC_INPUTS) $(HASHES)/$(CONSTRAINTS_DIR)/%.sdc.sha256
	$(call handoff_constraints,$*,FF)

$(HANDOFF)/%.sdc: $(HANDOFF_SDC_INPUTS) $(HASHES)/$(CONSTRAINTS_DIR)/%.sdc.sha256
	$(call handoff_constraints,$*,SS)

# Views of the base and of each revision. A revision's views come from its final files, which its ECO stage made,
# so the recursive call takes them as they are.
.PHONY: handoff handoff-base handoff-eco1 handoff-eco2 handoff-views
handoff: handoff-base handoff-eco1 handoff-eco2

handoff-base:
	@$(MAKE) --no-print-directory handoff-views

handoff-eco1 handoff-eco2: handoff-%: %
	@echo "== hand-off views of $*"
	@$(MAKE) --no-print-directory handoff-views FLOW=build/$*/flow \
	    $(foreach ext,odb def v spef gds,-o build/$*/flow/final/$(DESIGN_NAME).$(ext))

# The abstract and the timing models have a target each as well, so that a planted fault in one of them runs its own
# check without the constraints' read-backs
CHECK_ABSTRACT := env DESIGN_NAME=$(DESIGN_NAME) LEF_FILE=$(HANDOFF)/$(DESIGN_NAME).lef NETLIST_FILE=$(HANDOFF)/$(DESIGN_NAME).v \
    DEF_FILE=$(FINAL)/$(DESIGN_NAME).def KIT_LEFS="$(STREAM_LEFS)" \
    timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit scripts/check_handoff_lef.tcl
CHECK_MODELS := env DESIGN_NAME=$(DESIGN_NAME) LIBERTY_FILES="$(HANDOFF_MODELS)" NETLIST_FILE=$(HANDOFF)/$(DESIGN_NAME).v \
    KIT_LIBS="$(SLOW_LIBS)" timeout $(CHECK_TIMEOUT) sta -threads $(THREADS) -no_splash -exit scripts/check_handoff_liberty.tcl

.PHONY: check-handoff-abstract check-handoff-models
check-handoff-abstract: $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).def
	@echo "== check hand-off: abstract"
	@$(CHECK_ABSTRACT)

check-handoff-models: $(HANDOFF_MODELS) $(HANDOFF)/$(DESIGN_NAME).v
	@echo "== check hand-off: timing models"
	@$(CHECK_MODELS)

handoff-views: $(HANDOFF_VIEWS) $(FINAL)/$(DESIGN_NAME).def
	@echo "== check hand-off: abstract"
	@$(CHECK_ABSTRACT)
	@echo "== check hand-off: timing models"
	@$(CHECK_MODELS)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    echo "== check hand-off: constraints $(mode) at $(corner)"; \
	    env -i PATH="$$PATH" HOME="$$HOME" DESIGN_NAME=$(DESIGN_NAME) NETLIST_FILE=$(HANDOFF)/$(DESIGN_NAME).v \
	        SPEF_FILE=$(HANDOFF)/$(DESIGN_NAME).spef SDC_FILE=$(call handoff_sdc,$(mode),$(corner)) CORNER=$(corner) \
	        KIT_LIBS="$(call corner_libs,$(corner))" REFERENCE_FILE=$(FLOW)/reports/handoff_$(mode)_$(corner).txt \
	        timeout $(CHECK_TIMEOUT) sta -threads $(THREADS) -no_splash -exit scripts/check_handoff_sdc.tcl || exit 1;))
	@echo "== hand-off views in $(HANDOFF)"
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "   %10d  %s\n", $$5, $$9 }'

# A test top over the abstract: a grid on M8 and M9 whose vias land on the block's M7 supply pins, checked against the
# abstract's M7 obstruction
TOP_LEF ?= $(HANDOFF)/$(DESIGN_NAME).lef
TOP_VIAS_DIR ?= $(FLOW)/top_vias
.PHONY: check-top-vias
check-top-vias: $(TOP_LEF)
	@echo "== check top vias: grid over $(TOP_LEF)"
	@mkdir -p $(TOP_VIAS_DIR)
	@env DESIGN_NAME=$(DESIGN_NAME) LEF_FILE=$(TOP_LEF) PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(TOP_VIAS_DIR) \
	    timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit scripts/check_top_vias.tcl > $(TOP_VIAS_DIR)/run.log 2>&1; \
	    status=$$?; grep -E "^(block|vias|  |PASS|FAIL)" $(TOP_VIAS_DIR)/run.log; \
	    if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(TOP_VIAS_DIR)/run.log; then tail -20 $(TOP_VIAS_DIR)/run.log; fi; exit $$status

clean:
	rm -rf $(FLOW)

# Continuous integration and the project's checks that run there
-include tools/checks.mk

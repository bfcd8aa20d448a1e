# ============================================================================
# Makefile : sighet-txs implementation flow
# ============================================================================

export FLOW_HOME   ?= /opt/orfs/flow
export PYTHON_EXE  ?= python3
export DESIGN_JSON ?= design.json

DESIGN         := sighet_txs
BUILD          := build/$(DESIGN)
SETTINGS       := flow/settings.tcl
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

OPENROAD       := openroad -no_init -no_splash -exit -threads 8
VIEW_OPENROAD  := openroad -no_init -no_splash -exit -threads 4
ODB_PYTHON     := openroad -python -no_splash -exit

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# A stage reruns only when the digest of its inputs changes: its stamp is
# rewritten then, and only then
STAMP = python3 flow/stamp.py $@ --settings $(SETTINGS)

# Each step logs to its stage's file and shows the tail when it fails
run = $(1) >> $(2) 2>&1 || (tail -n 30 $(2); exit 1)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan global_place place cts global_route detail_route eco finish gds
.PHONY: views view-files check-views views-readme unit-size
.PHONY: picture check-floorplan check-fanout check-vt report-clock check-reset-bound check-fourstate check-scan check-latency
.PHONY: ci-checks ci-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) --sections Design Synthesis --files $(DESIGN_JSON) $(RTL) flow/synth.tcl

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@rm -f $(BUILD)/synth.log
	$(call run,yosys -c flow/synth.tcl,$(BUILD)/synth.log)
	@grep -E "cells$$|Chip area|DFF" $(BUILD)/synth_stat.txt

# Cells and area by unit from a synthesis with the hierarchy kept, for
# counting only. The table is committed as doc/unit_size.rst.
unit-size: $(BUILD)/synth.v scripts/unit_size.tcl scripts/unit_size.py
	@rm -f $(BUILD)/unit_size.log
	$(call run,UNIT_STAT=$(BUILD)/unit_stat.json yosys -c scripts/unit_size.tcl,$(BUILD)/unit_size.log)
	python3 scripts/unit_size.py $(BUILD)/unit_stat.json doc/unit_size.rst --flat $(BUILD)/synth_stat.txt \
	  --macro-liberty $(foreach master,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan swap, taps and grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl flow/session.py flow/macros.py \
  flow/pins.py flow/scan_swap.py flow/power_grid.tcl flow/grid_vias.py

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) --sections Design Floorplan "Power grid" --files $(FLOORPLAN_INPUTS)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@rm -f $(BUILD)/floorplan.log
	$(call run,$(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan.log)
	$(call run,$(ODB_PYTHON) flow/macros.py $(BUILD)/floorplan_work.odb,$(BUILD)/floorplan.log)
	$(call run,$(ODB_PYTHON) flow/pins.py $(BUILD)/floorplan_work.odb,$(BUILD)/floorplan.log)
	$(call run,$(ODB_PYTHON) flow/scan_swap.py $(BUILD)/floorplan_work.odb,$(BUILD)/floorplan.log)
	$(call run,$(OPENROAD) flow/power_grid.tcl,$(BUILD)/floorplan.log)
	$(call run,$(ODB_PYTHON) flow/grid_vias.py rails $(BUILD)/floorplan.odb,$(BUILD)/floorplan.log)
	@grep -E "^Outline|^macros.py|^pins.py|^scan_swap.py|^grid_vias.py" $(BUILD)/floorplan.log

# ----------------------------------------------------------------------------
# Placement: global, scan stitching, repair and legal placement
# ----------------------------------------------------------------------------

PLACE_SECTIONS := Design Placement Routing

$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) --sections $(PLACE_SECTIONS) --files $(BUILD)/floorplan.odb constraints/func.sdc \
	  flow/global_place.tcl flow/session.py flow/replicate.py flow/scan_stitch.py

# Global placement, then register copies grouped and placed from the placed
# timing at SS (replicate_mode), then the scan chains, which take in the copies
$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	@rm -f $(BUILD)/global_place.log
	$(call run,$(OPENROAD) flow/global_place.tcl,$(BUILD)/global_place.log)
	$(call run,$(ODB_PYTHON) flow/replicate.py $(BUILD)/global_place.odb,$(BUILD)/global_place.log)
	$(call run,$(ODB_PYTHON) flow/scan_stitch.py $(BUILD)/global_place.odb,$(BUILD)/global_place.log)
	@grep -E "GPL-0003|GPL-0004|GPL-0018|^replicate.py: ([0-9]|worst|SS|timing)|^scan_stitch.py" $(BUILD)/global_place.log | tail -n 20

$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	@$(STAMP) --sections $(PLACE_SECTIONS) --files $(BUILD)/global_place.odb constraints/func.sdc flow/place.tcl

$(BUILD)/place.odb: $(BUILD)/place.stamp
	@rm -f $(BUILD)/place.log
	$(call run,$(OPENROAD) flow/place.tcl,$(BUILD)/place.log)
	@grep -E "^place:" $(BUILD)/place.log

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	@$(STAMP) --sections Design Placement Routing "Clock tree" --files $(BUILD)/place.odb \
	  constraints/func.sdc constraints/shift.sdc flow/cts.tcl flow/cts_repair.tcl flow/shift_hold.tcl \
	  flow/cts_report.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	@rm -f $(BUILD)/cts.log
	$(call run,$(OPENROAD) flow/cts.tcl,$(BUILD)/cts.log)
	$(call run,$(OPENROAD) flow/cts_repair.tcl,$(BUILD)/cts.log)
	$(call run,$(OPENROAD) flow/shift_hold.tcl,$(BUILD)/cts.log)
	$(call run,$(OPENROAD) flow/cts_report.tcl,$(BUILD)/cts.log)
	@grep -E "^cts:|^shift_hold:" $(BUILD)/cts.log

# ----------------------------------------------------------------------------
# Routing, the routed-database ECO and the final views
# ----------------------------------------------------------------------------

ROUTE_SECTIONS := Design Routing "Clock tree" "Route and finish"

$(BUILD)/global_route.stamp: $(BUILD)/cts.odb FORCE
	@$(STAMP) --sections $(ROUTE_SECTIONS) --files $(BUILD)/cts.odb constraints/func.sdc flow/global_route.tcl

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	@rm -f $(BUILD)/global_route.log
	$(call run,$(OPENROAD) flow/global_route.tcl,$(BUILD)/global_route.log)
	@grep -E "^global_route:|overflow" $(BUILD)/global_route.log | tail -n 5

$(BUILD)/detail_route.stamp: $(BUILD)/global_route.odb FORCE
	@$(STAMP) --sections $(ROUTE_SECTIONS) --files $(BUILD)/global_route.odb flow/detail_route.tcl

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	@rm -f $(BUILD)/detail_route.log
	$(call run,$(OPENROAD) flow/detail_route.tcl,$(BUILD)/detail_route.log)
	@grep -E "^detail_route:" $(BUILD)/detail_route.log

$(BUILD)/eco.stamp: $(BUILD)/detail_route.odb FORCE
	@$(STAMP) --sections $(ROUTE_SECTIONS) Placement ECO --files $(BUILD)/detail_route.odb constraints/func.sdc \
	  flow/extract.tcl flow/eco.tcl flow/vt_swap.tcl flow/grid_vias.py

# Extraction of the routed database in a session of its own, timing repair,
# then the supply stacks' M6 pads cut to the kit's height
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	@rm -f $(BUILD)/eco.log
	$(call run,EXTRACT_DB=$(BUILD)/detail_route.odb EXTRACT_SPEF=$(BUILD)/detail_route.spef \
	  $(OPENROAD) flow/extract.tcl,$(BUILD)/eco.log)
	$(call run,$(OPENROAD) flow/eco.tcl,$(BUILD)/eco.log)
	$(call run,$(ODB_PYTHON) flow/grid_vias.py macros $(BUILD)/eco.odb,$(BUILD)/eco.log)
	@grep -E "^eco:|^vt_repair|^grid_vias.py" $(BUILD)/eco.log

$(BUILD)/final.stamp: $(BUILD)/eco.odb FORCE
	@$(STAMP) --sections $(ROUTE_SECTIONS) --files $(BUILD)/eco.odb constraints/func.sdc flow/finish.tcl flow/vt_swap.tcl

$(BUILD)/final.odb: $(BUILD)/final.stamp
	@rm -f $(BUILD)/finish.log
	$(call run,$(OPENROAD) flow/finish.tcl,$(BUILD)/finish.log)
	@grep -E "^finish:" $(BUILD)/finish.log

# GDS: the DEF with the kit's cell layouts, through the platform's stream
# script and a run-time copy of its layer technology, whose LEF path is
# made absolute. The fakeram macros have no layout and stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS     := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The DEF reader needs every cell's LEF, or it cannot place a flipped cell
# (FS) on its row: the technology LEF, the three flavours and the macros,
# by absolute path
LYT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt Makefile
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LYT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@
	@test $$(grep -o '<lef-files>' $@ | wc -l) -eq $(words $(LYT_LEFS))

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(BUILD)/gds.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS      := $(BUILD)/views
VIEW_CHECK := $(BUILD)/view_check
CORNERS    := SS TT FF
MODES      := func shift

VIEW_FILES := $(addprefix $(VIEWS)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef) \
  $(foreach mode,$(MODES),$(VIEWS)/$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/timing/$(mode)_$(corner).rpt))

# The views, their check, the latency report and the index. make signoff
# builds the same, with the sign-off run between them.
views: view-files check-views check-latency
	@$(MAKE) --no-print-directory views-readme

view-files: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef: $(VIEWS)/%: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$* $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

# Port delays resolved against the final database, so the SDC reads
# without the sign-off installation
$(VIEWS)/%.sdc: $(BUILD)/final.odb constraints/%.sdc flow/views_sdc.tcl
	@mkdir -p $(VIEWS)
	@rm -f $(BUILD)/views_sdc_$*.log
	$(call run,MODE=$* $(VIEW_OPENROAD) flow/views_sdc.tcl,$(BUILD)/views_sdc_$*.log)
	@grep -E "^views_sdc:" $(BUILD)/views_sdc_$*.log

# Liberty in functional mode, one corner a session, with the block's own
# timing of a few port arcs for the check
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(VIEWS)/func.sdc flow/timing_model.tcl
	@rm -f $(BUILD)/timing_model_$*.log
	$(call run,CORNER=$* $(VIEW_OPENROAD) flow/timing_model.tcl,$(BUILD)/timing_model_$*.log)
	@grep -E "^timing_model:" $(BUILD)/timing_model_$*.log

# Timing reports by mode and corner, from the hand-off SDC
$(VIEWS)/timing/%.rpt: $(BUILD)/final.odb $(VIEWS)/func.sdc $(VIEWS)/shift.sdc flow/views_timing.tcl
	@rm -f $(BUILD)/views_timing_$*.log
	$(call run,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEW_OPENROAD) flow/views_timing.tcl,$(BUILD)/views_timing_$*.log)
	@grep -E "^views_timing:" $(BUILD)/views_timing_$*.log

# Pins of the LEF, GDS, Liberty and SPEF against the netlist, and Liberty
# port arcs against the block's own paths. The report stays when it fails.
check-views: view-files
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --check-dir $(VIEW_CHECK) \
	  --def $(BUILD)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

# Index with the power and IR figures of the last sign-off run, when that
# run was made on this database
views-readme:
	python3 scripts/views_readme.py --views $(VIEWS) --database $(BUILD)/final.odb \
	  --signoff-report build/signoff/$(DESIGN)/report.json
	@cat $(VIEWS)/README

picture: $(BUILD)/place.png $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.py
	klayout -b -r flow/picture.py -rd def_file=$(BUILD)/final.def -rd png_file=$@ > $(BUILD)/picture_final.log 2>&1

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.py
	klayout -b -r flow/picture.py -rd def_file=$(BUILD)/place.def -rd png_file=$@ > $(BUILD)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) \
	  --floorplan $(BUILD)/floorplan.odb --placed $(BUILD)/place.odb

# Fanout after placement, SLVT share and clock arrivals of the final layout
check-fanout: $(BUILD)/place.odb
	$(ODB_PYTHON) scripts/check_fanout.py $(BUILD)/place.odb

check-vt: $(BUILD)/final.odb
	$(ODB_PYTHON) scripts/check_vt.py $(BUILD)/final.odb

# One corner a session, on the extracted parasitics
report-clock: $(BUILD)/final.odb
	@for corner in SS TT FF; do \
	  REPORT_DB=$(BUILD)/final.odb REPORT_CORNER=$$corner REPORT_SPEF=$(BUILD)/$(DESIGN).spef \
	    REPORT_REGISTERS=$(BUILD)/clock_$$corner.txt \
	    $(OPENROAD) scripts/report_clock.tcl > $(BUILD)/clock_$$corner.log 2>&1 || \
	    { tail -n 3 $(BUILD)/clock_$$corner.log; exit 1; }; \
	  sed -n '1,/^more than/p' $(BUILD)/clock_$$corner.log; \
	done

# The reset ports' fall at every unit reset register before the first edge
# there, one corner a session; RESET_SDC and RESET_CLEAR_ARCS=1 judge another
# SDC on the same paths
RESET_SDC        ?= constraints/func.sdc
RESET_CLEAR_ARCS ?= 0
RESET_BUILD      ?= $(BUILD)

check-reset-bound: $(RESET_BUILD)/final.odb
	@status=0; for corner in SS TT FF; do \
	  REPORT_DB=$(RESET_BUILD)/final.odb REPORT_CORNER=$$corner REPORT_SPEF=$(RESET_BUILD)/$(DESIGN).spef \
	    REPORT_SDC=$(RESET_SDC) REPORT_CLEAR_ARCS=$(RESET_CLEAR_ARCS) \
	    $(VIEW_OPENROAD) scripts/check_reset_bound.tcl > $(RESET_BUILD)/reset_bound_$$corner.log 2>&1 || status=1; \
	  grep -E "^check_reset_bound: (PASS|FAIL|worst)" $(RESET_BUILD)/reset_bound_$$corner.log || \
	    { tail -n 3 $(RESET_BUILD)/reset_bound_$$corner.log; status=1; }; \
	done; exit $$status

# Simulations of the final netlist: no control output unknown after reset,
# every scan chain flushed, and the leaf turnaround and pass-through latency
# on the RTL and on the netlist
check-fourstate: $(BUILD)/final.odb
	tests/fourstate/run.sh --netlist $(BUILD)/final.v

check-scan: $(BUILD)/final.odb
	tests/scan/run.sh $(BUILD)/final.v

# Both runs write their section of the latency report in the views folder
check-latency: $(BUILD)/final.odb
	@status=0; \
	tests/latency/run.sh --report $(VIEWS)/latency.rpt || status=1; \
	tests/latency/run.sh --netlist $(BUILD)/final.v --report $(VIEWS)/latency.rpt || status=1; \
	exit $$status

ci-checks: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb CHECK_SDC=constraints/func.sdc $(OPENROAD) flow/ci_checks.tcl \
	  > $(BUILD)/ci_checks_func.log 2>&1 || (grep -E "^FAIL|^ci_checks" $(BUILD)/ci_checks_func.log; exit 1)
	CHECK_DB=$(BUILD)/place.odb CHECK_SDC=constraints/shift.sdc $(OPENROAD) flow/ci_checks.tcl \
	  > $(BUILD)/ci_checks_shift.log 2>&1 || (grep -E "^FAIL|^ci_checks" $(BUILD)/ci_checks_shift.log; exit 1)
	@grep -h "^ci_checks" $(BUILD)/ci_checks_func.log $(BUILD)/ci_checks_shift.log

# The CI subset: through placement, its checks, then sign-off's early run
ci-flow: ci-checks check-floorplan check-fanout
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(BUILD)/place.odb --out build/signoff-early

FORCE:

# ----------------------------------------------------------------------------
# Sign-off: the level rebuilt to GDS and its views with their check, the
# command's whole run, the project's own checks (the latency report among
# them), then the views' index, and then the same for release 1.1 on top of
# it. Every part runs; the target fails if any did.
# ----------------------------------------------------------------------------

.PHONY: signoff own-checks

OWN_CHECKS := check-floorplan check-fanout check-vt report-clock check-reset-bound check-fourstate check-scan check-latency

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff: view-files
	@status=0; \
	$(MAKE) --no-print-directory check-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory views-readme || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-model ci-signoff

ci: ci-model ci-signoff ci-eco1 ci-flow

ci-model:
	python3 model/test_model.py
	python3 model/schedule.py --check
	python3 model/test_schedule.py
	python3 model/gen_cases.py --check

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,mutants,coverage --out build/signoff-ci

# ============================================================================
# Release 1.1: SPLITS counter and ID revision 2, an ECO on the 1.0 database
# ============================================================================

# The 1.0 RTL, scripts and database stay as they are. The RTL, model and
# bench of 1.1 are a patch applied to a copy of the sources, and the frozen
# synthesis and view scripts run unchanged in a scratch root whose
# build/sighet_txs is the ECO's folder.
ECO1         := build/$(DESIGN)_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_ROOT    := $(ECO1)/root
ECO1_PATCH   := eco/$(DESIGN)_eco1.patch
ECO1_CONFIG  := signoff/$(DESIGN)_eco1.toml
ECO1_EXCEPT  := signoff/$(DESIGN)_eco1_except.toml
ECO1_VIEWS   := $(ECO1)/views
ECO1_SOURCES := design.json $(ECO1_PATCH) $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
ECO1_LIBERTY := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

.PHONY: eco1-source eco1-synth eco1-logic eco1-place eco1-route eco1-finish eco1-gds
.PHONY: eco1-views eco1-view-files eco1-check-views eco1-checks eco1-signoff ci-eco1

eco1-source: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1)/synth.v
eco1-logic: $(ECO1)/patch.tcl
eco1-place: $(ECO1)/eco_place.odb
eco1-route: $(ECO1)/eco_route.odb
eco1-finish: $(ECO1)/final.odb
eco1-gds: $(ECO1)/final.gds

# ----------------------------------------------------------------------------
# Patched sources and the scratch root
# ----------------------------------------------------------------------------

$(ECO1)/source.stamp: FORCE
	@mkdir -p $(ECO1)
	@$(STAMP) --sections Design --files $(ECO1_SOURCES)

# The bench vectors are generated again by the patched model
$(ECO1_SRC)/design.json: $(ECO1)/source.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 $(ECO1_SRC)/model/gen_cases.py

$(ECO1_ROOT)/links:
	rm -rf $(ECO1_ROOT)
	mkdir -p $(ECO1_ROOT)/build
	for folder in flow constraints scripts tests; do ln -s $(CURDIR)/$$folder $(ECO1_ROOT)/$$folder; done
	ln -s $(CURDIR)/$(ECO1) $(ECO1_ROOT)/build/$(DESIGN)
	ln -s $(CURDIR)/$(ECO1) $(ECO1_ROOT)/build/$(DESIGN)_eco1
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the flow's own script and settings
# ----------------------------------------------------------------------------

$(ECO1)/synth.stamp: $(ECO1_SRC)/design.json FORCE
	@$(STAMP) --sections Design Synthesis --files $(ECO1)/source.stamp flow/synth.tcl

$(ECO1)/synth.v: $(ECO1)/synth.stamp | $(ECO1_ROOT)/links
	@rm -f $(ECO1)/synth.log
	$(call run,cd $(ECO1_ROOT) && DESIGN_JSON=$(ECO1_SRC)/design.json yosys -c flow/synth.tcl,$(CURDIR)/$(ECO1)/synth.log)
	@grep -E "cells$$|Chip area" $(ECO1)/synth_stat.txt | head -n 2

# ----------------------------------------------------------------------------
# Logic patch: changed points, their cones from the 1.1 synthesis, the swept
# gates, clock leaves and scan places of the new flops, as OpenDB edits
# ----------------------------------------------------------------------------

$(ECO1)/logic.stamp: $(ECO1)/synth.v $(BUILD)/final.odb FORCE
	@$(STAMP) --sections Design --files $(ECO1)/synth.v $(BUILD)/synth.v $(BUILD)/final.odb flow/eco1_logic.py

$(ECO1)/patch.tcl: $(ECO1)/logic.stamp
	@rm -f $(ECO1)/logic.log
	$(call run,$(ODB_PYTHON) flow/eco1_logic.py --start $(BUILD)/final.odb --old-synth $(BUILD)/synth.v \
	  --new-synth $(ECO1)/synth.v --liberty $(ECO1_LIBERTY) --scan-flop SDFHx1_ASAP7_75t_L \
	  --patch $(ECO1)/patch_work.tcl --report $(ECO1)/logic_patch.json --except-list $(ECO1)/except.toml \
	  --proof-cache $(ECO1)/proof.json,$(ECO1)/logic.log)
	@grep -E "^eco1_logic.py: ([0-9]|cone|cells|new_flops|nets|1\.)" $(ECO1)/logic.log
	@cmp -s $(ECO1)/except.toml $(ECO1_EXCEPT) || \
	  { echo "$(ECO1_EXCEPT) differs from the patch's list in $(ECO1)/except.toml"; exit 1; }
	mv $(ECO1)/patch_work.tcl $@

# ----------------------------------------------------------------------------
# Physical patch: placement of the new cells among the locked 1.0 cells,
# routing of the touched nets, repair of new and changed cells, fill
# ----------------------------------------------------------------------------

$(ECO1)/eco_place.odb: $(ECO1)/patch.tcl $(BUILD)/final.odb flow/eco1_place.tcl
	@rm -f $(ECO1)/eco_place.log
	$(call run,ECO_PATCH=$(ECO1)/patch.tcl $(OPENROAD) flow/eco1_place.tcl,$(ECO1)/eco_place.log)
	@grep -E "^eco1_place:" $(ECO1)/eco_place.log

# The route's attempts log to eco_route.log, the stage to route_stage.log
$(ECO1)/eco_route.odb: $(ECO1)/eco_place.odb flow/eco1_route.tcl
	@rm -f $(ECO1)/route_stage.log
	$(call run,/usr/bin/time -v openroad -no_init -no_splash -exit flow/eco1_route.tcl,$(ECO1)/route_stage.log)
	@grep -E "^eco1_route:|^eco_route:|Maximum resident|Elapsed" $(ECO1)/route_stage.log

$(ECO1)/final.odb: $(ECO1)/eco_route.odb flow/eco1_finish.tcl flow/vt_swap.tcl
	@rm -f $(ECO1)/finish.log
	$(call run,/usr/bin/time -v openroad -no_init -no_splash -exit flow/eco1_finish.tcl,$(ECO1)/finish.log)
	@grep -E "^eco1_finish:|Maximum resident|Elapsed" $(ECO1)/finish.log

$(ECO1)/final.gds: $(ECO1)/final.odb $(BUILD)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO1)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO1)/gds.log)

# ----------------------------------------------------------------------------
# Views of release 1.1, by the 1.0 view scripts in the scratch root
# ----------------------------------------------------------------------------

ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef) \
  $(foreach mode,$(MODES),$(ECO1_VIEWS)/$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(ECO1_VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO1_VIEWS)/timing/$(mode)_$(corner).rpt))

eco1-views: eco1-view-files eco1-check-views eco1-check-latency
	python3 scripts/views_readme.py --views $(ECO1_VIEWS) --database $(ECO1)/final.odb \
	  --signoff-report build/signoff/$(DESIGN)_eco1/report.json
	@cat $(ECO1_VIEWS)/README

eco1-view-files: $(ECO1_VIEW_FILES)

$(ECO1_VIEWS)/$(DESIGN).gds: $(ECO1)/final.gds
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/$(DESIGN).lef $(ECO1_VIEWS)/$(DESIGN).spef: $(ECO1_VIEWS)/%: $(ECO1)/final.odb
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1)/$* $@

$(ECO1_VIEWS)/$(DESIGN).v: $(ECO1)/final.odb
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1)/final.v $@

$(ECO1_VIEWS)/%.sdc: $(ECO1)/final.odb constraints/%.sdc flow/views_sdc.tcl | $(ECO1_ROOT)/links
	@mkdir -p $(ECO1_VIEWS)
	@rm -f $(ECO1)/views_sdc_$*.log
	$(call run,cd $(ECO1_ROOT) && GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) MODE=$* \
	  $(VIEW_OPENROAD) flow/views_sdc.tcl,$(CURDIR)/$(ECO1)/views_sdc_$*.log)
	@grep -E "^views_sdc:" $(ECO1)/views_sdc_$*.log

$(ECO1_VIEWS)/$(DESIGN)_%.lib: $(ECO1)/final.odb $(ECO1_VIEWS)/func.sdc flow/timing_model.tcl
	@rm -f $(ECO1)/timing_model_$*.log
	$(call run,cd $(ECO1_ROOT) && CORNER=$* $(VIEW_OPENROAD) flow/timing_model.tcl,$(CURDIR)/$(ECO1)/timing_model_$*.log)
	@grep -E "^timing_model:" $(ECO1)/timing_model_$*.log

$(ECO1_VIEWS)/timing/%.rpt: $(ECO1)/final.odb $(ECO1_VIEWS)/func.sdc $(ECO1_VIEWS)/shift.sdc flow/views_timing.tcl
	@rm -f $(ECO1)/views_timing_$*.log
	$(call run,cd $(ECO1_ROOT) && MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEW_OPENROAD) flow/views_timing.tcl,$(CURDIR)/$(ECO1)/views_timing_$*.log)
	@grep -E "^views_timing:" $(ECO1)/views_timing_$*.log

eco1-check-views: eco1-view-files
	$(PYTHON_EXE) scripts/check_views.py --views $(ECO1_VIEWS) --check-dir $(ECO1)/view_check \
	  --def $(ECO1)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Project checks on the 1.1 database and netlist
# ----------------------------------------------------------------------------

ECO1_CHECKS := eco1-check-floorplan eco1-check-fanout eco1-check-vt eco1-report-clock eco1-check-reset-bound \
  eco1-check-fourstate eco1-check-scan eco1-check-latency
.PHONY: $(ECO1_CHECKS)

eco1-checks: $(ECO1_CHECKS)

eco1-check-floorplan: $(ECO1)/final.odb $(BUILD)/floorplan.odb
	$(ODB_PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) \
	  --floorplan $(BUILD)/floorplan.odb --placed $(ECO1)/final.odb

eco1-check-fanout: $(ECO1)/final.odb
	$(ODB_PYTHON) scripts/check_fanout.py $(ECO1)/final.odb

eco1-check-vt: $(ECO1)/final.odb
	$(ODB_PYTHON) scripts/check_vt.py $(ECO1)/final.odb

eco1-check-reset-bound: $(ECO1)/final.odb
	@$(MAKE) --no-print-directory check-reset-bound RESET_BUILD=$(ECO1)

eco1-report-clock: $(ECO1)/final.odb
	@for corner in SS TT FF; do \
	  REPORT_DB=$(ECO1)/final.odb REPORT_CORNER=$$corner REPORT_SPEF=$(ECO1)/$(DESIGN).spef \
	    REPORT_REGISTERS=$(ECO1)/clock_$$corner.txt \
	    $(OPENROAD) scripts/report_clock.tcl > $(ECO1)/clock_$$corner.log 2>&1 || \
	    { tail -n 3 $(ECO1)/clock_$$corner.log; exit 1; }; \
	  sed -n '1,/^more than/p' $(ECO1)/clock_$$corner.log; \
	done

eco1-check-fourstate: $(ECO1)/final.odb
	tests/fourstate/run.sh --netlist $(ECO1)/final.v

eco1-check-scan: $(ECO1)/final.odb
	tests/scan/run.sh $(ECO1)/final.v

eco1-check-latency: $(ECO1)/final.odb
	@mkdir -p $(ECO1_VIEWS)
	tests/latency/run.sh --netlist $(ECO1)/final.v --report $(ECO1_VIEWS)/latency.rpt

# Sign-off of release 1.1: views, the command's whole run on the ECO
# configuration, the project's checks, then the index of the views
eco1-signoff: eco1-view-files
	@status=0; \
	$(MAKE) --no-print-directory eco1-check-views || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_eco1 || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks || status=1; \
	python3 scripts/views_readme.py --views $(ECO1_VIEWS) --database $(ECO1)/final.odb \
	  --signoff-report build/signoff/$(DESIGN)_eco1/report.json || status=1; \
	exit $$status

# CI: the ECO configuration's lock, design and bench on the patched copy
ci-eco1: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) -j 8 --only lock,design,bench --out build/signoff-ci-eco1

include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

TOP := uqrx
.DEFAULT_GOAL := place

# Content stamps
# Stages depend on the stamps of their sources, and a stamp is rewritten only
# when the text behind it changes, so a fresh checkout with older results in
# build/ does not redo stages whose inputs are the same.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: synth equiv clean

# Synthesis
SYNTH_DIR := build/synth
SYNTH_VIEWS := $(SYNTH_DIR)/views

synth: $(SYNTH_DIR)/uqrx.v

$(SYNTH_VIEWS)/%.lib: $(call stamp,flow/macro_views.sh)
	sh flow/macro_views.sh $(SYNTH_VIEWS) $*

# Synthesis reads the functional SDC and the files that it sources. The scan
# pins' constraints apply only to a netlist with scan flops, which synthesis
# never sees.
SYNTH_SDC_FILES := $(filter-out constraints/uqrx_flow.sdc constraints/uqrx_shift.sdc constraints/uqrx_capture.sdc \
                       constraints/scan_pins.sdc constraints/scan_chains.sdc,$(wildcard constraints/*.sdc))

$(SYNTH_DIR)/uqrx.v: $(call stamp,design.json) $(call stamp,$(RTL_FILES)) $(call stamp,$(SYNTH_SDC_FILES)) $(call stamp,$(SYNTHESIS_SCRIPT)) \
                     $(SRAMS:%=$(SYNTH_VIEWS)/%.lib)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_TOP=$(TOP) \
	SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBERTY="$(CELL_LIBERTY) $(SRAMS:%=$(SYNTH_VIEWS)/%.lib)" \
	SYNTH_LEF="$(CELL_LEF) $(SRAMS:%=$(SYNTH_VIEWS)/%.lef)" \
	SYNTH_SDC=constraints/uqrx_func.sdc \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

# Equivalence with the RTL
# NETLIST names another netlist, and SCAN=1 marks one with stitched chains.
EQUIV_DIR := build/equiv
NETLIST ?= $(SYNTH_DIR)/uqrx.v
SCAN ?= 0

equiv: $(NETLIST)
	EQUIV_DIR=$(EQUIV_DIR) \
	EQUIV_TOP=$(TOP) \
	EQUIV_NETLIST=$(NETLIST) \
	EQUIV_STAGES=$(SYNTH_DIR)/stages \
	EQUIV_RTL="$(RTL_FILES)" \
	EQUIV_LIBERTY="$(CELL_LIBERTY) $(SRAMS:%=$(SYNTH_VIEWS)/%.lib)" \
	EQUIV_SCAN=$(SCAN) \
	EQUIV_THREADS=$(EQUIVALENCE_THREADS) \
	EQUIV_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	$(CHECK_EQUIVALENCE)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)

# Layout
# OpenROAD-flow-scripts runs the stock steps, and the project's own steps run
# in the same environment. Each step saves its database, so make restarts
# from the first step whose scripts or settings changed.
FLOW_DIR := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_SETTINGS := $(FLOW_DIR)/settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk OPENROAD_EXE=$(OPENROAD_EXE) \
    WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
    LOG_DIR=$(FLOW_DIR)/logs OBJECTS_DIR=$(FLOW_DIR)/objects

# A project step writes its database last, so a step that stops leaves none.
define flow_step
rm -f $@
$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(notdir $(basename $@))
test -f $@
endef

# The settings of a stage are the sections of config.mk that it reads. Each
# copy is rewritten only when its text changes.
define flow_settings
mkdir -p $(FLOW_SETTINGS)
$(foreach section,$(1),grep -q '^# $(section)$$' flow/config.mk &&) true
{ $(foreach section,$(1),sed -n '/^# $(section)$$/,/^$$/p' flow/config.mk;) } > $@.new
cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: floorplan place check_placed cts route final

floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_1_floorplan.def

place: $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/place_congestion.png

check_placed: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_1_floorplan.def
	python3 scripts/check_placed.py

$(FLOW_SETTINGS)/netlist.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Design Netlist Memories Corners)

$(FLOW_SETTINGS)/floorplan.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Floorplan)

$(FLOW_SETTINGS)/macros.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Macros)

$(FLOW_SETTINGS)/power.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Power)

$(FLOW_SETTINGS)/placement.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Placement)

$(FLOW_SETTINGS)/routing.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Routing)

$(FLOW_SETTINGS)/clocks.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Clocks Repair)

$(FLOW_SETTINGS)/finish.mk: $(call stamp,flow/config.mk)
	$(call flow_settings,Finish)

# SRAM views
$(FLOW_DIR)/macros/%.lef $(FLOW_DIR)/macros/%.lib: $(call stamp,flow/macro_views.sh)
	sh flow/macro_views.sh $(FLOW_DIR)/macros $*

# Netlist
# The flow's SDC times every clock at full rate and leaves the scan pins free.
FLOW_SDC := constraints/uqrx_flow.sdc

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_DIR)/uqrx.v $(call stamp,$(wildcard constraints/*.sdc)) $(FLOW_SETTINGS)/netlist.mk \
                             $(SRAMS:%=$(FLOW_DIR)/macros/%.lef)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/uqrx.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call stamp,flow/floorplan.tcl) $(FLOW_SETTINGS)/floorplan.mk
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_1_floorplan.def: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_1_floorplan_def \
	    ODB_FILE=$< DEF_FILE=$@
	test -f $@

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(call stamp,flow/macros.tcl) $(FLOW_SETTINGS)/macros.mk
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(call stamp,flow/tapcell.tcl)
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(call stamp,flow/pdn.tcl) $(call stamp,flow/supply_pins.tcl) \
                                   $(FLOW_SETTINGS)/power.mk
	$(ORFS) do-2_4_floorplan_pdn

$(FLOW_RESULTS)/2_5_scan_swap.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb $(call stamp,flow/scan_swap.tcl)
	$(call flow_step,scan_swap)

$(FLOW_RESULTS)/2_6_zones.odb: $(FLOW_RESULTS)/2_5_scan_swap.odb $(call stamp,flow/zones.tcl)
	$(call flow_step,zones)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_6_zones.odb
	cp $(FLOW_RESULTS)/2_1_floorplan.sdc $(FLOW_RESULTS)/2_floorplan.sdc
	cp $< $@

# Placement
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SETTINGS)/placement.mk
	$(ORFS) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_1_scan_stitch.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(call stamp,flow/scan_stitch.tcl)
	$(call flow_step,scan_stitch)

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_scan_stitch.odb $(call stamp,flow/pins.tcl)
	$(call flow_step,pins)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb $(call stamp,flow/after_global_place.tcl) \
                                 $(call stamp,flow/capture_flops.tcl) $(call stamp,flow/reset_lines.tcl)
	$(ORFS) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_4_place_resized.odb $(call stamp,flow/cell_padding.tcl) \
                                 $(call stamp,flow/detail_place.tcl) $(call stamp,flow/release_zones.tcl)
	$(ORFS) do-3_5_place_dp

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) do-3_6_place_repair_timing

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb $(call stamp,flow/place_report.tcl) $(call stamp,flow/global_route.tcl) \
                             $(FLOW_SETTINGS)/routing.mk
	$(call flow_step,place_report)

$(FLOW_REPORTS)/place_congestion.png: $(FLOW_RESULTS)/3_place.def $(call stamp,flow/place_images.tcl)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=openroad \
	    RUN_SCRIPT=$(CURDIR)/flow/place_images.tcl RUN_LOG_NAME_STEM=3_place_images
	test -f $@

# Clock trees
# The trees are built by script in place of the tree builder's step, so that
# every tap has the same shallow local tree (floorplan notes, Clock trees).
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/4_clock_tree.rpt

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_SETTINGS)/clocks.mk $(call stamp,flow/clock_trees.tcl) \
                             $(call stamp,flow/clock_trunks.tcl) $(call stamp,flow/tree_repair.tcl) \
                             $(call stamp,flow/clock_arrival.tcl) $(call stamp,flow/cell_padding.tcl) \
                             $(call stamp,flow/scan_enable_tree.tcl) $(call stamp,$(FLOW_SDC))
	$(call flow_step,clock_trees)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	cp $< $@

$(FLOW_REPORTS)/4_clock_tree.rpt: $(FLOW_RESULTS)/4_cts.odb $(call stamp,flow/clock_tree_report.tcl) $(call stamp,flow/clock_arrival.tcl) \
                                  $(call stamp,flow/slack.tcl) $(call stamp,flow/scan_enable_tree.tcl)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=4_clock_tree_report
	test -f $@

# Routing
# Global routing stops on overflow, so detailed routing starts only from a
# clean global route.
route: $(FLOW_RESULTS)/5_route.odb $(FLOW_REPORTS)/5_global_route_slack.rpt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_SETTINGS)/routing.mk \
                             $(call stamp,flow/global_route.tcl) $(call stamp,flow/after_global_route.tcl) \
                             $(call stamp,flow/clock_arrival.tcl) $(call stamp,flow/route_overflow.py)
	rm -f $@ $(FLOW_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	python3 flow/route_overflow.py $(FLOW_DIR)/logs/5_1_grt.log || (rm -f $@; exit 1)

$(FLOW_REPORTS)/5_global_route_slack.rpt: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,flow/route_report.tcl) $(call stamp,flow/slack.tcl)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl RUN_LOG_NAME_STEM=5_global_route_report
	test -f $@

$(FLOW_RESULTS)/5_2_detail_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $@ $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@
	mv $(FLOW_DIR)/logs/5_2_route.log $(FLOW_DIR)/logs/5_2_detail_route.log

# Repair on the routed layout, as stages of their own: the flow's
# constraints, then hold in shift mode with those of sign-off
$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_2_detail_route.odb $(call stamp,flow/eco.tcl) $(call stamp,flow/routed_repair.tcl) \
                             $(call stamp,flow/cell_padding.tcl) $(call stamp,flow/clock_arrival.tcl)
	$(call flow_step,eco)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_eco.odb $(call stamp,flow/eco_shift.tcl) $(call stamp,constraints/uqrx_shift.sdc)
	cp constraints/uqrx_shift.sdc $(FLOW_RESULTS)/5_2_shift.sdc
	$(call flow_step,eco_shift)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	test -f $@

# Finish
# Fill, extraction, the DEF and the GDS of the flow, then the files that
# sign-off reads. The GDS gets its pin shapes drawn on the metal datatype too,
# since the flow writes them on the pin datatype alone.
PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: feed_points

final: $(FLOW_RESULTS)/final.gds $(FLOW_RESULTS)/final.def $(FLOW_REPORTS)/final.png $(FLOW_REPORTS)/6_finish_summary.rpt \
       $(FLOW_REPORTS)/4_clock_tree.rpt $(FLOW_REPORTS)/5_global_route_slack.rpt feed_points

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_SETTINGS)/finish.mk
	rm -f $@
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	test -f $@

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb
	rm -f $@
	$(ORFS) do-6_final.sdc do-6_report
	test -f $@

# The platform's KLayout technology maps no fill layer, so the stream would
# put each metal's fill on a layer numbered by its place in the technology LEF.
# The stream reads a copy that maps the fill, passed on the command line since
# the platform's settings overwrite the design's.
FLOW_TECHNOLOGY := $(FLOW_DIR)/platform/sky130hd.lyt

$(FLOW_TECHNOLOGY): $(call stamp,flow/fill_layers.py)
	mkdir -p $(dir $@)
	python3 flow/fill_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(FLOW_HOME)/platforms/sky130hd/fill.json $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(FLOW_TECHNOLOGY)
	rm -f $@
	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(FLOW_TECHNOLOGY)
	test -f $@

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/6_final.gds $(call stamp,flow/pin_shapes.py)
	$(PYTHON_EXE) flow/pin_shapes.py $< $@

$(FLOW_RESULTS)/final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

# Sign-off feeds each supply at the points that its configuration lists, and
# these must stay the ends of the top straps on the die edge.
feed_points: $(FLOW_RESULTS)/final.def $(call stamp,flow/feed_points.py)
	python3 flow/feed_points.py $< --check $(SIGNOFF_CONFIG)

$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/final.def $(call stamp,flow/final_images.tcl)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=openroad \
	    RUN_SCRIPT=$(CURDIR)/flow/final_images.tcl RUN_LOG_NAME_STEM=6_final_images
	test -f $@

$(FLOW_REPORTS)/6_finish_summary.rpt: $(FLOW_RESULTS)/6_final.def $(call stamp,flow/finish_report.tcl) $(call stamp,flow/slack.tcl)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/finish_report.tcl RUN_LOG_NAME_STEM=6_finish_summary
	test -f $@

# Sign-off checks
# Each run of the sign-off command empties its own folder, so every target
# gives it a folder of its own.
SIGNOFF_CONFIG := signoff/uqrx.toml
SIGNOFF_DIR := build/signoff
SIGNOFF_CORES := 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

.PHONY: bench coverage mutants early signoff_run ci

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_DIR)/coverage

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_DIR)/mutants

early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF) --early $< --out $(SIGNOFF_DIR)/early

# SIGNOFF_RUN_FLAGS reaches the whole run alone, for --record or --release,
# which the early check refuses.
SIGNOFF_RUN_FLAGS ?=

signoff_run:
	$(SIGNOFF) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_DIR)/full

# Routed layout
# Router violations and slack of the finished layout, against the pending list
ROUTED_REPORTS ?= $(FLOW_REPORTS)
ROUTED_LOGS ?= $(FLOW_DIR)/logs
PENDING ?= signoff/pending

.PHONY: check_routed equiv_routed

check_routed:
	python3 -B scripts/check_routed.py --reports $(ROUTED_REPORTS) --logs $(ROUTED_LOGS) --pending $(PENDING)

equiv_routed:
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW_RESULTS)/6_final.v SCAN=1 EQUIV_DIR=build/equiv/routed

# Tools and kit
.PHONY: tools_present

tools_present:
	@for command in $(SYNTHESIS) $(OPENROAD_EXE) $(SIMULATOR) $(EQUIVALENCE) openroad signoff verilator; do \
	    command -v $$command > /dev/null || { echo "FAIL: $$command is not installed"; exit 1; }; \
	done
	@$(PYTHON_EXE) -c 'import klayout.db' || { echo "FAIL: $(PYTHON_EXE) has no klayout module"; exit 1; }
	@test -f $(FLOW_HOME)/Makefile || { echo "FAIL: no OpenROAD-flow-scripts in $(FLOW_HOME)"; exit 1; }
	@test -d $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros || { echo "FAIL: no sky130A SRAM macros in $(PDK_ROOT)"; exit 1; }
	@echo "tools and kit present"

# Continuous integration
# The bench, coverage and mutants on the RTL, then the full flow through
# detailed routing, fill and extraction, with the early sign-off check on the
# placed design and equivalence of the routed netlist with the RTL.
ci: tools_present bench coverage mutants place early check_placed final check_routed equiv_routed

# Whole sign-off
# Every step runs even when an earlier one fails, and the target fails at the
# end if any of them did. The gate-level scan checks take the routed netlist.
SIGNOFF_STEPS := final signoff_run early check_placed check_routed equiv equiv_routed \
    clock_targets clock_paths scan_enable_paths crossing_report sram_distance outline own_checks_bad_inputs check_placed_bad_inputs \
    scan_sim occ_sim reset_sim verif_bad_inputs handoff handoff_bad_inputs

.PHONY: signoff

signoff: tools_present
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== make $$step"; \
	    $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v || failed="$$failed $$step"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	    case " $$failed " in *" $$step "*) echo "FAIL  $$step";; *) echo "pass  $$step";; esac; \
	done; \
	test -z "$$failed"

# Hand-off views
# Every view is made from the routed and filled layout that sign-off judges,
# into build/handoff, and none is committed. The flow's files are named by
# their path in the checkout, which no rule of the flow matches, so a view
# never reruns a flow stage and a missing file stops it.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_RESULTS := build/flow/results
HANDOFF_DB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_THREADS := 4
HANDOFF_SESSION = PDK_ROOT=$(PDK_ROOT) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SRAM_VIEWS=build/flow/macros \
    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SOURCE = layout $(HANDOFF_DB), commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . || echo ' with uncommitted changes')

.PHONY: handoff handoff_views handoff_gds handoff_lef handoff_lef_check handoff_spef handoff_liberty handoff_netlist \
        handoff_netlist_check handoff_readme handoff_bad_inputs

# The constraints of the three modes and the clock controller simulation have
# targets of their own. From a clean checkout the flow runs first.
handoff: final
	$(MAKE) --no-print-directory handoff_views handoff_sdc handoff_occ_sim
	$(HANDOFF_README)

handoff_views: handoff_gds handoff_lef handoff_spef handoff_liberty handoff_netlist

# GDS
handoff_gds: $(HANDOFF_DIR)/uqrx.gds

$(HANDOFF_DIR)/uqrx.gds: $(HANDOFF_RESULTS)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

# LEF abstract
# The check reads the abstract back into the layout tool and holds it to the
# GDS's labels, the edges and the supply straps. HANDOFF_LEF names another
# abstract to check.
HANDOFF_LEF ?= $(HANDOFF_DIR)/uqrx.lef
HANDOFF_LEF_CHECK ?= $(HANDOFF_DIR)/lef_check.txt
HANDOFF_LEF_READBACK ?= $(HANDOFF_WORK)/lef_readback

handoff_lef: handoff_lef_check

$(HANDOFF_DIR)/uqrx.lef: $(HANDOFF_DB) $(call stamp,handoff/abstract.tcl)
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	HANDOFF_LEF=$@ $(HANDOFF_SESSION) handoff/abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || (rm -f $@; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	test -f $@

handoff_lef_check: $(HANDOFF_LEF) $(HANDOFF_DIR)/uqrx.gds $(HANDOFF_RESULTS)/final.def
	mkdir -p $(dir $(HANDOFF_LEF_CHECK)) $(dir $(HANDOFF_LEF_READBACK))
	rm -f $(HANDOFF_LEF_CHECK) $(HANDOFF_LEF_READBACK).txt
	HANDOFF_TECH_LEF=$(firstword $(CELL_LEF)) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_LEF_FIGURES=$(HANDOFF_LEF_READBACK).txt \
	    $(OPENROAD_EXE) -exit -no_init -threads 1 handoff/read_lef.tcl > $(HANDOFF_LEF_READBACK).log 2>&1 || \
	    tail -5 $(HANDOFF_LEF_READBACK).log
	$(PYTHON_EXE) -B handoff/check_lef.py --lef $(HANDOFF_LEF) --gds $(HANDOFF_DIR)/uqrx.gds \
	    --def $(HANDOFF_RESULTS)/final.def --readback $(HANDOFF_LEF_READBACK).txt --out $(HANDOFF_LEF_CHECK)

# Parasitics
# Sign-off extracts each corner afresh with the kit's rules: maximum RC at ss,
# nominal at tt and minimum at ff. One extraction reads one rules file. Vias
# take the kit's resistance at every corner, as in sign-off's drop analysis.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre
HANDOFF_VIA_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

handoff_spef: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/uqrx_%.spef)

$(HANDOFF_DIR)/uqrx_%.spef: $(HANDOFF_DB) $(call stamp,handoff/extract.tcl)
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	HANDOFF_RC_RULES=$(call HANDOFF_RC_RULES,$*) HANDOFF_VIA_LEF=$(HANDOFF_VIA_LEF) HANDOFF_SPEF=$@ \
	    $(HANDOFF_SESSION) handoff/extract.tcl \
	    > $(HANDOFF_WORK)/extract_$*.log 2>&1 || (rm -f $@; tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1)
	test -f $@

# Liberty
# One view for each corner, in functional mode, each written in a session of
# its own from the slow or fast SPEF above. The SDC is a run-time copy without
# set_driving_cell, whose cell the view would count into every arc. The
# session then times a few port arcs of the block itself, and a second one
# reads the view back and times the same arcs through it. They may differ by
# the tolerance, well under the 50 ps of hold uncertainty.
HANDOFF_MODE := func
HANDOFF_MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_SDC := $(HANDOFF_WORK)/uqrx_$(HANDOFF_MODE)_views.sdc
HANDOFF_ARC_TOLERANCE_PS := 20

HANDOFF_LIBERTY := $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_%.lib)

handoff_liberty: $(HANDOFF_LIBERTY) $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_WORK)/block_arcs_%.txt) \
                 $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_WORK)/view_arcs_%.txt) $(call stamp,handoff/compare_arcs.py)
	python3 -B handoff/compare_arcs.py $(foreach corner,$(HANDOFF_MODEL_CORNERS),\
	    --corner $(corner) $(HANDOFF_WORK)/block_arcs_$(corner).txt $(HANDOFF_WORK)/view_arcs_$(corner).txt) \
	    --tolerance-ps $(HANDOFF_ARC_TOLERANCE_PS) --source "$(HANDOFF_SOURCE)" --out $(HANDOFF_DIR)/arcs.txt

$(HANDOFF_SDC): $(call stamp,$(wildcard constraints/*.sdc) handoff/model_sdc.py)
	python3 -B handoff/model_sdc.py constraints/uqrx_$(HANDOFF_MODE).sdc $@

$(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_%.lib $(HANDOFF_WORK)/block_arcs_%.txt: $(HANDOFF_DIR)/uqrx_%.spef $(HANDOFF_SDC) \
        $(call stamp,handoff/load_block.tcl handoff/timing_model.tcl handoff/arc_probes.tcl)
	rm -f $(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_$*.lib $(HANDOFF_WORK)/block_arcs_$*.txt
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SPEF=$< HANDOFF_LIBRARY=uqrx_$(HANDOFF_MODE)_$* \
	HANDOFF_LIBERTY=$(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_$*.lib HANDOFF_ARC_FIGURES=$(HANDOFF_WORK)/block_arcs_$*.txt \
	    $(HANDOFF_SESSION) handoff/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 || \
	    (rm -f $(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_$*.lib; tail -20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1)
	test -f $(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_$*.lib

$(HANDOFF_WORK)/view_arcs_%.txt: $(HANDOFF_DIR)/uqrx_$(HANDOFF_MODE)_%.lib $(HANDOFF_SDC) \
        $(call stamp,handoff/read_view.tcl handoff/arc_probes.tcl)
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_LIBERTY=$< HANDOFF_LIBRARY=uqrx_$(HANDOFF_MODE)_$* \
	HANDOFF_ARC_FIGURES=$@ PDK_ROOT=$(PDK_ROOT) $(OPENROAD_EXE) -exit -no_init -threads 1 handoff/read_view.tcl \
	    > $(HANDOFF_WORK)/read_view_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/read_view_$*.log; exit 1)
	test -f $@

# Netlist and scan chains
# The netlist is written from the database with every cell that has a signal
# connection, the antenna diodes included, which the flow's 6_final.v leaves
# out. The check holds it to 6_final.v, to the database's own list of cells
# and diodes, and to every instance pin of the three SPEF files.
# HANDOFF_NETLIST_CHECKED names another netlist to check.
HANDOFF_CELLS := $(HANDOFF_WORK)/cells.txt
HANDOFF_NETLIST_CHECKED ?= $(HANDOFF_DIR)/uqrx.v
HANDOFF_NETLIST_CHECK ?= $(HANDOFF_DIR)/netlist_check.txt

handoff_netlist: handoff_netlist_check $(HANDOFF_DIR)/scan_chains.csv

$(HANDOFF_DIR)/uqrx.v: $(HANDOFF_DB) $(call stamp,handoff/netlist.tcl)
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	HANDOFF_NETLIST=$@ $(HANDOFF_SESSION) handoff/netlist.tcl \
	    > $(HANDOFF_WORK)/netlist.log 2>&1 || (rm -f $@; tail -20 $(HANDOFF_WORK)/netlist.log; exit 1)
	test -f $@
	grep -E '^(left out|written):' $(HANDOFF_WORK)/netlist.log

$(HANDOFF_CELLS): $(HANDOFF_DB) $(call stamp,handoff/list_cells.tcl)
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	HANDOFF_CELLS=$@ $(HANDOFF_SESSION) handoff/list_cells.tcl \
	    > $(HANDOFF_WORK)/list_cells.log 2>&1 || (tail -20 $(HANDOFF_WORK)/list_cells.log; exit 1)
	test -f $@

handoff_netlist_check: $(HANDOFF_NETLIST_CHECKED) $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_CELLS) \
                       $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/uqrx_%.spef) $(call stamp,handoff/check_netlist.py)
	python3 -B handoff/check_netlist.py --netlist $(HANDOFF_NETLIST_CHECKED) --flow-netlist $(HANDOFF_RESULTS)/6_final.v \
	    --cells $(HANDOFF_CELLS) $(HANDOFF_CORNERS:%=--spef $(HANDOFF_DIR)/uqrx_%.spef) \
	    --source "$(HANDOFF_SOURCE)" --out $(HANDOFF_NETLIST_CHECK)

$(HANDOFF_DIR)/scan_chains.csv: $(HANDOFF_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/uqrx.v $(call stamp,handoff/scan_chains.py)
	python3 -B handoff/scan_chains.py $< --netlist $(HANDOFF_DIR)/uqrx.v --source "$(HANDOFF_SOURCE)" $@

# Notes
HANDOFF_README = python3 -B handoff/readme.py --dir $(HANDOFF_DIR) --source "$(HANDOFF_SOURCE)" \
    --layout $(HANDOFF_DB) $(HANDOFF_RESULTS)/final.gds $(HANDOFF_RESULTS)/final.def $(HANDOFF_RESULTS)/6_final.v \
    --mode $(HANDOFF_MODE) --model-corners $(HANDOFF_MODEL_CORNERS) \
    $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner) $(notdir $(call HANDOFF_RC_RULES,$(corner)))) \
    --via-lef $(notdir $(HANDOFF_VIA_LEF))

handoff_readme:
	$(HANDOFF_README)

# The LEF check must fail on an abstract with a signal pin moved 10 um along
# its edge, with a pin left out and with one supply pin shape left out, and
# the arc comparison on the slow block's arcs against the fast view. The
# netlist check must fail on a copy of the netlist without one antenna diode
# and on one with that diode on another diode's net, both against the
# database and against the SPEF.
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad
HANDOFF_EXPECT_FAIL = ! $(MAKE) --no-print-directory handoff_lef_check HANDOFF_LEF=$(HANDOFF_BAD_DIR)/$(1).lef \
    HANDOFF_LEF_CHECK=$(HANDOFF_BAD_DIR)/$(1).txt HANDOFF_LEF_READBACK=$(HANDOFF_BAD_DIR)/$(1)_readback \
    > $(HANDOFF_BAD_DIR)/$(1).log 2>&1 && \
    grep -q '^FAIL $(2)' $(HANDOFF_BAD_DIR)/$(1).txt && echo "LEF check, $(1): failed as it should"

HANDOFF_NETLIST_EXPECT_FAIL = ! $(MAKE) --no-print-directory handoff_netlist_check \
    HANDOFF_NETLIST_CHECKED=$(HANDOFF_BAD_DIR)/$(1).v HANDOFF_NETLIST_CHECK=$(HANDOFF_BAD_DIR)/$(1).txt \
    > $(HANDOFF_BAD_DIR)/$(1)_check.log 2>&1 && \
    grep -A1 '^FAIL diodes' $(HANDOFF_BAD_DIR)/$(1).txt | grep -Eq '$(2)' && \
    grep -A1 '^FAIL spef' $(HANDOFF_BAD_DIR)/$(1).txt | grep -Eq '$(3)' && \
    echo "netlist check, $(1): failed as it should" && grep -A1 '^FAIL' $(HANDOFF_BAD_DIR)/$(1).txt

handoff_bad_inputs: $(HANDOFF_DIR)/uqrx.lef $(HANDOFF_MODEL_CORNERS:%=$(HANDOFF_WORK)/view_arcs_%.txt) \
                    $(HANDOFF_DIR)/uqrx.v $(HANDOFF_CELLS) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/uqrx_%.spef)
	rm -rf $(HANDOFF_BAD_DIR)
	python3 -B handoff/bad_netlists.py $(HANDOFF_DIR)/uqrx.v $(HANDOFF_BAD_DIR)
	$(call HANDOFF_NETLIST_EXPECT_FAIL,diode_dropped,is not added to the netlist,is not in the netlist)
	$(call HANDOFF_NETLIST_EXPECT_FAIL,diode_moved,diode_2 .* in the netlist,is on net .* in the SPEF)
	python3 -B handoff/bad_lefs.py $< $(HANDOFF_BAD_DIR)
	$(call HANDOFF_EXPECT_FAIL,shifted,GDS labels)
	$(call HANDOFF_EXPECT_FAIL,dropped,GDS labels)
	$(call HANDOFF_EXPECT_FAIL,supply,supply VDD)
	! python3 -B handoff/compare_arcs.py --corner mixed $(HANDOFF_WORK)/block_arcs_$(firstword $(HANDOFF_MODEL_CORNERS)).txt \
	    $(HANDOFF_WORK)/view_arcs_$(lastword $(HANDOFF_MODEL_CORNERS)).txt --tolerance-ps $(HANDOFF_ARC_TOLERANCE_PS) \
	    --source "bad input" --out $(HANDOFF_BAD_DIR)/arcs.txt > $(HANDOFF_BAD_DIR)/arcs.log 2>&1 && \
	    grep -q '^FAIL mixed' $(HANDOFF_BAD_DIR)/arcs.txt && echo "arc comparison, slow block against fast view: failed as it should"

# Gate-level and reset simulations
# The scan check reads the chains of the placed layout, whose netlist is
# written here from its database. SCAN_NETLIST names another netlist with
# the same chains, such as the routed one.
VERIF_DIR := build/verif
SCAN_LISTING := $(FLOW_RESULTS)/scan_chains.txt
SCAN_NETLIST ?= $(VERIF_DIR)/scan/uqrx_placed.v

.PHONY: scan_sim occ_sim reset_sim verif_bad_inputs

$(VERIF_DIR)/scan/uqrx_placed.v: $(FLOW_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(dir $@)
	rm -f $@
	LAYOUT_DB=$< NETLIST=$@ $(OPENROAD_EXE) -exit -no_init -threads 1 tests/scan/write_netlist.tcl \
	    > $(VERIF_DIR)/scan/netlist.log 2>&1 || (tail -20 $(VERIF_DIR)/scan/netlist.log; exit 1)
	test -f $@

scan_sim: $(SCAN_NETLIST)
	python3 -B tests/scan/scan_shift.py --simulate '$(RUN_SIMULATION)' --netlist $(SCAN_NETLIST) \
	    --listing $(SCAN_LISTING) --out $(VERIF_DIR)/scan

occ_sim: $(SYNTH_DIR)/uqrx.v
	python3 -B tests/occ/occ_sim.py --simulate '$(RUN_SIMULATION)' --netlist $< --out $(VERIF_DIR)/occ \
	    --table runs/occ_capture.txt

reset_sim:
	python3 -B tests/resets/reset_sim.py --simulate '$(RUN_SIMULATION)' --out $(VERIF_DIR)/resets

# Each check above must fail on its own bad input
verif_bad_inputs: $(SCAN_NETLIST)
	python3 -B tests/bad_inputs.py --simulate '$(RUN_SIMULATION)' --netlist $(SCAN_NETLIST) \
	    --listing $(SCAN_LISTING) --out $(VERIF_DIR)/bad_inputs

# Own layout checks
# Targets that the sign-off command does not measure. Each fails on a missed
# target or on a figure that it cannot find. CHECK_DB is the routed layout once
# it exists and the clock-tree layout until then.
CHECK_DIR := build/ownchecks
CHECK_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/4_cts.odb)
CHECK_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_1_floorplan.odb
CHECK_MODES := func shift capture
CHECK_CORNERS := slow fast
CHECK_THREADS := 2
CHECK_SESSION = CHECK_SRAM_VIEWS=$(FLOW_DIR)/macros PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
    $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS)

# The crossing table is a deliverable. It reads the routed layout alone and
# names that layout and the commit of the checkout, whose other changes, if
# any, it mentions. It is written here, and crossing_table copies it into
# runs/ when a run is recorded, so that a run leaves the checkout as it was.
CROSSING_DB ?= $(FLOW_RESULTS)/6_final.odb
CROSSING_TABLE ?= $(CHECK_DIR)/crossings.txt
LAYOUT_SOURCE ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . || echo ' with uncommitted changes')

# Parasitics of each corner
# A routed layout is extracted once per corner as sign-off and the hand-off
# SPEF extract it (Parasitics above): maximum RC at slow, minimum at fast, and
# the kit's via resistance. The SPEF is named by the database's path, so that
# two layouts checked into one folder never share one, and it is made again
# when the database is newer. Layouts of the stages before detailed routing
# are estimated in the session instead. CROSSING_SPEF names one SPEF that the
# crossing report reads at both corners in place of the extraction.
CHECK_LIB_slow := ss_100C_1v60
CHECK_LIB_fast := ff_n40C_1v95
CHECK_SPEF_DIR = $(CHECK_DIR)/parasitics
CHECK_SPEF = $(CHECK_SPEF_DIR)/$(notdir $(basename $(1)))_$(shell echo $(abspath $(1)) | sha256sum | cut -c1-8)_$(2).spef
CHECK_UNROUTED := 1_% 2_% 3_% 4_% 5_1_%
check_routed = $(if $(filter $(CHECK_UNROUTED),$(notdir $(1))),,yes)
CHECK_EXTRACT = $(if $(call check_routed,$(1)),\
    $(MAKE) --no-print-directory -j $(words $(CHECK_CORNERS)) $(foreach corner,$(CHECK_CORNERS),$(call CHECK_SPEF,$(1),$(corner))))
CHECK_SPEF_ENV = $(if $(call check_routed,$(1)),CHECK_SPEF=$(call CHECK_SPEF,$(1),$(2)))
CROSSING_SPEF ?=

define CHECK_EXTRACTION
$(call CHECK_SPEF,$(1),$(2)): $(wildcard $(1)) $(call stamp,handoff/extract.tcl)
	@test -f $(1) || { echo "FAIL: no layout database $(1)"; exit 1; }
	mkdir -p $$(dir $$@)
	rm -f $$@ $$@.part
	start=$$$$(date +%s); \
	HANDOFF_DB=$(1) HANDOFF_RC_RULES=$(call HANDOFF_RC_RULES,$(CHECK_LIB_$(2))) HANDOFF_VIA_LEF=$(HANDOFF_VIA_LEF) \
	HANDOFF_SPEF=$$@.part PDK_ROOT=$(PDK_ROOT) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) handoff/extract.tcl \
	    > $$(@:.spef=.log) 2>&1 || { rm -f $$@.part; tail -20 $$(@:.spef=.log); echo "FAIL: extraction of $(1) at $(2)"; exit 1; }; \
	echo "extracted $(1) at $(2) in $$$$(( $$$$(date +%s) - start )) s: $$@"
	mv $$@.part $$@
endef

$(foreach database,$(sort $(CHECK_DB) $(CROSSING_DB)),$(foreach corner,$(CHECK_CORNERS),\
    $(eval $(call CHECK_EXTRACTION,$(database),$(corner)))))

.PHONY: check_parasitics

check_parasitics:
	$(call CHECK_EXTRACT,$(CHECK_DB))

.PHONY: own_checks clock_targets crossing_report crossing_table sram_distance outline own_checks_bad_inputs \
        check_placed_bad_inputs

own_checks: clock_targets crossing_report sram_distance outline

# The latest clock path of each domain at ss, stage by stage, in func and
# shift. A report, not a check: the targets are judged by clock_targets.
.PHONY: clock_paths

clock_paths:
	$(call CHECK_EXTRACT,$(CHECK_DB))
	rm -rf $(CHECK_DIR)/clock_paths
	mkdir -p $(CHECK_DIR)/clock_paths
	$(foreach mode,func shift,\
	CHECK_DB=$(CHECK_DB) $(call CHECK_SPEF_ENV,$(CHECK_DB),slow) CHECK_MODE=$(mode) CHECK_CORNER=slow \
	CHECK_FIGURES=$(CHECK_DIR)/clock_paths/$(mode)_slow.txt $(CHECK_SESSION) scripts/clock_paths.tcl \
	    > $(CHECK_DIR)/clock_paths/$(mode)_slow.log 2>&1 || { tail -3 $(CHECK_DIR)/clock_paths/$(mode)_slow.log; exit 1; };)

# scan_en and scan_clk from their pins to the mux selects and inputs and to
# the scan enables and their clock pins, in shift mode at both corners. A
# report for the integration notes: the window is timed at sign-off. The
# eight scan flops of least margin at each corner also go to a list of their
# own, which the controller simulation probes.
.PHONY: scan_enable_paths

scan_enable_paths:
	$(call CHECK_EXTRACT,$(CHECK_DB))
	rm -rf $(CHECK_DIR)/scan_enable_paths
	mkdir -p $(CHECK_DIR)/scan_enable_paths
	$(foreach corner,$(CHECK_CORNERS),\
	CHECK_DB=$(CHECK_DB) $(call CHECK_SPEF_ENV,$(CHECK_DB),$(corner)) CHECK_MODE=shift CHECK_CORNER=$(corner) \
	CHECK_FIGURES=$(CHECK_DIR)/scan_enable_paths/$(corner).txt CHECK_FLOPS=$(CHECK_DIR)/scan_enable_paths/$(corner)_flops.txt \
	$(CHECK_SESSION) scripts/scan_enable_paths.tcl \
	    > $(CHECK_DIR)/scan_enable_paths/$(corner).log 2>&1 || { tail -3 $(CHECK_DIR)/scan_enable_paths/$(corner).log; exit 1; };)
	cat $(CHECK_CORNERS:%=$(CHECK_DIR)/scan_enable_paths/%.txt)

# Clock targets
# Two sessions of a mode and corner run at once. A session that fails leaves
# no figures, which the judge then fails on. A miss is pending when its key,
# such as clock_insertion_clk_sys_shift_slow or scan_port_spread_slow,
# matches a row of PENDING whose key has no colon, and such a row with
# nothing failing under it fails. The tap listing goes to taps.txt.
CLOCK_TARGET_FIGURES = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_targets/$(mode)_$(corner).txt))

$(CHECK_DIR)/clock_targets/%.txt:
	CHECK_DB=$(CHECK_DB) $(call CHECK_SPEF_ENV,$(CHECK_DB),$(lastword $(subst _, ,$*))) \
	CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	CHECK_FIGURES=$@ $(CHECK_SESSION) scripts/clock_targets.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

clock_targets:
	$(call CHECK_EXTRACT,$(CHECK_DB))
	rm -rf $(CHECK_DIR)/clock_targets
	mkdir -p $(CHECK_DIR)/clock_targets
	-$(MAKE) --no-print-directory -k -j 2 $(CLOCK_TARGET_FIGURES)
	python3 -B scripts/own_checks.py --target $@ --out $(CHECK_DIR)/clock_targets.txt clock_targets \
	    --figures $(CHECK_DIR)/clock_targets --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) --pending $(PENDING) \
	    --taps $(CHECK_DIR)/clock_targets/taps.txt

crossing_report:
	$(if $(CROSSING_SPEF),,$(call CHECK_EXTRACT,$(CROSSING_DB)))
	rm -rf $(CHECK_DIR)/crossings
	mkdir -p $(CHECK_DIR)/crossings
	$(foreach corner,$(CHECK_CORNERS),\
	CHECK_DB=$(CROSSING_DB) $(if $(CROSSING_SPEF),CHECK_SPEF=$(CROSSING_SPEF),$(call CHECK_SPEF_ENV,$(CROSSING_DB),$(corner))) \
	CHECK_MODE=func CHECK_CORNER=$(corner) \
	CHECK_FIGURES=$(CHECK_DIR)/crossings/$(corner).txt $(CHECK_SESSION) scripts/crossings.tcl \
	    > $(CHECK_DIR)/crossings/$(corner).log 2>&1 || tail -3 $(CHECK_DIR)/crossings/$(corner).log;)
	python3 -B scripts/own_checks.py --target $@ --out $(CROSSING_TABLE) crossing_report \
	    --figures $(CHECK_DIR)/crossings --corners $(CHECK_CORNERS) --source "$(LAYOUT_SOURCE)"

# CROSSING_RUN names the run in the copy's first line, such as "run 18".
crossing_table:
	test -n "$(CROSSING_RUN)" || { echo "FAIL: name the run, as in make crossing_table CROSSING_RUN='run 18'"; exit 1; }
	test -f $(CROSSING_TABLE) || { echo "FAIL: no $(CROSSING_TABLE), which make crossing_report writes"; exit 1; }
	{ echo "Written by scripts/own_checks.py via make crossing_report in $(CROSSING_RUN), copied by make crossing_table"; \
	  echo; cat $(CROSSING_TABLE); } > runs/crossings.txt

sram_distance:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/sram_distance.figures
	CHECK_DB=$(CHECK_DB) CHECK_FIGURES=$(CHECK_DIR)/sram_distance.figures $(CHECK_SESSION) scripts/sram_distance.tcl \
	    > $(CHECK_DIR)/sram_distance.log 2>&1 || tail -3 $(CHECK_DIR)/sram_distance.log
	python3 -B scripts/own_checks.py --target $@ --out $(CHECK_DIR)/sram_distance.txt sram_distance \
	    --figures $(CHECK_DIR)/sram_distance.figures

outline:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/outline_layout.figures $(CHECK_DIR)/outline_floorplan.figures
	CHECK_DB=$(CHECK_DB) CHECK_FIGURES=$(CHECK_DIR)/outline_layout.figures $(CHECK_SESSION) scripts/outline.tcl \
	    > $(CHECK_DIR)/outline_layout.log 2>&1 || tail -3 $(CHECK_DIR)/outline_layout.log
	CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_FIGURES=$(CHECK_DIR)/outline_floorplan.figures $(CHECK_SESSION) scripts/outline.tcl \
	    > $(CHECK_DIR)/outline_floorplan.log 2>&1 || tail -3 $(CHECK_DIR)/outline_floorplan.log
	python3 -B scripts/own_checks.py --target $@ --out $(CHECK_DIR)/outline.txt outline \
	    --layout $(CHECK_DIR)/outline_layout.figures --floorplan $(CHECK_DIR)/outline_floorplan.figures

# Each own check must fail on its own bad input: a missing layout, one
# without tree or chains, registers moved away, a die a fifth wider and a
# routed layout whose wires have 2,000 times their resistance (a hundred times
# was not enough on the layout of run 5). Moving
# cells of a routed layout leaves its wires, and so its timing, as they were,
# which is why the crossing report gets the resistive one, with its SPEF named
# in place of the extraction. The clock targets also get a layout in which
# one clk_sys tap's delay cell is swapped for the slowest one (about 0.5 ns
# more at ss), extracted as any other, which must miss insertion with that
# tap the latest, and a pending list with a row under which nothing fails.
# The routed check
# gets copies of the flow's reports with one router violation, with hold
# missed in every path group, without the finish report, and with that report
# cut short.
CHECK_BAD_DIR := $(CHECK_DIR)/bad
EXPECT_FAIL = ! $(MAKE) --no-print-directory CHECK_DIR=$(CHECK_BAD_DIR) $(1) > $(CHECK_BAD_DIR)/$(2).log 2>&1 && \
    grep -q FAIL $(CHECK_BAD_DIR)/$(2).log && echo "$(2): failed as it should"

own_checks_bad_inputs:
	rm -rf $(CHECK_BAD_DIR)
	mkdir -p $(CHECK_BAD_DIR)
	CHECK_BAD=moved CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECK_BAD_DIR)/moved.odb $(CHECK_SESSION) scripts/bad_layouts.tcl \
	    > $(CHECK_BAD_DIR)/moved_layout.log 2>&1
	CHECK_BAD=outline CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_BAD_DB=$(CHECK_BAD_DIR)/outline.odb $(CHECK_SESSION) \
	    scripts/bad_layouts.tcl > $(CHECK_BAD_DIR)/outline_layout.log 2>&1
	CHECK_BAD=tap CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECK_BAD_DIR)/tap.odb $(CHECK_SESSION) scripts/bad_layouts.tcl \
	    > $(CHECK_BAD_DIR)/tap_layout.log 2>&1
	$(call EXPECT_FAIL,clock_targets CHECK_DB=$(CHECK_BAD_DIR)/missing.odb,clock_targets_missing)
	$(call EXPECT_FAIL,clock_targets CHECK_DB=$(CHECK_FLOORPLAN_DB),clock_targets_floorplan)
	ln -s $(abspath $(CROSSING_DB)) $(CHECK_BAD_DIR)/resistive.odb
	awk '/^\*RES/ { inside = 1 } /^\*END/ { inside = 0 } inside && NF == 4 { $$4 *= 2000 } { print }' \
	    $(basename $(CROSSING_DB)).spef > $(CHECK_BAD_DIR)/resistive.spef
	$(call EXPECT_FAIL,crossing_report CROSSING_DB=$(CHECK_BAD_DIR)/resistive.odb CROSSING_SPEF=$(CHECK_BAD_DIR)/resistive.spef \
	    CROSSING_TABLE=$(CHECK_BAD_DIR)/crossings.txt,crossing_report_resistive)
	tap=$$(sed -n 's/^delayed tap //p' $(CHECK_BAD_DIR)/tap_layout.log); log=$(CHECK_BAD_DIR)/clock_targets_tap.log; \
	: > $(CHECK_BAD_DIR)/no_pending; \
	test -n "$$tap" && ! $(MAKE) --no-print-directory CHECK_DIR=$(CHECK_BAD_DIR) clock_targets CHECK_DB=$(CHECK_BAD_DIR)/tap.odb \
	    PENDING=$(CHECK_BAD_DIR)/no_pending \
	    > $$log 2>&1 && grep '^FAIL: clock_insertion_clk_sys_func_slow: ' $$log && \
	grep -E "^func +slow +clk_sys +[0-9]+ +[0-9]+ +[0-9]+ +[0-9.]+ +\S+ +[0-9.]+ +$$tap " $$log && \
	echo "clock_targets_tap, clk_sys tap $$tap delayed: failed as it should"
	printf 'clock_insertion_clk_smp_func_fast  A row under which nothing fails.\n' > $(CHECK_BAD_DIR)/pending_stale
	log=$(CHECK_BAD_DIR)/clock_targets_stale.log; \
	! $(MAKE) --no-print-directory CHECK_DIR=$(CHECK_BAD_DIR) clock_targets PENDING=$(CHECK_BAD_DIR)/pending_stale > $$log 2>&1 && \
	grep '^FAIL: pending row clock_insertion_clk_smp_func_fast .*: nothing fails under it' $$log && \
	echo "clock_targets_stale, pending row with nothing under it: failed as it should"
	$(call EXPECT_FAIL,sram_distance CHECK_DB=$(CHECK_BAD_DIR)/moved.odb,sram_distance_moved)
	$(call EXPECT_FAIL,outline CHECK_DB=$(CHECK_BAD_DIR)/outline.odb CHECK_FLOORPLAN_DB=$(CHECK_BAD_DIR)/outline.odb,outline_wide)
	for case in marker hold missing cut; do \
	    mkdir -p $(CHECK_BAD_DIR)/$$case && \
	    cp $(ROUTED_LOGS)/5_2_route.log $(ROUTED_REPORTS)/5_route_drc.rpt $(ROUTED_REPORTS)/6_finish.rpt \
	        $(ROUTED_REPORTS)/6_finish_summary.rpt $(CHECK_BAD_DIR)/$$case || exit 1; \
	done
	printf 'violation type: Metal Spacing\n\tbbox = (10.0, 10.0) - (10.1, 10.1) on Layer met2\n' >> $(CHECK_BAD_DIR)/marker/5_route_drc.rpt
	markers=$$(grep -c '^violation type:' $(CHECK_BAD_DIR)/marker/5_route_drc.rpt); \
	echo "[INFO DRT-0199]   Number of violations = $$markers." >> $(CHECK_BAD_DIR)/marker/5_2_route.log && \
	sed -i "s/^router DRC violations: .*/router DRC violations: $$markers/" $(CHECK_BAD_DIR)/marker/6_finish_summary.rpt
	awk '/report_checks -path_delay min$$/ { inside = 1 } /^=+$$/ { inside = 0 } \
	    inside && / slack \((MET|VIOLATED)\)/ { $$0 = "                                 -0.05   slack (VIOLATED)" } { print }' \
	    $(ROUTED_REPORTS)/6_finish.rpt > $(CHECK_BAD_DIR)/hold/6_finish.rpt
	rm $(CHECK_BAD_DIR)/missing/6_finish.rpt
	sed '/report_checks -path_delay max$$/q' $(ROUTED_REPORTS)/6_finish.rpt > $(CHECK_BAD_DIR)/cut/6_finish.rpt
	$(call EXPECT_FAIL,check_routed ROUTED_REPORTS=$(CHECK_BAD_DIR)/marker ROUTED_LOGS=$(CHECK_BAD_DIR)/marker,check_routed_marker)
	$(call EXPECT_FAIL,check_routed ROUTED_REPORTS=$(CHECK_BAD_DIR)/hold ROUTED_LOGS=$(CHECK_BAD_DIR)/hold,check_routed_hold)
	$(call EXPECT_FAIL,check_routed ROUTED_REPORTS=$(CHECK_BAD_DIR)/missing ROUTED_LOGS=$(CHECK_BAD_DIR)/missing,check_routed_missing)
	$(call EXPECT_FAIL,check_routed ROUTED_REPORTS=$(CHECK_BAD_DIR)/cut ROUTED_LOGS=$(CHECK_BAD_DIR)/cut,check_routed_cut)

# The placed check must fail on a copy of the placed DEF in which the port
# register of host_rx_data[1] stands 1 mm farther from its pin.
PLACED_BAD_DIR = $(CHECK_DIR)/bad_placed

check_placed_bad_inputs: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_1_floorplan.def
	rm -rf $(PLACED_BAD_DIR)
	mkdir -p $(PLACED_BAD_DIR)
	python3 -B scripts/bad_placement.py $< $(PLACED_BAD_DIR)/moved.def --port 'host_rx_data[1]' --distance-um 1000
	! python3 -B scripts/check_placed.py --placed $(PLACED_BAD_DIR)/moved.def > $(PLACED_BAD_DIR)/moved.log 2>&1 && \
	    grep '^FAIL port register .* of host_rx_data\[1\] stands' $(PLACED_BAD_DIR)/moved.log && \
	    echo "check_placed, port register of host_rx_data[1] moved 1 mm: failed as it should"

# Hand-off constraints and controller simulation
# Each mode and corner gets an SDC that stands alone at the chip. It is
# written from the project's SDC with the insertion delays of the routed
# layout as numbers, and is then read alone on the hand-off netlist. The
# parasitics of a corner, named by HANDOFF_SPEF_ss and HANDOFF_SPEF_ff, are the
# hand-off SPEF of that corner, extracted as sign-off does. Any message of the
# read fails the check, and so the flow's netlist, which leaves out the
# antenna diodes that the SPEF names, is one of its bad inputs.
HANDOFF_DIR ?= build/handoff
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/uqrx.v
HANDOFF_SPEF_ss ?= $(HANDOFF_DIR)/uqrx_ss_100C_1v60.spef
HANDOFF_SPEF_ff ?= $(HANDOFF_DIR)/uqrx_ff_n40C_1v95.spef
HANDOFF_SDC_MODES := func shift capture
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_THREADS := 3
HANDOFF_TIMER = $(OPENROAD_EXE)
# The check reads each file back in OpenSTA, as tools/README.rst explains.
HANDOFF_SDC_READER := sta
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(HANDOFF_SDC_DIR)/uqrx_$(mode)_$(corner).sdc))

.PHONY: handoff_sdc handoff_occ_sim

handoff_sdc:
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_THREADS) $(HANDOFF_SDC_FILES)
	cat $(HANDOFF_SDC_FILES:.sdc=.insertion) > $(HANDOFF_SDC_DIR)/insertion.txt
	PDK_ROOT=$(PDK_ROOT) python3 -B constraints/handoff/check_sdc.py $(HANDOFF_SDC_FILES) --timer $(HANDOFF_SDC_READER) \
	    --netlist $(HANDOFF_NETLIST) --sram-views $(FLOW_DIR)/macros --threads $(HANDOFF_SDC_THREADS) \
	    --spef ss $(HANDOFF_SPEF_ss) --spef ff $(HANDOFF_SPEF_ff) \
	    --out $(HANDOFF_SDC_DIR)/check --summary $(HANDOFF_SDC_DIR)/check.txt \
	    --bad-inputs --bad-netlist $(HANDOFF_RESULTS)/6_final.v

# The SRAM views are read where the flow left them, and are no prerequisite,
# since remaking them would make the whole flow out of date.
.SECONDEXPANSION:
$(HANDOFF_SDC_DIR)/uqrx_%.sdc: $(HANDOFF_NETLIST) $$(HANDOFF_SPEF_$$(lastword $$(subst _, ,$$*))) \
                               $(call stamp,constraints/handoff/write_sdc.tcl) $(call stamp,$(wildcard constraints/*.sdc))
	mkdir -p $(dir $@)
	rm -f $@
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF_$(lastword $(subst _, ,$*))) \
	HANDOFF_SRAM_VIEWS=$(FLOW_DIR)/macros HANDOFF_SDC=$@ HANDOFF_FIGURES=$(@:.sdc=.insertion) PDK_ROOT=$(PDK_ROOT) \
	$(HANDOFF_TIMER) -no_init -threads 1 -exit constraints/handoff/write_sdc.tcl > $(@:.sdc=.log) 2>&1 || \
	    (tail -20 $(@:.sdc=.log); exit 1)
	test -f $@

# The controller simulation runs on the routed netlist three times: without
# delays, and with the delays that the timer writes from the parasitics of
# each corner. scan_en changes at both edges of its window, which the bench
# reads from constraints/scan_enable.sdc. The runs with delays also check the
# scan enables of the flops that scan_enable_paths lists for their corner. The
# result goes to the hand-off only when every run passes and every bad input
# fails for its reason. The bad inputs are a copy whose mux selects arrive
# 30 ns late, one whose listed scan enables arrive 50 ns late, and one run for
# each change of HANDOFF_OCC_CASES, moved the given ns outside its edge of the
# window at the corner named with it.
HANDOFF_OCC_DIR := $(HANDOFF_DIR)/occ
HANDOFF_OCC = python3 -B tests/occ/occ_sim.py --simulate '$(RUN_SIMULATION)' --netlist $(HANDOFF_NETLIST) \
    --name "routed netlist" --target handoff_occ_sim
HANDOFF_OCC_CASES ?= rise_early:ff:1.0 rise_late:ss:2.0 fall_early:ff:1.0 fall_late:ss:2.0
HANDOFF_OCC_FLOPS_ss ?= $(CHECK_DIR)/scan_enable_paths/slow_flops.txt
HANDOFF_OCC_FLOPS_ff ?= $(CHECK_DIR)/scan_enable_paths/fast_flops.txt

$(HANDOFF_OCC_DIR)/uqrx_%.sdf: $(HANDOFF_NETLIST) $$(HANDOFF_SPEF_$$*) $(call stamp,tests/occ/write_sdf.tcl)
	mkdir -p $(dir $@)
	rm -f $@
	SDF_CORNER=$* SDF_NETLIST=$(HANDOFF_NETLIST) SDF_SPEF=$(HANDOFF_SPEF_$*) SDF_SRAM_VIEWS=$(FLOW_DIR)/macros \
	SDF_FILE=$@ PDK_ROOT=$(PDK_ROOT) $(HANDOFF_TIMER) -no_init -threads 1 -exit tests/occ/write_sdf.tcl \
	    > $(@:.sdf=.log) 2>&1 || (tail -20 $(@:.sdf=.log); exit 1)
	test -f $@

handoff_occ_sim:
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_THREADS) $(HANDOFF_SDC_CORNERS:%=$(HANDOFF_OCC_DIR)/uqrx_%.sdf)
	$(MAKE) --no-print-directory scan_enable_paths
	rm -f $(HANDOFF_DIR)/occ_capture.txt $(HANDOFF_OCC_DIR)/*.txt
	failed=""; $(foreach corner,$(HANDOFF_SDC_CORNERS),flops_$(corner)=$(HANDOFF_OCC_FLOPS_$(corner));) \
	$(HANDOFF_OCC) --out $(HANDOFF_OCC_DIR)/zero_delay --table $(HANDOFF_OCC_DIR)/zero_delay.txt || failed="$$failed zero_delay"; \
	for corner in $(HANDOFF_SDC_CORNERS); do \
	    eval flops=\$$flops_$$corner; \
	    $(HANDOFF_OCC) --sdf $(HANDOFF_OCC_DIR)/uqrx_$$corner.sdf --flops $$flops --out $(HANDOFF_OCC_DIR)/$$corner \
	        --table $(HANDOFF_OCC_DIR)/$$corner.txt || failed="$$failed $$corner"; \
	done; \
	$(HANDOFF_OCC) --sdf $(HANDOFF_OCC_DIR)/uqrx_$(firstword $(HANDOFF_SDC_CORNERS)).sdf --late-select 30 \
	    --flops $(HANDOFF_OCC_FLOPS_$(firstword $(HANDOFF_SDC_CORNERS))) \
	    --out $(HANDOFF_OCC_DIR)/late_select > $(HANDOFF_OCC_DIR)/late_select.log 2>&1 && failed="$$failed late_select"; \
	if grep -Eq '^occ: u_occ_s(mp|ys): (high for .* under|extra edges|capture [0-9]+ has)' $(HANDOFF_OCC_DIR)/late_select.log; then \
	    echo "late mux select: failed as it should"; grep -E '^occ: u_occ_s(mp|ys): (high for|extra edges|capture [0-9]+ has)' $(HANDOFF_OCC_DIR)/late_select.log; \
	else \
	    echo "late mux select: FAIL, not caught"; tail -5 $(HANDOFF_OCC_DIR)/late_select.log; failed="$$failed late_select"; \
	fi; \
	log=$(HANDOFF_OCC_DIR)/late_scan_enables.log; \
	$(HANDOFF_OCC) --sdf $(HANDOFF_OCC_DIR)/uqrx_$(firstword $(HANDOFF_SDC_CORNERS)).sdf --late-scan-enables 50 \
	    --flops $(HANDOFF_OCC_FLOPS_$(firstword $(HANDOFF_SDC_CORNERS))) \
	    --out $(HANDOFF_OCC_DIR)/late_scan_enables > $$log 2>&1 && failed="$$failed late_scan_enables"; \
	if grep -Eq '^occ: scan enable late at .*: scan_en rises' $$log && grep -Eq '^occ: scan enable late at .*: scan_en falls' $$log; then \
	    echo "late scan enables: failed as it should"; grep -Em1 '^occ: scan enable late at .*: scan_en rises' $$log; \
	    grep -Em1 '^occ: scan enable late at .*: scan_en falls' $$log; \
	else \
	    echo "late scan enables: FAIL, not caught"; tail -5 $$log; failed="$$failed late_scan_enables"; \
	fi; \
	for item in $(HANDOFF_OCC_CASES); do \
	    name=$${item%%:*}; rest=$${item#*:}; corner=$${rest%%:*}; outside=$${rest#*:}; log=$(HANDOFF_OCC_DIR)/$$name.log; \
	    eval flops=\$$flops_$$corner; \
	    case $$name in \
	        rise_early) hazard='extra edges';; \
	        fall_late) hazard='extra edges|scan enable late';; \
	        rise_late) hazard='short high phase|missing edges|scan enable late';; \
	        fall_early) hazard='short high phase|missing edges';; \
	        *) hazard='no hazard of its own';; \
	    esac; \
	    if ! $(HANDOFF_OCC) --sdf $(HANDOFF_OCC_DIR)/uqrx_$$corner.sdf --flops $$flops --case $$name --outside $$outside \
	            --out $(HANDOFF_OCC_DIR)/$$name > $$log 2>&1 && grep -Eq "^occ: $$name, .*($$hazard) \(" $$log; then \
	        echo "scan_en $$name $$outside ns outside at $$corner: failed as it should"; grep -E "^occ: $$name, " $$log; \
	    else \
	        echo "scan_en $$name $$outside ns outside at $$corner: FAIL, not caught"; grep -E "^occ: $$name, |^clock controllers" $$log; \
	        failed="$$failed $$name"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "handoff_occ_sim: FAIL:$$failed"; exit 1; }
	cat $(HANDOFF_OCC_DIR)/zero_delay.txt $(HANDOFF_SDC_CORNERS:%=$(HANDOFF_OCC_DIR)/%.txt) > $(HANDOFF_DIR)/occ_capture.txt
	@echo "handoff_occ_sim: pass, written $(HANDOFF_DIR)/occ_capture.txt"

# Sweep of one bad case for the records, on the SDF and the list of scan flops
# that handoff_occ_sim wrote. The change moves outward from its edge of the
# window in 0.1 ns steps until a run fails at it. Sweeps of different cases or
# corners can run at once, each in its own folder.
HANDOFF_OCC_SWEEP_CASE ?= rise_late
HANDOFF_OCC_SWEEP_CORNER ?= ss
HANDOFF_OCC_SWEEP_FROM ?= 0
HANDOFF_OCC_SWEEP_TO ?= 10

.PHONY: handoff_occ_sweep

handoff_occ_sweep:
	$(HANDOFF_OCC) --sdf $(HANDOFF_OCC_DIR)/uqrx_$(HANDOFF_OCC_SWEEP_CORNER).sdf --case $(HANDOFF_OCC_SWEEP_CASE) \
	    --flops $(HANDOFF_OCC_FLOPS_$(HANDOFF_OCC_SWEEP_CORNER)) \
	    --sweep-from $(HANDOFF_OCC_SWEEP_FROM) --sweep-to $(HANDOFF_OCC_SWEEP_TO) \
	    --out $(HANDOFF_OCC_DIR)/sweep_$(HANDOFF_OCC_SWEEP_CASE)_$(HANDOFF_OCC_SWEEP_CORNER)

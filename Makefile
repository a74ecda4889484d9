SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS ?= 8
# The flow's stages run at a fixed thread count for each level, so that a
# rerun repeats its database exactly whatever THREADS is: the counts of the
# clean rebuild.
TILE_THREADS ?= 8
TOP_THREADS ?= 13
stage_threads = $(if $(filter tile,$(1)),$(TILE_THREADS),$(TOP_THREADS))
BUILD := build

# the tile database that the top's views come from, 3_place or 6_final
ABSTRACT_SOURCE ?= 6_final

TILE := brookite_tile
TOP := brookite_dpd

TILE_RTL := $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(TILE_RTL)
COMMON_TCL := flow/common/open.tcl flow/common/views.tcl flow/common/constraints.tcl

.PHONY: all flow FORCE
all: flow

# every flow result from the committed files
flow: tile-gds tile-abstract top-gds

# Each stage depends on a stamp holding the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage reruns on a change of
# content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# a failed stage prints the end of its log, so that a CI record shows why
log_tail = if [ $$$$status != 0 ]; then echo "$(1) ends:" >&2; tail -n 25 $(1) >&2; fi

# Synthesis by ORFS, one level at a time. Its two goals run one after the
# other: under a parallel make (CI runs its checks with -j) ORFS would start
# do-yosys before do-yosys-canonicalize has written its RTLIL.

# $(1) level, $(2) design, $(3) RTL
define synthesis
$(BUILD)/$(2)/stamps/synth.sha: STAMP_EXTRA = MULTS_PER_TILE=$(MULTS_PER_TILE)
$(BUILD)/$(2)/stamps/synth.sha: FORCE $(3) $(wildcard flow/$(1)/config.mk flow/$(1)/synth_*.tcl) constraints/$(2).func.sdc
	$$(stamp)

$(BUILD)/$(2)/1_synth.v: $(BUILD)/$(2)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(2)/logs
	start=$$$$(date +%s); status=0; \
	: > $(BUILD)/$(2)/logs/1_synth.log; \
	for goal in do-yosys-canonicalize do-yosys; do \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(THREADS) \
	    $(if $(MULTS_PER_TILE),MULTS_PER_TILE=$(MULTS_PER_TILE)) \
	    RESULTS_DIR=$(CURDIR)/$(BUILD)/$(2)/orfs/results LOG_DIR=$(CURDIR)/$(BUILD)/$(2)/orfs/logs \
	    REPORTS_DIR=$(CURDIR)/$(BUILD)/$(2)/orfs/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(2)/orfs/objects \
	    $$$$goal >> $(BUILD)/$(2)/logs/1_synth.log 2>&1 || { status=$$$$?; break; }; \
	done; \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s $(THREADS) threads $$$$(git rev-parse --short HEAD 2>/dev/null)" >> $(BUILD)/$(2)/stage_times.txt; \
	$(call log_tail,$(BUILD)/$(2)/logs/1_synth.log); \
	exit $$$$status
	cp $(BUILD)/$(2)/orfs/results/1_2_yosys.v $$@
	@mkdir -p $(BUILD)/$(2)/reports
	cp $(BUILD)/$(2)/orfs/reports/synth_stat.txt $(BUILD)/$(2)/reports/synth_stat.txt
endef

# one stage of the project's own flow
# $(1) level, $(2) design, $(3) output, $(4) script, $(5) inputs
define stage
$(BUILD)/$(2)/stamps/$(3).sha: FORCE $(5) $(4) flow/$(1)/settings.tcl $(COMMON_TCL) $(wildcard constraints/$(2).*.sdc)
	$$(stamp)

$(BUILD)/$(2)/$(3).odb: $(BUILD)/$(2)/stamps/$(3).sha
	@mkdir -p $(BUILD)/$(2)/logs
	start=$$$$(date +%s); \
	LEVEL=$(1) THREADS=$(call stage_threads,$(1)) STAGE=$(3) STAGE_SOURCE=$(firstword $(5)) openroad -no_init -threads $(call stage_threads,$(1)) -exit $(4) 2>&1 | tee $(BUILD)/$(2)/logs/$(3).log > /dev/null; \
	status=$$$$?; \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s $(call stage_threads,$(1)) threads $$$$(git rev-parse --short HEAD 2>/dev/null)" >> $(BUILD)/$(2)/stage_times.txt; \
	$(call log_tail,$(BUILD)/$(2)/logs/$(3).log); \
	exit $$$$status
	@test -f $$@
endef

# stream-out by KLayout with the platform's layer setup. The technology
# file names its LEFs relative to the DEF's folder, so it is made beside the
# DEF; from elsewhere the stream loses its vias with only a warning.
# $(1) design, $(2) macro LEFs, $(3) macro streams
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define stream
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(3)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(2)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(3)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(BUILD)/$(1)/logs/6_gds.log > /dev/null
endef

TILE_VIEWS := $(addprefix $(BUILD)/$(TILE)/views/$(TILE),.lef _slow.lib _typ.lib _fast.lib)
# the scripts that each late stage sources
CTS_TCL := flow/common/clock_balance.tcl flow/common/fence_members.tcl flow/common/check_supplies.tcl flow/common/report_stage.tcl flow/common/rebuffer_chains.tcl flow/common/wire_corners.tcl
GROUTE_TCL := flow/common/route_setup.tcl flow/common/wire_corners.tcl flow/common/fence_members.tcl
GROUTE_REPAIR_TCL := $(GROUTE_TCL) flow/common/antenna_repair.tcl flow/common/check_supplies.tcl flow/common/rebuffer_chains.tcl flow/common/report_stage.tcl
ROUTE_TCL := flow/common/antenna_repair.tcl flow/common/fence_members.tcl flow/common/report_stage.tcl
FINAL_TCL := flow/common/check_supplies.tcl flow/common/report_stage.tcl

$(eval $(call synthesis,tile,$(TILE),$(TILE_RTL)))
$(eval $(call stage,tile,$(TILE),2_floorplan,flow/tile/floorplan.tcl,$(BUILD)/$(TILE)/1_synth.v))
$(eval $(call stage,tile,$(TILE),2_scan,flow/common/scan_swap.tcl,$(BUILD)/$(TILE)/2_floorplan.odb))
$(eval $(call stage,tile,$(TILE),2_pdn,flow/tile/pdn.tcl,$(BUILD)/$(TILE)/2_scan.odb flow/common/check_supplies.tcl))
$(eval $(call stage,tile,$(TILE),3_gplace,flow/common/global_place.tcl,$(BUILD)/$(TILE)/2_pdn.odb))
$(eval $(call stage,tile,$(TILE),3_scan,flow/common/scan_stitch.tcl,$(BUILD)/$(TILE)/3_gplace.odb))
$(eval $(call stage,tile,$(TILE),3_place,flow/common/place.tcl,$(BUILD)/$(TILE)/3_scan.odb flow/common/fence_members.tcl flow/common/rebuffer_chains.tcl flow/common/check_supplies.tcl flow/common/report_timing.tcl))
$(eval $(call stage,tile,$(TILE),4_cts,flow/common/cts.tcl,$(BUILD)/$(TILE)/3_place.odb $(CTS_TCL)))
$(eval $(call stage,tile,$(TILE),5_1_groute,flow/common/global_route.tcl,$(BUILD)/$(TILE)/4_cts.odb $(GROUTE_TCL)))
$(eval $(call stage,tile,$(TILE),5_groute,flow/common/global_route_repair.tcl,$(BUILD)/$(TILE)/5_1_groute.odb $(GROUTE_REPAIR_TCL)))
$(eval $(call stage,tile,$(TILE),5_route,flow/common/detail_route.tcl,$(BUILD)/$(TILE)/5_groute.odb $(ROUTE_TCL)))
$(eval $(call stage,tile,$(TILE),6_final,flow/common/final.tcl,$(BUILD)/$(TILE)/5_route.odb $(FINAL_TCL)))
$(eval $(call stream,$(TILE),))

$(eval $(call synthesis,top,$(TOP),$(TOP_RTL)))
$(eval $(call stage,top,$(TOP),2_floorplan,flow/top/floorplan.tcl,$(BUILD)/$(TOP)/1_synth.v flow/top/pins.txt $(TILE_VIEWS)))
$(eval $(call stage,top,$(TOP),2_scan,flow/common/scan_swap.tcl,$(BUILD)/$(TOP)/2_floorplan.odb))
$(eval $(call stage,top,$(TOP),2_pdn,flow/top/pdn.tcl,$(BUILD)/$(TOP)/2_scan.odb flow/common/check_supplies.tcl))
$(eval $(call stage,top,$(TOP),3_gplace,flow/common/global_place.tcl,$(BUILD)/$(TOP)/2_pdn.odb flow/top/bank_fences.tcl))
$(eval $(call stage,top,$(TOP),3_scan,flow/common/scan_stitch.tcl,$(BUILD)/$(TOP)/3_gplace.odb $(BUILD)/$(TILE)/reports/scan_chains.txt))
$(eval $(call stage,top,$(TOP),3_place,flow/common/place.tcl,$(BUILD)/$(TOP)/3_scan.odb $(TILE_VIEWS) flow/common/fence_members.tcl flow/common/rebuffer_chains.tcl flow/common/check_supplies.tcl flow/common/report_timing.tcl))
$(eval $(call stage,top,$(TOP),4_cts,flow/common/cts.tcl,$(BUILD)/$(TOP)/3_place.odb $(TILE_VIEWS) flow/top/test_clock.tcl flow/top/neighbours.tcl $(CTS_TCL)))
$(eval $(call stage,top,$(TOP),5_1_groute,flow/common/global_route.tcl,$(BUILD)/$(TOP)/4_cts.odb flow/top/neighbours.tcl $(GROUTE_TCL)))
$(eval $(call stage,top,$(TOP),5_groute,flow/common/global_route_repair.tcl,$(BUILD)/$(TOP)/5_1_groute.odb flow/top/neighbours.tcl $(GROUTE_REPAIR_TCL)))
$(eval $(call stage,top,$(TOP),5_route,flow/common/detail_route.tcl,$(BUILD)/$(TOP)/5_groute.odb flow/top/neighbours.tcl $(ROUTE_TCL)))
$(eval $(call stage,top,$(TOP),5_eco,flow/common/eco.tcl,$(BUILD)/$(TOP)/5_route.odb flow/top/eco.tcl flow/top/neighbours.tcl flow/common/extract.tcl flow/common/mode_hold.tcl constraints/brookite_dpd.shift.sdc $(ROUTE_TCL)))
$(eval $(call stage,top,$(TOP),5_mend,flow/common/eco.tcl,$(BUILD)/$(TOP)/5_eco.odb flow/top/mend.tcl flow/top/eco.tcl flow/top/neighbours.tcl flow/common/extract.tcl flow/common/mode_hold.tcl constraints/brookite_dpd.shift.sdc $(ROUTE_TCL)))
$(eval $(call stage,top,$(TOP),6_final,flow/common/final.tcl,$(BUILD)/$(TOP)/5_mend.odb $(FINAL_TCL)))
$(eval $(call stream,$(TOP),$(SRAM_LEFS) $(BUILD)/$(TILE)/views/$(TILE).lef,$(SRAM_GDS) $(BUILD)/$(TILE)/6_final.gds))

# tile views for the top, each in a session of its own. The top's stages
# hash the views themselves, so a view rebuilt from a new tile reruns them.

$(BUILD)/$(TILE)/stamps/views.sha: FORCE $(BUILD)/$(TILE)/$(ABSTRACT_SOURCE).odb flow/tile/abstract.tcl flow/tile/settings.tcl flow/common/open.tcl
	$(stamp)

$(BUILD)/$(TILE)/views/$(TILE).lef: $(BUILD)/$(TILE)/stamps/views.sha
	for view in lef slow typ fast; do \
	  VIEW=$$view ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) LEVEL=tile THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/tile/abstract.tcl \
	    2>&1 | tee $(BUILD)/$(TILE)/logs/views_$$view.log > /dev/null || exit 1; \
	done
	@test -f $(BUILD)/$(TILE)/views/$(TILE)_fast.lib

$(filter %.lib,$(TILE_VIEWS)): $(BUILD)/$(TILE)/views/$(TILE).lef

# layout pictures from the placed and the final databases
runs/%_place.png: $(BUILD)/%/3_place.odb flow/common/picture.tcl flow/common/picture.py
	PICTURE_SOURCE=3_place LEVEL=$(if $(filter $(TILE),$*),tile,top) THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	PICTURE=$@ PICTURE_BOXES=$(BUILD)/$*/picture.txt klayout -zz -r flow/common/picture.py

runs/%_final.png: $(BUILD)/%/6_final.odb flow/common/picture.tcl flow/common/picture.py
	PICTURE_SOURCE=6_final LEVEL=$(if $(filter $(TILE),$*),tile,top) THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	PICTURE=$@ PICTURE_BOXES=$(BUILD)/$*/picture.txt klayout -zz -r flow/common/picture.py

# stage targets
.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-gplace tile-stitch tile-place tile-abstract tile-picture
.PHONY: tile-cts tile-groute tile-route tile-final tile-gds tile-final-picture
tile-synth: $(BUILD)/$(TILE)/1_synth.v
tile-floorplan: $(BUILD)/$(TILE)/2_floorplan.odb
tile-scan: $(BUILD)/$(TILE)/2_scan.odb
tile-pdn: $(BUILD)/$(TILE)/2_pdn.odb
tile-gplace: $(BUILD)/$(TILE)/3_gplace.odb
tile-stitch: $(BUILD)/$(TILE)/3_scan.odb
tile-place: $(BUILD)/$(TILE)/3_place.odb
tile-abstract: $(BUILD)/$(TILE)/views/$(TILE).lef
tile-picture: runs/$(TILE)_place.png
tile-cts: $(BUILD)/$(TILE)/4_cts.odb
tile-groute: $(BUILD)/$(TILE)/5_groute.odb
tile-route: $(BUILD)/$(TILE)/5_route.odb
tile-final: $(BUILD)/$(TILE)/6_final.odb
tile-gds: $(BUILD)/$(TILE)/6_final.gds
tile-final-picture: runs/$(TILE)_final.png

.PHONY: top-synth top-floorplan top-scan top-pdn top-gplace top-stitch top-place top-picture
.PHONY: top-cts top-groute top-route top-eco top-mend top-final top-gds top-final-picture
top-synth: $(BUILD)/$(TOP)/1_synth.v
top-floorplan: $(BUILD)/$(TOP)/2_floorplan.odb
top-scan: $(BUILD)/$(TOP)/2_scan.odb
top-pdn: $(BUILD)/$(TOP)/2_pdn.odb
top-gplace: $(BUILD)/$(TOP)/3_gplace.odb
top-stitch: $(BUILD)/$(TOP)/3_scan.odb
top-place: $(BUILD)/$(TOP)/3_place.odb
top-picture: runs/$(TOP)_place.png
top-cts: $(BUILD)/$(TOP)/4_cts.odb
top-groute: $(BUILD)/$(TOP)/5_groute.odb
top-route: $(BUILD)/$(TOP)/5_route.odb
top-eco: $(BUILD)/$(TOP)/5_eco.odb
top-mend: $(BUILD)/$(TOP)/5_mend.odb
top-final: $(BUILD)/$(TOP)/6_final.odb
top-gds: $(BUILD)/$(TOP)/6_final.gds
top-final-picture: runs/$(TOP)_final.png

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-demo
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(BUILD)/$(TILE)/3_place.odb
	LEVEL=tile THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl
check-floorplan-top: $(BUILD)/$(TOP)/3_place.odb
	LEVEL=top THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The check must fail on a tile whose utilization is off target. The demo
# passes only when it does.
check-floorplan-demo: $(BUILD)/$(TILE)/3_place.odb
	! LEVEL=tile THREADS=$(THREADS) CHECK_DEMO=utilization openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# hand-off views of both levels from their final databases, in
# build/handoff/tile and build/handoff/top. Copies and sessions alike rerun
# when the content of their inputs changes.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typ fast
HANDOFF_TCL := flow/common/handoff.tcl flow/common/open.tcl flow/common/views.tcl

# $(1) level, $(2) file name in the hand-off, $(3) source
define handoff_copy
$(HANDOFF)/$(1)/stamps/$(2).sha: FORCE $(3)
	$$(stamp)

$(HANDOFF)/$(1)/$(2): $(HANDOFF)/$(1)/stamps/$(2).sha
	cp $(3) $$@
endef

# one view in an OpenROAD session of its own
# $(1) level, $(2) design, $(3) view, $(4) file name, $(5) inputs
define handoff_view
$(HANDOFF)/$(1)/stamps/$(3).sha: FORCE $(BUILD)/$(2)/6_final.odb $(5) $(HANDOFF_TCL) flow/$(1)/settings.tcl
	$$(stamp)

$(HANDOFF)/$(1)/$(4): $(HANDOFF)/$(1)/stamps/$(3).sha
	@mkdir -p $(HANDOFF)/$(1)/logs
	LEVEL=$(1) VIEW=$(3) THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/common/handoff.tcl \
	  2>&1 | tee $(HANDOFF)/$(1)/logs/$(3).log > /dev/null
	@test -f $$@
endef

# the files that the final stage writes beside its database
$(foreach corner,$(CORNERS),$(BUILD)/$(TILE)/6_final_$(corner).spef): $(BUILD)/$(TILE)/6_final.odb
$(foreach corner,$(CORNERS),$(BUILD)/$(TOP)/6_final_$(corner).spef): $(BUILD)/$(TOP)/6_final.odb

# The top's stages may read the tile's views from its placement, but the
# hand-off takes them from the final database only.
ifneq ($(filter handoff handoff-tile handoff-check handoff-check-demo,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_SOURCE),6_final)
$(error the hand-off needs the tile's views of 6_final, not of $(ABSTRACT_SOURCE))
endif
endif

TILE_HANDOFF := $(addprefix $(HANDOFF)/tile/$(TILE),.gds .lef .v _power.v .func.sdc .shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
$(eval $(call handoff_copy,tile,$(TILE).gds,$(BUILD)/$(TILE)/6_final.gds))
$(eval $(call handoff_copy,tile,$(TILE).lef,$(BUILD)/$(TILE)/views/$(TILE).lef))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,tile,$(TILE)_$(corner).lib,$(BUILD)/$(TILE)/views/$(TILE)_$(corner).lib)))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,tile,$(TILE)_$(corner).spef,$(BUILD)/$(TILE)/6_final_$(corner).spef)))
$(eval $(call handoff_view,tile,$(TILE),netlist,$(TILE).v,))
$(foreach mode,func shift,$(eval $(call handoff_view,tile,$(TILE),$(mode),$(TILE).$(mode).sdc,$(foreach corner,slow fast,$(BUILD)/$(TILE)/6_final_$(corner).spef) constraints/$(TILE).$(mode).sdc constraints/$(TILE).io.sdc /opt/signoff/sdc.tcl)))

# The top's timing models read the tile's views of their corner, and its
# constraints the slow and fast ones.
TOP_HANDOFF := $(addprefix $(HANDOFF)/top/$(TOP),.gds .lef .v _power.v .func.sdc .shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
$(eval $(call handoff_copy,top,$(TOP).gds,$(BUILD)/$(TOP)/6_final.gds))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,top,$(TOP)_$(corner).spef,$(BUILD)/$(TOP)/6_final_$(corner).spef)))
$(eval $(call handoff_view,top,$(TOP),lef,$(TOP).lef,))
$(eval $(call handoff_view,top,$(TOP),netlist,$(TOP).v,))
$(foreach corner,$(CORNERS),$(eval $(call handoff_view,top,$(TOP),$(corner),$(TOP)_$(corner).lib,$(BUILD)/$(TOP)/6_final_$(corner).spef $(BUILD)/$(TILE)/views/$(TILE)_$(corner).lib)))
$(foreach mode,func shift,$(eval $(call handoff_view,top,$(TOP),$(mode),$(TOP).$(mode).sdc,$(foreach corner,slow fast,$(BUILD)/$(TOP)/6_final_$(corner).spef $(BUILD)/$(TILE)/views/$(TILE)_$(corner).lib) constraints/$(TOP).$(mode).sdc constraints/$(TOP).io.sdc /opt/signoff/sdc.tcl)))

$(HANDOFF)/tile/$(TILE)_power.v: $(HANDOFF)/tile/$(TILE).v
$(HANDOFF)/top/$(TOP)_power.v: $(HANDOFF)/top/$(TOP).v

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top
handoff-tile: $(TILE_HANDOFF)
handoff-top: $(TOP_HANDOFF)

# one top session at a time, because each holds the whole database
.NOTPARALLEL: handoff-top

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
$(BUILD)/$(TILE)/reports/scan_chains.txt: $(BUILD)/$(TILE)/3_scan.odb

include checks.mk

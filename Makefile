# ============================================================================
# Makefile : pbex from RTL to GDS, hand-off views and sign-off
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build/pbex
THREADS ?= 4

include tools/tools.mk

DESIGN      ?= design.json
RTL_FILES   := $(shell python3 scripts/design.py files $(DESIGN))
SDC_FUNC    := constraints/pbex_func.sdc
SDC_SHIFT   := constraints/pbex_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FUNC) $(LEVEL_FILES)
SIGNOFF_CFG ?= signoff/pbex.toml
SIGNOFF_OUT ?= build/signoff
STAMPS      := $(BUILD)/stamps
STAMP       := python3 scripts/stamp.py

# A level's own settings, read after revision A's, and the files of its own
# steps, which join every stage's stamp (revision D). A speed grade's
# design.json, which holds its periods, joins the synthesis stamp.
LEVEL             ?= pbex
LEVEL_SETTINGS    ?=
LEVEL_FILES       ?=
LEVEL_SYNTH_FILES ?=

export BUILD THREADS SDC_FUNC SDC_SHIFT LEVEL LEVEL_SETTINGS

$(shell mkdir -p $(BUILD)/logs $(STAMPS))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place_global place cts route final gds views units-picture \
        equivalence early early-revb early-revc check-placed check-floorplan sim signoff ci ci-signoff clean FORCE \
        clock-tree utilization hold-buffers revb-estimate xprop scan-shift \
        revb revb-views signoff-revb

all: final

# A stage runs again when its stamp changes. Each stamp hashes the contents
# of the stage's own inputs and the stamp of the stage before it, so dates
# never trigger a rebuild.

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_NETLIST := $(BUILD)/synth/pbex.v

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS) $(LEVEL_SYNTH_FILES)

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(RUN_SYNTH) $(RTL_FILES) 2>&1 | tee $(BUILD)/logs/synth.log; exit $${PIPESTATUS[0]}

synth: $(SYNTH_NETLIST)

# ============================================================================
# Floorplan: macros, pins, power grid and scan flops
# ============================================================================

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan | $(SYNTH_NETLIST)
	IN_DB=$(SYNTH_NETLIST) OUT_DB=$@ $(RUN_PNR) flow/floorplan.tcl

floorplan: $(BUILD)/2_floorplan.odb

# ============================================================================
# Global placement and scan chains
# ============================================================================

$(STAMPS)/place_global: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< flow/place_global.tcl flow/units.tcl flow/scan_stitch.tcl $(FLOW_COMMON)

$(BUILD)/3_1_gpl.odb: $(STAMPS)/place_global | $(BUILD)/2_floorplan.odb
	IN_DB=$(BUILD)/2_floorplan.odb OUT_DB=$@ $(RUN_PNR) flow/place_global.tcl

$(BUILD)/3_1_gpl.def: $(BUILD)/3_1_gpl.odb
	IN_DB=$< OUT_DEF=$@ $(RUN_PNR) scripts/write_def.tcl

place_global: $(BUILD)/3_1_gpl.odb

# ============================================================================
# Detailed placement
# ============================================================================

$(STAMPS)/place: $(STAMPS)/place_global FORCE
	@$(STAMP) $@ $< flow/place_detail.tcl $(FLOW_COMMON)

$(BUILD)/3_2_place.odb: $(STAMPS)/place | $(BUILD)/3_1_gpl.odb
	IN_DB=$(BUILD)/3_1_gpl.odb OUT_DB=$@ $(RUN_PNR) flow/place_detail.tcl

place: $(BUILD)/3_2_place.odb

# Placement picture coloured by unit, from the units that global placement
# assigned
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
$(BUILD)/units.png: $(BUILD)/3_2_place.odb scripts/unit_map.py
	python3 scripts/unit_map.py $(BUILD)/3_2_place.def $@ --units $(BUILD)/reports/3_1_units.txt \
	  --lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --lef $(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef | tee $(BUILD)/reports/units.txt

units-picture: $(BUILD)/units.png

# ============================================================================
# Clock tree
# ============================================================================

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/common.tcl tools/pnr_hooks.tcl $(FLOW_COMMON)

$(BUILD)/4_cts.odb: $(STAMPS)/cts | $(BUILD)/3_2_place.odb
	IN_DB=$(BUILD)/3_2_place.odb OUT_DB=$@ $(RUN_PNR) flow/cts.tcl

cts: $(BUILD)/4_cts.odb

# ============================================================================
# Routing
# ============================================================================

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/common.tcl tools/pnr_hooks.tcl $(FLOW_COMMON)

$(BUILD)/5_route.odb: $(STAMPS)/route | $(BUILD)/4_cts.odb
	IN_DB=$(BUILD)/4_cts.odb OUT_DB=$@ $(RUN_PNR) flow/route.tcl

route: $(BUILD)/5_route.odb

# ============================================================================
# Finishing: fill, final checks and the database that sign-off reads
# ============================================================================

FINAL_DB := $(BUILD)/final/pbex.odb

$(STAMPS)/final: $(STAMPS)/route FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/common.tcl tools/pnr_hooks.tcl scripts/write_def.tcl \
	  scripts/layout_image.tcl $(FLOW_COMMON)

$(FINAL_DB): $(STAMPS)/final | $(BUILD)/5_route.odb
	@mkdir -p $(@D)
	IN_DB=$(BUILD)/5_route.odb OUT_DB=$@ $(RUN_PNR) flow/finish.tcl
	IN_DB=$@ OUT_DEF=$(BUILD)/final/pbex.def $(RUN_PNR) scripts/write_def.tcl
	DEF=$(BUILD)/final/pbex.def IMAGE=$(BUILD)/final/pbex.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl

final: $(FINAL_DB)

# ============================================================================
# GDS merge
# ============================================================================

FINAL_GDS := $(BUILD)/final/pbex.gds

$(STAMPS)/gds: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< scripts/def_to_gds.py

$(FINAL_GDS): $(STAMPS)/gds | $(FINAL_DB)
	klayout -zz -rd in_def=$(BUILD)/final/pbex.def -rd out_gds=$@ -r scripts/def_to_gds.py

gds: $(FINAL_GDS)

# ============================================================================
# Hand-off views: LEF, Liberty, netlist, SPEF and SDC
# ============================================================================

VIEWS        := $(BUILD)/views
CORNERS      := slow typ fast
MODES        := func shift
VIEW_SCRIPTS := scripts/write_views.tcl scripts/scale_spef.py scripts/write_sdc.tcl scripts/sdc_facts.tcl \
                scripts/write_liberty.tcl

$(STAMPS)/views: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< $(VIEW_SCRIPTS) $(SDC_SHIFT)

# The folder is emptied first, so that no view of an earlier layout is handed off
$(VIEWS)/pbex.lef: $(STAMPS)/views | $(FINAL_DB)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(BUILD)/readback
	IN_DB=$(FINAL_DB) OUT_DIR=$(VIEWS) $(RUN_PNR) scripts/write_views.tcl

# The typical extraction comes with the abstract, the other corners from it
$(VIEWS)/pbex_typ.spef: $(VIEWS)/pbex.lef ;

$(VIEWS)/pbex_slow.spef $(VIEWS)/pbex_fast.spef: $(VIEWS)/pbex_%.spef: $(VIEWS)/pbex_typ.spef
	python3 scripts/scale_spef.py $* $< $@

# Each corner is written in a session of its own, since a session with
# several corners loaded gives every view the slow clock-to-output times.
$(VIEWS)/pbex_%.lib: $(VIEWS)/pbex_%.spef
	IN_DB=$(FINAL_DB) OUT_DIR=$(VIEWS) CORNER=$* $(RUN_PNR) scripts/write_liberty.tcl

# Each mode likewise, with the clocks of its session kept for the readback.
# The SDC reads every corner's parasitics.
$(VIEWS)/pbex_%.sdc: $(foreach corner,$(CORNERS),$(VIEWS)/pbex_$(corner).spef)
	IN_DB=$(FINAL_DB) OUT_DIR=$(VIEWS) MODE=$* CLOCKS=$(BUILD)/readback/pbex_$*.written.clocks \
	  $(RUN_PNR) scripts/write_sdc.tcl

# Pin order of the abstract, by edge, for the chip's floorplan
$(VIEWS)/pbex.pins.txt: $(VIEWS)/pbex.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(BUILD)/final/pbex.def $@

HANDOFF_VIEWS = $(VIEWS)/pbex.lef $(VIEWS)/pbex.pins.txt \
                $(foreach corner,$(CORNERS),$(VIEWS)/pbex_$(corner).lib $(VIEWS)/pbex_$(corner).spef) \
                $(foreach mode,$(MODES),$(VIEWS)/pbex_$(mode).sdc)

views: $(FINAL_GDS) $(HANDOFF_VIEWS)

# ============================================================================
# Revision B: timing ECO on revision A's routed database
# ============================================================================

# The stage's logs and reports go to revision B's own folder. BUILD is set
# over the command line's for these targets alone, and is private, so that
# revision A's prerequisites keep their own.
BUILD_B     ?= build/pbex_revb
STAMPS_B    := $(BUILD_B)/stamps
FINAL_DB_B  := $(BUILD_B)/final/pbex.odb
FINAL_GDS_B := $(BUILD_B)/final/pbex.gds
VIEWS_B     := $(BUILD_B)/views
SDC_B       := SDC_FUNC=$(BUILD_B)/final/pbex_func.sdc SDC_SHIFT=$(BUILD_B)/final/pbex_shift.sdc

$(shell mkdir -p $(BUILD_B)/logs $(STAMPS_B))

# One stamp covers the stage, its picture and GDS. The views have their own.
$(STAMPS_B)/revb: $(STAMPS)/final FORCE
	@$(STAMP) $@ $< flow/eco_revb.tcl tools/pnr_hooks.tcl scripts/layout_image.tcl scripts/def_to_gds.py \
	  $(FLOW_COMMON) $(SDC_SHIFT)

$(FINAL_DB_B): private override BUILD = $(BUILD_B)
$(FINAL_DB_B): $(STAMPS_B)/revb | $(FINAL_DB)
	@mkdir -p $(@D)
	IN_DB=$(FINAL_DB) OUT_DB=$@ $(RUN_PNR) flow/eco_revb.tcl
	DEF=$(BUILD_B)/final/pbex.def IMAGE=$(BUILD_B)/final/pbex.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl

$(FINAL_GDS_B): $(FINAL_DB_B)
	klayout -zz -rd in_def=$(BUILD_B)/final/pbex.def -rd out_gds=$@ -r scripts/def_to_gds.py

revb: $(FINAL_GDS_B)

# The views read revision B's limits through the constraints that the stage
# writes beside its database
$(STAMPS_B)/views: $(STAMPS_B)/revb FORCE
	@$(STAMP) $@ $< $(VIEW_SCRIPTS)

$(VIEWS_B)/pbex.lef: private override BUILD = $(BUILD_B)
$(VIEWS_B)/pbex.lef: $(STAMPS_B)/views | $(FINAL_DB_B)
	rm -rf $(VIEWS_B) && mkdir -p $(VIEWS_B) $(BUILD_B)/readback
	IN_DB=$(FINAL_DB_B) OUT_DIR=$(VIEWS_B) $(RUN_PNR) scripts/write_views.tcl

$(VIEWS_B)/pbex_typ.spef: $(VIEWS_B)/pbex.lef ;

$(VIEWS_B)/pbex_slow.spef $(VIEWS_B)/pbex_fast.spef: $(VIEWS_B)/pbex_%.spef: $(VIEWS_B)/pbex_typ.spef
	python3 scripts/scale_spef.py $* $< $@

$(VIEWS_B)/pbex_%.lib: private override BUILD = $(BUILD_B)
$(VIEWS_B)/pbex_%.lib: $(VIEWS_B)/pbex_%.spef
	IN_DB=$(FINAL_DB_B) OUT_DIR=$(VIEWS_B) CORNER=$* $(SDC_B) $(RUN_PNR) scripts/write_liberty.tcl

$(VIEWS_B)/pbex_%.sdc: private override BUILD = $(BUILD_B)
$(VIEWS_B)/pbex_%.sdc: $(foreach corner,$(CORNERS),$(VIEWS_B)/pbex_$(corner).spef)
	IN_DB=$(FINAL_DB_B) OUT_DIR=$(VIEWS_B) MODE=$* CLOCKS=$(BUILD_B)/readback/pbex_$*.written.clocks \
	  $(SDC_B) $(RUN_PNR) scripts/write_sdc.tcl

$(VIEWS_B)/pbex.pins.txt: $(VIEWS_B)/pbex.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(BUILD_B)/final/pbex.def $@

HANDOFF_VIEWS_B = $(VIEWS_B)/pbex.lef $(VIEWS_B)/pbex.pins.txt \
                  $(foreach corner,$(CORNERS),$(VIEWS_B)/pbex_$(corner).lib $(VIEWS_B)/pbex_$(corner).spef) \
                  $(foreach mode,$(MODES),$(VIEWS_B)/pbex_$(mode).sdc)

revb-views: $(FINAL_GDS_B) $(HANDOFF_VIEWS_B)

# ============================================================================
# Revision C: functional ECO on revision B's routed database
# ============================================================================

# The patched RTL, bench and specification stand in a copy, and the frozen
# files stay as they are. BUILD is set per target as for revision B.
BUILD_C     ?= build/pbex_revc
SCAN_ORDER_A := $(BUILD)/scan_chains.txt
STAMPS_C    := $(BUILD_C)/stamps
SOURCE_C    := $(BUILD_C)/source
DESIGN_C    := $(SOURCE_C)/design.json
PATCH_C     := eco/revc.patch
LOGIC_C     := eco/revc_logic.v
FINAL_DB_C  := $(BUILD_C)/final/pbex.odb
FINAL_GDS_C := $(BUILD_C)/final/pbex.gds
VIEWS_C     := $(BUILD_C)/views
SDC_C       := SDC_FUNC=$(BUILD_C)/final/pbex_func.sdc SDC_SHIFT=$(BUILD_C)/final/pbex_shift.sdc
ECO_C       := flow/eco_revc.tcl flow/eco_revc_shift.tcl flow/eco_revc_finish.tcl flow/eco_procs.tcl \
               flow/settings_revc.tcl

$(shell mkdir -p $(BUILD_C)/logs $(STAMPS_C))

.PHONY: revc-source revc-synth revc revc-picture revc-views revc-views-readback revc-views-figures signoff-revc \
        revc-sim ci-signoff-revc

$(STAMPS_C)/source: FORCE
	@$(STAMP) $@ $(PATCH_C) scripts/apply_eco.py $(RTL_FILES) $(BENCH_FILES) design.json doc/specification.rst doc/interface.rst \
	  $(wildcard tests/cases/*)

$(DESIGN_C): $(STAMPS_C)/source
	python3 scripts/apply_eco.py $(PATCH_C) $(SOURCE_C)

revc-source: $(DESIGN_C)

RTL_FILES_C = $(shell python3 scripts/design.py files $(DESIGN_C))

# The patched RTL's netlist, which the ECO's netlist is proved equal to. Its
# stamp reads the copy's RTL alone, so that a bench change leaves it.
$(STAMPS_C)/synth: $(DESIGN_C) FORCE
	@$(STAMP) $@ $(RTL_FILES_C) $(SDC_FUNC) $(SYNTH_INPUTS)

$(BUILD_C)/synth/pbex.v: private override BUILD = $(BUILD_C)
$(BUILD_C)/synth/pbex.v: $(STAMPS_C)/synth | $(DESIGN_C)
	$(RUN_SYNTH) $(RTL_FILES_C) 2>&1 | tee $(BUILD_C)/logs/synth.log; exit $${PIPESTATUS[0]}

revc-synth: $(BUILD_C)/synth/pbex.v

# The added logic alone, in cells
$(STAMPS_C)/logic: FORCE
	@$(STAMP) $@ $(LOGIC_C) $(ECO_SYNTH_INPUTS)

$(BUILD_C)/eco/revc_logic.v: $(STAMPS_C)/logic
	@mkdir -p $(@D)
	$(RUN_ECO_SYNTH) revc_logic $(LOGIC_C) $@ 2>&1 | tee $(BUILD_C)/logs/eco_logic.log; exit $${PIPESTATUS[0]}

# Three passes, each with its database: the logic with functional repair,
# hold in shift mode, then budgets and outputs. One stamp covers them, the
# picture and the GDS.
$(STAMPS_C)/revc: $(STAMPS_B)/revb $(STAMPS_C)/logic FORCE
	@$(STAMP) $@ $(STAMPS_B)/revb $(STAMPS_C)/logic $(ECO_C) flow/common.tcl tools/pnr_hooks.tcl scripts/layout_image.tcl \
	  scripts/def_to_gds.py $(FLOW_COMMON) $(SDC_SHIFT)

$(BUILD_C)/5_eco_func.odb: private override BUILD = $(BUILD_C)
$(BUILD_C)/5_eco_func.odb: $(STAMPS_C)/revc | $(FINAL_DB_B) $(BUILD_C)/eco/revc_logic.v
	IN_DB=$(FINAL_DB_B) OUT_DB=$@ ECO_LOGIC=$(BUILD_C)/eco/revc_logic.v SCAN_ORDER=$(SCAN_ORDER_A) \
	  $(RUN_PNR) flow/eco_revc.tcl

$(BUILD_C)/5_eco_shift.odb: private override BUILD = $(BUILD_C)
$(BUILD_C)/5_eco_shift.odb: $(BUILD_C)/5_eco_func.odb
	IN_DB=$< OUT_DB=$@ $(RUN_PNR) flow/eco_revc_shift.tcl

$(FINAL_DB_C): private override BUILD = $(BUILD_C)
$(FINAL_DB_C): $(BUILD_C)/5_eco_shift.odb
	@mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ $(RUN_PNR) flow/eco_revc_finish.tcl
	DEF=$(BUILD_C)/final/pbex.def IMAGE=$(BUILD_C)/final/pbex.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl

$(FINAL_GDS_C): $(FINAL_DB_C)
	klayout -zz -rd in_def=$(BUILD_C)/final/pbex.def -rd out_gds=$@ -r scripts/def_to_gds.py

revc: $(FINAL_GDS_C) $(BUILD_C)/synth/pbex.v

# Placement picture by unit, with the cells that revision B lacks in white
$(BUILD_C)/units.png: $(FINAL_DB_C) scripts/unit_map.py
	python3 scripts/unit_map.py $(BUILD_C)/final/pbex.def $@ --units $(BUILD)/reports/3_1_units.txt \
	  --lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --lef $(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --new-since $(BUILD_B)/final/pbex.def \
	  | tee $(BUILD_C)/reports/units.txt

revc-picture: $(BUILD_C)/units.png

$(STAMPS_C)/views: $(STAMPS_C)/revc FORCE
	@$(STAMP) $@ $< $(VIEW_SCRIPTS)

$(VIEWS_C)/pbex.lef: private override BUILD = $(BUILD_C)
$(VIEWS_C)/pbex.lef: $(STAMPS_C)/views | $(FINAL_DB_C)
	rm -rf $(VIEWS_C) && mkdir -p $(VIEWS_C) $(BUILD_C)/readback
	IN_DB=$(FINAL_DB_C) OUT_DIR=$(VIEWS_C) $(RUN_PNR) scripts/write_views.tcl

$(VIEWS_C)/pbex_typ.spef: $(VIEWS_C)/pbex.lef ;

$(VIEWS_C)/pbex_slow.spef $(VIEWS_C)/pbex_fast.spef: $(VIEWS_C)/pbex_%.spef: $(VIEWS_C)/pbex_typ.spef
	python3 scripts/scale_spef.py $* $< $@

$(VIEWS_C)/pbex_%.lib: private override BUILD = $(BUILD_C)
$(VIEWS_C)/pbex_%.lib: $(VIEWS_C)/pbex_%.spef
	IN_DB=$(FINAL_DB_C) OUT_DIR=$(VIEWS_C) CORNER=$* $(SDC_C) $(RUN_PNR) scripts/write_liberty.tcl

$(VIEWS_C)/pbex_%.sdc: private override BUILD = $(BUILD_C)
$(VIEWS_C)/pbex_%.sdc: $(foreach corner,$(CORNERS),$(VIEWS_C)/pbex_$(corner).spef)
	IN_DB=$(FINAL_DB_C) OUT_DIR=$(VIEWS_C) MODE=$* CLOCKS=$(BUILD_C)/readback/pbex_$*.written.clocks \
	  $(SDC_C) $(RUN_PNR) scripts/write_sdc.tcl

$(VIEWS_C)/pbex.pins.txt: $(VIEWS_C)/pbex.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(BUILD_C)/final/pbex.def $@

HANDOFF_VIEWS_C = $(VIEWS_C)/pbex.lef $(VIEWS_C)/pbex.pins.txt \
                  $(foreach corner,$(CORNERS),$(VIEWS_C)/pbex_$(corner).lib $(VIEWS_C)/pbex_$(corner).spef) \
                  $(foreach mode,$(MODES),$(VIEWS_C)/pbex_$(mode).sdc)

revc-views: revc $(HANDOFF_VIEWS_C)

# The patched bench in the simulator, and C's bench under sign-off
revc-sim: $(DESIGN_C)
	$(call bench_runs,$(DESIGN_C),$(RTL_FILES_C),$(BUILD_C)/logs/sim)

# ============================================================================
# Revision D: the derivative, built again from RTL in its own outline
# ============================================================================

# Revision C's patch and then D's own make D's RTL in a copy. The stages are
# revision A's scripts, run in D's folder on that copy, with D's settings
# read after A's.
BUILD_D      ?= build/pbex_revd
STAMPS_D     := $(BUILD_D)/stamps
SOURCE_D     := $(BUILD_D)/source
DESIGN_D     := $(SOURCE_D)/design.json
PATCH_D      := revd/revd.patch
SETTINGS_D   := flow/settings_revd.tcl
FINAL_DB_D   := $(BUILD_D)/final/pbex.odb
VIEWS_D      := $(BUILD_D)/views

$(shell mkdir -p $(BUILD_D)/logs $(STAMPS_D))

$(STAMPS_D)/source: FORCE
	@$(STAMP) $@ $(PATCH_C) $(PATCH_D) scripts/apply_eco.py $(RTL_FILES) $(BENCH_FILES) design.json \
	  doc/specification.rst doc/interface.rst $(wildcard tests/cases/*)

$(DESIGN_D): $(STAMPS_D)/source
	python3 scripts/apply_eco.py $(PATCH_C) $(PATCH_D) $(SOURCE_D)

revd-source: $(DESIGN_D)

RTL_FILES_D = $(shell python3 scripts/design.py files $(DESIGN_D))
FILES_D     := $(SETTINGS_D) flow/revd_place_global.tcl flow/revd_shift_hold.tcl $(SDC_SHIFT)
REVD_MAKE   = $(MAKE) --no-print-directory BUILD=$(BUILD_D) DESIGN=$(DESIGN_D) LEVEL=pbex_revd LEVEL_SETTINGS=$(SETTINGS_D) \
              LEVEL_FILES="$(FILES_D)" SIGNOFF_CFG=signoff/pbex_revd.toml SIGNOFF_RUN=pbex_revd EARLY_OUT=early_revd

# revd-TARGET makes revision A's TARGET for revision D
REVD_TARGETS := synth place_global place units-picture views views-readback views-figures equivalence \
                check-placed check-floorplan early

.PHONY: revd-source revd revd-sim signoff-revd ci-signoff-revd $(addprefix revd-,$(REVD_TARGETS))

$(addprefix revd-,$(REVD_TARGETS)): revd-%: $(DESIGN_D)
	$(REVD_MAKE) $*

revd: $(DESIGN_D)
	$(REVD_MAKE) gds

# D's bench is revision C's, run on D's RTL
revd-sim: $(DESIGN_D)
	$(call bench_runs,$(DESIGN_D),$(RTL_FILES_D),$(BUILD_D)/logs/sim)

ci-signoff-revd: revd-source
	signoff run signoff/pbex_revd.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_revd

# ============================================================================
# Revision E: metal-only ECO on revision D's routed database
# ============================================================================

# Revision C's, D's and then E's patch make E's RTL, bench and specification
# in a copy. The stage reads D's final database and writes only its own
# folder.
BUILD_E      ?= build/pbex_reve
STAMPS_E     := $(BUILD_E)/stamps
SOURCE_E     := $(BUILD_E)/source
DESIGN_E     := $(SOURCE_E)/design.json
PATCH_E      := eco/reve.patch

$(shell mkdir -p $(BUILD_E)/logs $(STAMPS_E))

.PHONY: reve-source reve-sim reve-estimate reve-synth reve reve-views reve-equivalence signoff-reve \
        ci-signoff-reve reve-xprop reve-early xprop-netlist xprop-trace reve-views-readback reve-views-figures \
        reve-case-on-revd reve-masks

$(STAMPS_E)/source: FORCE
	@$(STAMP) $@ $(PATCH_C) $(PATCH_D) $(PATCH_E) scripts/apply_eco.py $(RTL_FILES) $(BENCH_FILES) design.json \
	  doc/specification.rst doc/interface.rst $(wildcard tests/cases/*)

$(DESIGN_E): $(STAMPS_E)/source
	python3 scripts/apply_eco.py $(PATCH_C) $(PATCH_D) $(PATCH_E) $(SOURCE_E)

reve-source: $(DESIGN_E)

RTL_FILES_E = $(shell python3 scripts/design.py files $(DESIGN_E))

# D's routed layout timed on the parasitics of D's sign-off run
# (SIGNOFF_RUN_D), then each form of the change at each spare place, with its
# new wires estimated, before any edit. Sessions of one corner each run side
# by side.
SIGNOFF_RUN_D ?= pbex_revd
REVE_FORMS    = tclsh <<< 'source flow/settings.tcl; source flow/settings_reve.tcl; \
                  foreach place $$reve_places { foreach form [dict keys $$reve_forms] { \
                    foreach output [expr {[string match gate* $$form] ? "cell" : $$reve_outputs}] { puts "$$form $$place $$output" } } }'
ESTIMATE_E    := $(BUILD_E)/reports/estimate.rpt
ESTIMATE_RUN  = BUILD=$(BUILD_E) DEF=$(BUILD_D)/final/pbex.def openroad -exit -no_splash -threads 2 scripts/reve_estimate.tcl
PARASITICS_D  = $(SIGNOFF_OUT)/$(SIGNOFF_RUN_D)/parasitics

$(ESTIMATE_E): FORCE
	@mkdir -p $(BUILD_E)/reports && rm -f $(BUILD_E)/reports/estimate_*
	{ echo "- - -"; $(REVE_FORMS); } | while read -r form place output; do \
	  for corner in slow fast; do \
	    spef=$(PARASITICS_D)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    if [ $$form = - ]; then echo "CORNER=$$corner SPEF=$$spef"; \
	    else echo "CORNER=$$corner SPEF=$$spef FORM=$$form PLACE=$$place OUTPUT=$$output"; fi; \
	  done; \
	done | xargs -P 4 -I{} sh -c 'env {} $(ESTIMATE_RUN) > /dev/null 2>&1 || { echo "estimate failed: {}"; exit 1; }'
	cd $(BUILD_E)/reports && cat estimate_revd_slow.rpt estimate_revd_fast.rpt \
	  $$(ls estimate_*_slow.rpt estimate_*_fast.rpt | grep -v estimate_revd | sort) > $(notdir $@)
	cat $@

reve-estimate: $(ESTIMATE_E)

# E's RTL resynthesized, which E's netlist is proved equal to. Its stamp
# reads the copy's RTL alone, so that a bench change leaves it.
$(STAMPS_E)/synth: $(DESIGN_E) FORCE
	@$(STAMP) $@ $(RTL_FILES_E) $(SDC_FUNC) $(SYNTH_INPUTS)

$(BUILD_E)/synth/pbex.v: private override BUILD = $(BUILD_E)
$(BUILD_E)/synth/pbex.v: $(STAMPS_E)/synth | $(DESIGN_E)
	$(RUN_SYNTH) $(RTL_FILES_E) 2>&1 | tee $(BUILD_E)/logs/synth.log; exit $${PIPESTATUS[0]}

reve-synth: $(BUILD_E)/synth/pbex.v

# Three steps, each with its database: the spares rewired in D's database,
# the touched nets routed in a scratch session that holds every other wire,
# and their wiring put into the edited DEF, read back and checked. One stamp
# covers them, the picture and the GDS.
ECO_E        := flow/eco_reve.tcl flow/eco_reve_route.tcl flow/eco_reve_finish.tcl flow/reve_procs.tcl \
                flow/settings_reve.tcl scripts/def_trim.py scripts/def_splice.py
FINAL_DB_E   := $(BUILD_E)/final/pbex.odb
FINAL_GDS_E  := $(BUILD_E)/final/pbex.gds
VIEWS_E      := $(BUILD_E)/views
STAGE_E      = BUILD=$(BUILD_E) LEVEL=pbex_reve LEVEL_SETTINGS=$(SETTINGS_D)

$(STAMPS_E)/reve: $(DESIGN_D) FORCE
	@$(REVD_MAKE) final
	@$(STAMP) $@ $(STAMPS_D)/final $(ECO_E) $(SETTINGS_D) flow/common.tcl tools/pnr_hooks.tcl \
	  scripts/layout_image.tcl scripts/def_to_gds.py $(SDC_FUNC)

$(BUILD_E)/5_eco_edit.odb: $(STAMPS_E)/reve
	$(STAGE_E) IN_DB=$(FINAL_DB_D) OUT_DB=$@ $(RUN_PNR_LOG) $(BUILD_E)/logs/5_eco_edit.log flow/eco_reve.tcl

# Nets that lose a pin and keep wire above Metal3 are cut back in the DEF
$(BUILD_E)/5_eco_trim.def: $(BUILD_E)/5_eco_edit.odb
	python3 scripts/def_trim.py $(BUILD_E)/5_eco_edit.def $(KIT_LEF)/sg13g2_tech.lef $(BUILD_E)/reports/eco_trims.txt $@

$(BUILD_E)/5_eco_scratch.def: $(BUILD_E)/5_eco_trim.def
	$(STAGE_E) IN_DEF=$< NETS=$(BUILD_E)/reports/eco_nets.txt \
	  LEGS=$(BUILD_E)/reports/eco_legs.txt LEG_MAP=$(BUILD_E)/reports/eco_leg_nets.txt OUT_DEF=$@ \
	  $(RUN_PNR_LOG) $(BUILD_E)/logs/5_eco_scratch.log flow/eco_reve_route.tcl

$(BUILD_E)/5_eco_route.def: $(BUILD_E)/5_eco_scratch.def
	python3 scripts/def_splice.py $(BUILD_E)/5_eco_trim.def $< $(BUILD_E)/reports/eco_nets.txt \
	  $(BUILD_E)/reports/eco_leg_nets.txt $@

$(FINAL_DB_E): $(BUILD_E)/5_eco_route.def
	@mkdir -p $(@D)
	$(STAGE_E) IN_DEF=$< OUT_DB=$@ SCAN_ORDER=$(BUILD_D)/scan_chains.txt NETS=$(BUILD_E)/reports/eco_nets.txt \
	  $(RUN_PNR_LOG) $(BUILD_E)/logs/eco_finish.log flow/eco_reve_finish.tcl
	DEF=$(BUILD_E)/final/pbex.def IMAGE=$(BUILD_E)/final/pbex.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl

$(FINAL_GDS_E): $(FINAL_DB_E)
	klayout -zz -rd in_def=$(BUILD_E)/final/pbex.def -rd out_gds=$@ -r scripts/def_to_gds.py

reve: $(FINAL_GDS_E) $(BUILD_E)/synth/pbex.v

# Hand-off views as for D, with D's limits
$(STAMPS_E)/views: $(STAMPS_E)/reve FORCE
	@$(STAMP) $@ $< $(VIEW_SCRIPTS) $(SDC_SHIFT)

$(VIEWS_E)/pbex.lef: private override BUILD = $(BUILD_E)
$(VIEWS_E)/pbex.lef: $(STAMPS_E)/views | $(FINAL_DB_E)
	rm -rf $(VIEWS_E) && mkdir -p $(VIEWS_E) $(BUILD_E)/readback
	IN_DB=$(FINAL_DB_E) OUT_DIR=$(VIEWS_E) $(RUN_PNR) scripts/write_views.tcl

$(VIEWS_E)/pbex_typ.spef: $(VIEWS_E)/pbex.lef ;

$(VIEWS_E)/pbex_slow.spef $(VIEWS_E)/pbex_fast.spef: $(VIEWS_E)/pbex_%.spef: $(VIEWS_E)/pbex_typ.spef
	python3 scripts/scale_spef.py $* $< $@

$(VIEWS_E)/pbex_%.lib: private override BUILD = $(BUILD_E)
$(VIEWS_E)/pbex_%.lib: $(VIEWS_E)/pbex_%.spef
	IN_DB=$(FINAL_DB_E) OUT_DIR=$(VIEWS_E) CORNER=$* LEVEL_SETTINGS=$(SETTINGS_D) $(RUN_PNR) scripts/write_liberty.tcl

$(VIEWS_E)/pbex_%.sdc: private override BUILD = $(BUILD_E)
$(VIEWS_E)/pbex_%.sdc: $(foreach corner,$(CORNERS),$(VIEWS_E)/pbex_$(corner).spef)
	IN_DB=$(FINAL_DB_E) OUT_DIR=$(VIEWS_E) MODE=$* CLOCKS=$(BUILD_E)/readback/pbex_$*.written.clocks \
	  LEVEL_SETTINGS=$(SETTINGS_D) $(RUN_PNR) scripts/write_sdc.tcl

$(VIEWS_E)/pbex.pins.txt: $(VIEWS_E)/pbex.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(BUILD_E)/final/pbex.def $@

HANDOFF_VIEWS_E = $(VIEWS_E)/pbex.lef $(VIEWS_E)/pbex.pins.txt \
                  $(foreach corner,$(CORNERS),$(VIEWS_E)/pbex_$(corner).lib $(VIEWS_E)/pbex_$(corner).spef) \
                  $(foreach mode,$(MODES),$(VIEWS_E)/pbex_$(mode).sdc)

reve-views: reve $(HANDOFF_VIEWS_E)

# E's routed netlist against E's resynthesized RTL
$(BUILD_E)/equivalence/passed: private override BUILD = $(BUILD_E)
$(BUILD_E)/equivalence/passed: $(FINAL_DB_E) $(BUILD_E)/synth/pbex.v
	$(RUN_EQUIV) $(FINAL_DB_E) $(BUILD_E)/synth/stages $(RTL_FILES_E)

reve-equivalence: $(BUILD_E)/equivalence/passed

# E's bench: revision C's with the cases of E's patch
reve-sim: $(DESIGN_E)
	$(call bench_runs,$(DESIGN_E),$(RTL_FILES_E),$(BUILD_E)/logs/sim)

# E's idle-ready case on D's RTL, where it must find eq_ready following the
# flags between beats
reve-case-on-revd: $(DESIGN_D) $(DESIGN_E)
	$(RUN_SIM) --top $(BENCH_TOP) $(addprefix -I ,$(shell python3 scripts/design.py bench_inc $(DESIGN_E))) \
	  $(RTL_FILES_D) $(shell python3 scripts/design.py bench_files $(DESIGN_E)) $(SIM_MODELS) \
	  +test=backpressure +period_ns=8.1169 > $(BUILD_E)/logs/case_on_revd.log 2>&1 || true
	grep -m3 "between beats" $(BUILD_E)/logs/case_on_revd.log
	grep -q "BENCH FAIL" $(BUILD_E)/logs/case_on_revd.log

# Masks that differ between D's and E's GDS, with a picture of the change
# beside the equalizer pins
REVE_WINDOW := 0 560 110 720

reve-masks: revd $(FINAL_GDS_E)
	klayout -zz -rd before=$(BUILD_D)/final/pbex.gds -rd after=$(FINAL_GDS_E) -rd report=$(BUILD_E)/reports/masks.txt \
	  -rd image=$(BUILD_E)/reports/change.png -rd window="$(REVE_WINDOW)" -r scripts/mask_changes.py

# E's bench under sign-off, its four-state run and its early run, for CI
ci-signoff-reve: reve-source
	signoff run signoff/pbex_reve.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_reve

# E's routed layout before the whole run, since E is never placed alone
reve-early: $(FINAL_DB_E)
	signoff run signoff/pbex_reve.toml --early $(BUILD_E)/final/pbex.def --out $(SIGNOFF_OUT)/early_reve

# The four-state reset run on E's RTL
reve-xprop: reve-source
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(RTL_FILES_E)"

# ============================================================================
# Revision F: the 134.4 MHz speed grade, built again from RTL in D's die
# ============================================================================

# Revision C's, D's, E's and then F's own patch make F's RTL, bench and
# specification in a copy. The stages are revision A's scripts with D's
# settings and then F's, run in F's folder on that copy. The copy's
# design.json gives the periods, which the constraints read from the
# environment.
BUILD_F      ?= build/pbex_revf
STAMPS_F     := $(BUILD_F)/stamps
SOURCE_F     := $(BUILD_F)/source
DESIGN_F     := $(SOURCE_F)/design.json
PATCH_F      := revf/revf.patch
SETTINGS_F   := flow/settings_revf.tcl
FINAL_DB_F   := $(BUILD_F)/final/pbex.odb

$(shell mkdir -p $(BUILD_F)/logs $(STAMPS_F))

$(STAMPS_F)/source: FORCE
	@$(STAMP) $@ $(PATCH_C) $(PATCH_D) $(PATCH_E) $(PATCH_F) scripts/apply_eco.py $(RTL_FILES) $(BENCH_FILES) \
	  design.json doc/specification.rst doc/interface.rst $(wildcard tests/cases/*)

$(DESIGN_F): $(STAMPS_F)/source
	python3 scripts/apply_eco.py $(PATCH_C) $(PATCH_D) $(PATCH_E) $(PATCH_F) $(SOURCE_F)

revf-source: $(DESIGN_F)

RTL_FILES_F = $(shell python3 scripts/design.py files $(DESIGN_F))
PERIODS_F   = CORE_PERIOD=$(shell python3 scripts/design.py period clk $(DESIGN_F)) \
              AXI_PERIOD=$(shell python3 scripts/design.py period s_axi_aclk $(DESIGN_F))
FILES_F     := $(SETTINGS_D) $(SETTINGS_F) revf/revd_pins.txt flow/revd_place_global.tcl flow/revf_port_path.tcl \
               flow/revf_clock_lead.tcl flow/revf_read_repair.tcl \
               flow/revd_shift_hold.tcl $(SDC_SHIFT)
REVF_MAKE   = $(MAKE) --no-print-directory BUILD=$(BUILD_F) DESIGN=$(DESIGN_F) LEVEL=pbex_revf \
              LEVEL_SETTINGS=$(SETTINGS_F) LEVEL_FILES="$(FILES_F)" LEVEL_SYNTH_FILES=$(DESIGN_F) \
              SIGNOFF_CFG=signoff/pbex_revf.toml SIGNOFF_RUN=pbex_revf EARLY_OUT=early_revf $(PERIODS_F)

# revf-TARGET makes revision A's TARGET for revision F
REVF_TARGETS := synth floorplan place_global place cts route final units-picture views equivalence \
                check-placed check-floorplan early

.PHONY: revf-stress
.PHONY: revf-source revf revf-sim signoff-revf ci-signoff-revf revf-xprop revf-pins $(addprefix revf-,$(REVF_TARGETS))

$(addprefix revf-,$(REVF_TARGETS)): revf-%: $(DESIGN_F)
	$(REVF_MAKE) $*

revf: $(DESIGN_F)
	$(REVF_MAKE) gds

revf-sim: $(DESIGN_F)
	$(call bench_runs,$(DESIGN_F),$(RTL_FILES_F),$(BUILD_F)/logs/sim)

# Random dense maps on F's RTL, one frame set a seed, outside CI. The bench's
# segments run is replaced by the stress case in a copy of the testbench, and
# a run fails on an assertion, on a lost row step or on a map check whose
# length differs from the model's.
STRESS_SEEDS ?= 40
STRESS_JOBS  ?= 4
REVF_STRESS  := $(BUILD_F)/stress
PERIOD_ARG_F  = +period_ns=$(shell python3 scripts/design.py period clk $(DESIGN_F))

revf-stress: $(DESIGN_F)
	@mkdir -p $(REVF_STRESS)/logs
	cp revf/stress/dense_maps.svh $(REVF_STRESS)/
	sed -e 's/^  `include "axi_reset_edge.svh"/&\n  `include "dense_maps.svh"/' -e 's/run_segments();/run_dense_maps();/' \
	  $(SOURCE_F)/tb/pbex_tb.sv > $(REVF_STRESS)/pbex_tb.sv
	@seq 1 $(STRESS_SEEDS) | xargs -P $(STRESS_JOBS) -I{} sh -c '\
	  log=$(REVF_STRESS)/logs/seed_{}.log; \
	  $(RUN_SIM) --top $(BENCH_TOP) -I $(REVF_STRESS) -I $(SOURCE_F)/tests/cases $(RTL_FILES_F) \
	    $(SOURCE_F)/tb/pbex_model.sv $(REVF_STRESS)/pbex_tb.sv $(SIM_MODELS) +test=segments +seed={} \
	    $(PERIOD_ARG_F) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|$(SIM_ASSERT_FAIL)" $$log; then echo "seed {}: passed"; \
	  else echo "seed {}: failed ($$log)"; fi' | sort -t' ' -k2 -n | tee $(REVF_STRESS)/summary.txt
	@! grep -q failed $(REVF_STRESS)/summary.txt

ci-signoff-revf: revf-source
	signoff run signoff/pbex_revf.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_revf

# The four-state reset run on F's RTL
revf-xprop: revf-source
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(RTL_FILES_F)"

# Revision D's routed layout timed by path class at D's periods and at F's,
# on the parasitics of D's sign-off run (SIGNOFF_RUN_D), one corner a session
REVF_ON_REVD ?= build/revf_on_revd

.PHONY: revf-on-revd
revf-on-revd: $(DESIGN_F)
	for corner in slow fast; do \
	  spef=$(PARASITICS_D)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	  for periods in "" "$(PERIODS_F)"; do \
	    env $$periods DEF=$(BUILD_D)/final/pbex.def SPEF=$$spef CORNER=$$corner REPORTS=$(REVF_ON_REVD) \
	      $(LAYOUT_RUN) scripts/revf_on_revd.tcl || exit 1; \
	  done; \
	done

# F's views must carry E's arcs into eq_ready, and are timed beside flat
# timing with the parasitics of F's sign-off run
VIEWS_F         := $(BUILD_F)/views
SIGNOFF_RUN_F   ?= pbex_revf

.PHONY: revf-views-readback revf-views-figures

revf-views-readback: revf-views
	python3 scripts/readback.py $(VIEWS_F) $(BUILD_F)/final/pbex.def $(BUILD_F)/readback $(READBACK_OPTIONS) \
	  --arcs eq_valid:eq_ready eq_frame_start:eq_ready eq_symbol_start:eq_ready

revf-views-figures: revf-views-readback
	python3 scripts/view_figures.py $(VIEWS_F) $(BUILD_F)/final/pbex.def $(SIGNOFF_OUT)/$(SIGNOFF_RUN_F) \
	  $(BUILD_F)/readback $(BUILD_F)/readback/view-figures.txt $(FIGURES_OPTIONS)

# F's pins against revision D's, whose slot F takes
# D is not built from here, since F's periods stand in this make's variables
revf-pins: $(DESIGN_F)
	@test -f $(BUILD_D)/final/pbex.def || { echo "revf-pins: no layout of revision D, make revd first"; exit 1; }
	$(REVF_MAKE) final
	python3 scripts/pin_compare.py $(BUILD_D)/final/pbex.def $(BUILD_F)/final/pbex.def --moved revf/moved_pins.txt


# ============================================================================
# Hand-off views read back, and the figures of the run records
# ============================================================================

.PHONY: views-readback revb-views-readback views-figures revb-views-figures summaries

# Every SDC, SPEF, LEF and Liberty view is read into a fresh timing session,
# which must print no warning and hold the clocks and constraints of the
# session that wrote it
READBACK_OPTIONS = --threads $(THREADS) --modes $(MODES) --corners $(CORNERS)

views-readback: views
	python3 scripts/readback.py $(VIEWS) $(BUILD)/final/pbex.def $(BUILD)/readback $(READBACK_OPTIONS)

revb-views-readback: revb-views
	python3 scripts/readback.py $(VIEWS_B) $(BUILD_B)/final/pbex.def $(BUILD_B)/readback $(READBACK_OPTIONS)

# E's Liberty views must carry the arc from eq_valid to eq_ready
reve-views-readback: reve-views
	python3 scripts/readback.py $(VIEWS_E) $(BUILD_E)/final/pbex.def $(BUILD_E)/readback $(READBACK_OPTIONS) \
	  --arcs eq_valid:eq_ready eq_frame_start:eq_ready eq_symbol_start:eq_ready

revc-views-readback: revc-views
	python3 scripts/readback.py $(VIEWS_C) $(BUILD_C)/final/pbex.def $(BUILD_C)/readback $(READBACK_OPTIONS)

# Port timing of the Liberty views next to flat timing with the parasitics
# of a sign-off run of the same layout, e.g. SIGNOFF_RUN=full2
SIGNOFF_RUN     ?= pbex
SIGNOFF_RUN_B   ?= pbex_revb
SIGNOFF_RUN_C   ?= pbex_revc
FIGURES_OPTIONS = --threads $(THREADS) --corners $(CORNERS)

views-figures: views-readback
	python3 scripts/view_figures.py $(VIEWS) $(BUILD)/final/pbex.def $(SIGNOFF_OUT)/$(SIGNOFF_RUN) $(BUILD)/readback \
	  $(BUILD)/readback/view-figures.txt $(FIGURES_OPTIONS)

revb-views-figures: revb-views-readback
	python3 scripts/view_figures.py $(VIEWS_B) $(BUILD_B)/final/pbex.def $(SIGNOFF_OUT)/$(SIGNOFF_RUN_B) \
	  $(BUILD_B)/readback $(BUILD_B)/readback/view-figures.txt $(FIGURES_OPTIONS)

SIGNOFF_RUN_E ?= pbex_reve

reve-views-figures: reve-views-readback
	python3 scripts/view_figures.py $(VIEWS_E) $(BUILD_E)/final/pbex.def $(SIGNOFF_OUT)/$(SIGNOFF_RUN_E) \
	  $(BUILD_E)/readback $(BUILD_E)/readback/view-figures.txt $(FIGURES_OPTIONS)

revc-views-figures: revc-views-readback
	python3 scripts/view_figures.py $(VIEWS_C) $(BUILD_C)/final/pbex.def $(SIGNOFF_OUT)/$(SIGNOFF_RUN_C) \
	  $(BUILD_C)/readback $(BUILD_C)/readback/view-figures.txt $(FIGURES_OPTIONS)

# Timing and IR figures of one sign-off run, into the folder of its record:
# make summaries RUN=20261220-route SIGNOFF_RUN=full2
summaries:
	@test -n "$(RUN)" || { echo "summaries: name the run folder, e.g. RUN=20261220-route"; exit 1; }
	python3 scripts/summary.py $(SIGNOFF_OUT)/$(SIGNOFF_RUN) runs/$(RUN)

# ============================================================================
# Checks of the placed design
# ============================================================================

check-placed: $(BUILD)/3_1_gpl.odb
	IN_DB=$< $(RUN_PNR) scripts/check_placed.tcl

# The scan enable tree and the legal places exist only after detailed placement
check-floorplan: $(BUILD)/3_2_place.odb
	IN_DB=$< $(RUN_PNR) scripts/check_floorplan.tcl

$(STAMPS)/equivalence: $(STAMPS)/place_global FORCE
	@$(STAMP) $@ $< $(EQUIV_INPUTS)

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence | $(BUILD)/3_1_gpl.odb
	$(RUN_EQUIV) $(BUILD)/3_1_gpl.odb $(BUILD)/synth/stages $(RTL_FILES)

equivalence: $(BUILD)/equivalence/passed

EARLY_OUT ?= early

early: $(BUILD)/3_1_gpl.def
	signoff run $(SIGNOFF_CFG) --early $< --out $(SIGNOFF_OUT)/$(EARLY_OUT)

# Revision B is placed as revision A, and revision C is not placed before its
# ECO, so the early runs read A's placed design and C's synthesized netlist
early-revb: $(BUILD)/3_1_gpl.def
	signoff run signoff/pbex_revb.toml --early $< --out $(SIGNOFF_OUT)/early_revb

early-revc: $(BUILD_C)/synth/pbex.v
	signoff run signoff/pbex_revc.toml --early $< --out $(SIGNOFF_OUT)/early_revc

# ============================================================================
# Simulation
# ============================================================================

BENCH_TOP   := $(shell python3 scripts/design.py bench_top)
BENCH_FILES := $(shell python3 scripts/design.py bench_files)
BENCH_INC   := $(addprefix -I ,$(shell python3 scripts/design.py bench_inc))

# Every bench run of one design at its core period. The simulator's exit
# code does not follow a failed bench run, so a run passes only with exit
# code 0, its pass line and no fail line.
# Arguments: design.json, RTL files, log folder
define bench_runs
@mkdir -p $(3)
python3 scripts/design.py plusargs $(1) | while read -r plusargs; do \
	  log=$(3)/sim_$$(echo $$plusargs | tr -c 'a-z0-9\n' _).log; \
	  $(RUN_SIM) --top $(BENCH_TOP) $(addprefix -I ,$(shell python3 scripts/design.py bench_inc $(1))) \
	    $(2) $(shell python3 scripts/design.py bench_files $(1)) $(SIM_MODELS) \
	    $$plusargs +period_ns=$$(python3 scripts/design.py period clk $(1)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|$(SIM_ASSERT_FAIL)" $$log; then \
	    tail -20 $$log; echo "bench run failed: $$plusargs (exit code $$status, $$log)"; exit 1; \
	  fi; \
	  grep "^BENCH PASS\|FIGURE\|idle cycles" $$log | sed "s/^/$$plusargs: /"; \
	done
endef

sim:
	$(call bench_runs,$(DESIGN),$(RTL_FILES),$(BUILD)/logs/sim)

# ============================================================================
# Sign-off and continuous integration
# ============================================================================

# The project's own checks of the routed layout read the parasitics that the
# sign-off run extracted for each corner.
PARASITICS := $(SIGNOFF_OUT)/pbex/parasitics
FINAL_DEF  := $(BUILD)/final/pbex.def
LAYOUT_RUN := openroad -exit -no_splash -threads $(THREADS)

clock-tree:
	DEF=$(FINAL_DEF) SPEF=$(PARASITICS)/slow_1p08V_125C.spef CORNER=slow $(LAYOUT_RUN) scripts/clock_tree.tcl
	DEF=$(FINAL_DEF) SPEF=$(PARASITICS)/fast_1p32V_m40C.spef CORNER=fast $(LAYOUT_RUN) scripts/clock_tree.tcl

utilization:
	DEF=$(FINAL_DEF) STAGE=routed $(LAYOUT_RUN) scripts/utilization.tcl

hold-buffers:
	DEF=$(FINAL_DEF) $(LAYOUT_RUN) scripts/hold_buffers.tcl

revb-estimate:
	DEF=$(FINAL_DEF) SPEF=$(PARASITICS)/slow_1p08V_125C.spef $(LAYOUT_RUN) scripts/revb_estimate.tcl

# A revision passes its own RTL, routed netlist and chain order
XPROP_RTL     = $(RTL_FILES)
FINAL_NETLIST = $(BUILD)/final/pbex.v
CHAIN_ORDER   = $(BUILD)/scan_chains.txt

xprop:
	$(RUN_XPROP) $(XPROP_RTL) $(KIT_SIM_MODELS)

# The four-state run on the routed netlist, and the first unknown control
# output traced back through its cells from a waveform of the run's start
xprop-netlist:
	$(RUN_XPROP) $(FINAL_NETLIST) $(KIT_SIM_MODELS)

xprop-trace:
	@mkdir -p build/xprop/$(LEVEL)
	-$(RUN_XPROP_DUMP) build/xprop/$(LEVEL)/xprop.vcd $(FINAL_NETLIST) $(KIT_SIM_MODELS) > build/xprop/$(LEVEL)/xprop.log 2>&1
	python3 scripts/xprop_trace.py $(FINAL_NETLIST) build/xprop/$(LEVEL)/xprop.vcd eq_ready \
	  --known-depth 6 --show eq_valid,rst_n --window-ns $(TRACE_NS)

scan-shift:
	chains=$$(python3 scripts/scan_chains.py $(FINAL_NETLIST) --order $(CHAIN_ORDER)) || exit 1; \
	$(RUN_SCAN_SHIFT) $(FINAL_NETLIST) $(KIT_SIM_MODELS) $$chains

OWN_CHECKS := clock-tree utilization hold-buffers revb-estimate xprop scan-shift

# Revision D's reset recovery at the slow corner, and its spares. On other
# levels the recovery is only reported.
reset-tree:
	DEF=$(FINAL_DEF) SPEF=$(PARASITICS)/slow_1p08V_125C.spef CORNER=slow $(LAYOUT_RUN) scripts/reset_tree.tcl

spares:
	DEF=$(FINAL_DEF) SPARE_LIST=$(dir $(FINAL_DEF))spares.txt $(LAYOUT_RUN) scripts/spares.tcl

# SIGNOFF_FLAGS passes --record or --release to the three whole runs, which
# go one after the other
SIGNOFF_FLAGS ?=

signoff: views revb-views revc-views revd-views reve-views revf-views
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbex
	@failed=0; \
	for check in $(OWN_CHECKS) reset-tree signoff-revb signoff-revc signoff-revd signoff-reve signoff-revf; do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# The own checks of revisions B and C read their DEF, netlist and chain
# order, and the parasitics of their sign-off run. Revision B has revision
# A's RTL and chains.
REVB_CHECKS = LEVEL=pbex_revb FINAL_DEF=$(BUILD_B)/final/pbex.def FINAL_NETLIST=$(BUILD_B)/final/pbex.v \
              CHAIN_ORDER=$(BUILD)/scan_chains.txt PARASITICS=$(SIGNOFF_OUT)/pbex_revb/parasitics
REVC_CHECKS = LEVEL=pbex_revc FINAL_DEF=$(BUILD_C)/final/pbex.def FINAL_NETLIST=$(BUILD_C)/final/pbex.v \
              CHAIN_ORDER=$(BUILD_C)/final/scan_chains.txt PARASITICS=$(SIGNOFF_OUT)/pbex_revc/parasitics \
              XPROP_RTL="$(RTL_FILES_C)"

signoff-revb: revb-views
	signoff run signoff/pbex_revb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbex_revb
	@failed=0; \
	for check in clock-tree utilization hold-buffers xprop scan-shift; do \
	  $(MAKE) --no-print-directory $$check $(REVB_CHECKS) || { failed=$$((failed + 1)); echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

signoff-revc: revc-views
	signoff run signoff/pbex_revc.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbex_revc
	@failed=0; \
	for check in clock-tree utilization hold-buffers xprop scan-shift; do \
	  $(MAKE) --no-print-directory $$check $(REVC_CHECKS) || { failed=$$((failed + 1)); echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# Revision D reads its own targets through LEVEL, and its chains and RTL
REVD_CHECKS = LEVEL=pbex_revd FINAL_DEF=$(BUILD_D)/final/pbex.def FINAL_NETLIST=$(BUILD_D)/final/pbex.v \
              CHAIN_ORDER=$(BUILD_D)/scan_chains.txt PARASITICS=$(SIGNOFF_OUT)/pbex_revd/parasitics \
              XPROP_RTL="$(RTL_FILES_D)"

signoff-revd: revd-views
	signoff run signoff/pbex_revd.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbex_revd
	@failed=0; \
	for check in clock-tree utilization hold-buffers xprop scan-shift reset-tree spares; do \
	  $(MAKE) --no-print-directory $$check $(REVD_CHECKS) || { failed=$$((failed + 1)); echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# Revision E reads D's targets through LEVEL, D's chains as the ECO copies
# them, its own RTL, and the spares that it uses
REVE_CHECKS = LEVEL=pbex_reve FINAL_DEF=$(BUILD_E)/final/pbex.def FINAL_NETLIST=$(BUILD_E)/final/pbex.v \
              CHAIN_ORDER=$(BUILD_E)/final/scan_chains.txt PARASITICS=$(SIGNOFF_OUT)/pbex_reve/parasitics \
              XPROP_RTL="$(RTL_FILES_E)"

signoff-reve: reve-views
	signoff run signoff/pbex_reve.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbex_reve
	@failed=0; \
	for check in clock-tree utilization hold-buffers xprop xprop-netlist scan-shift reset-tree spares; do \
	  $(MAKE) --no-print-directory $$check $(REVE_CHECKS) || { failed=$$((failed + 1)); echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# Revision F reads D's targets through LEVEL, its own chains, RTL and periods,
# and compares its pins with D's layout
REVF_CHECKS = LEVEL=pbex_revf FINAL_DEF=$(BUILD_F)/final/pbex.def FINAL_NETLIST=$(BUILD_F)/final/pbex.v \
              CHAIN_ORDER=$(BUILD_F)/scan_chains.txt PARASITICS=$(SIGNOFF_OUT)/pbex_revf/parasitics \
              XPROP_RTL="$(RTL_FILES_F)" $(PERIODS_F)

signoff-revf: revf-views
	signoff run signoff/pbex_revf.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbex_revf
	@failed=0; \
	for check in clock-tree utilization hold-buffers xprop xprop-netlist scan-shift reset-tree spares revf-pins; do \
	  $(MAKE) --no-print-directory $$check $(REVF_CHECKS) || { failed=$$((failed + 1)); echo "own check failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# Each step runs even when an earlier one fails, and the last line counts them
CI_STEPS := ci-signoff ci-signoff-revc ci-signoff-revd ci-signoff-reve ci-signoff-revf reve-xprop revf-xprop check-placed \
            equivalence early early-revb early-revc check-floorplan revd-check-placed revd-equivalence revd-early \
            revd-check-floorplan reve-early revf-check-placed revf-equivalence revf-early revf-check-floorplan

ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

# Revision C's bench on the patched copy
ci-signoff-revc: revc-source
	signoff run signoff/pbex_revc.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_revc

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci step failed: $$step"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:

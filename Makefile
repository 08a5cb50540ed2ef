LEVELS := xpic_beam xpic_top
PARTITION := xpic_beam
TOP := xpic_top

include tools/flow.mk

# ECOS
# A metal-only ECO on the routed top is listed here by name, with the level
# that it writes, the level whose final database it changes, the patches that
# its sources take in order and its own scripts besides (section ECOS below).
# Release 2.0 has none, and the top is handed off as built.
ECOS :=
RELEASE_TOP := build/$(TOP)
RELEASE_SIGNOFF := $(TOP)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.NOTINTERMEDIATE:
PHONY_CHECKS := check check-function check-function-beam check-function-top check-unit check-reset-x check-mtbf check-route check-eq check-scan check-gray check-flat check-utilization signoff
.PHONY: $(PHONY_CHECKS) report-cells report-spares all synth place beam-place top-place beam-synth top-synth abstract doc-pictures check-floorplan early ci-flow beam-cts beam-grt beam-route beam-final beam-gds top-cts top-grt top-route top-final top-gds cts route final gds clean-% eco-final FORCE

all: place

# SOURCES
RTL_xpic_beam := $(sort $(wildcard rtl/common/*.sv rtl/beam/*.sv))
RTL_xpic_top := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

# The functional constraints, or a stand-in until they are committed
sdc = $(firstword $(wildcard constraints/$(1)_func.sdc) build/sdc/$(1)_func.sdc)

# PARTITION VIEWS
# The placed abstract (ABSTRACT_STAGE) lets the top start before the
# partition is routed. The top now reads the routed partition's final views.
ABSTRACT_STAGE := 4_place
VIEWS := build/$(PARTITION)/abstract
VIEW_LEF := $(VIEWS)/$(PARTITION).lef
VIEW_LIBS := $(foreach corner,$(CORNERS),$(VIEWS)/$(PARTITION)_$(corner).lib)
FINAL_VIEWS := build/$(PARTITION)/final_views
FINAL_VIEW_LEF := $(FINAL_VIEWS)/$(PARTITION).lef
FINAL_VIEW_FILES := $(FINAL_VIEW_LEF) $(foreach corner,$(CORNERS),$(FINAL_VIEWS)/$(PARTITION)_$(corner).lib)

MACRO_LEFS_xpic_beam := $(SRAM_LEFS)
MACRO_LEFS_xpic_top := $(SRAM_LEFS) $(FINAL_VIEW_LEF)
MACRO_LIB_xpic_beam :=
MACRO_LIB_xpic_top := $(FINAL_VIEWS)/$(PARTITION)_slow.lib
MACRO_GDS_xpic_beam :=
MACRO_GDS_xpic_top := build/$(PARTITION)/final.gds
BLACKBOXES_xpic_beam :=
BLACKBOXES_xpic_top :=

# Slow corner libraries of a level
libs = $(CELL_LIB_slow) $(SRAM_LIBS_slow) $(MACRO_LIB_$(1))

# Environment of every layout stage
stage_env = DESIGN=$* CFG=flow/$*.cfg.tcl SDC=$(call sdc,$*) \
  MACRO_LEFS="$(MACRO_LEFS_$*)" LIBS="$(call libs,$*)"

# CONTENT STAMPS
# Every recipe touches its outputs at the end, because a tool that restores a
# result from its cache can leave it with an earlier date than the stamp.
# A stage reruns when the digest of its inputs and its command changes, not their
# dates. The stamp is checked on every call and rewritten only on a change.
define stamp
@mkdir -p $(@D)
@sum=$$( { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum | cut -c1-64 ); \
  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs of $(basename $@) changed"; fi
endef

# 1 SYNTHESIS
build/%/1_synth.stamp: tools/synth.tcl $(TECH_LEF) $(CELL_LEF) $$(RTL_$$*) $$(call sdc,$$*) $$(MACRO_LEFS_$$*) $$(MACRO_LIB_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_TOOL) $(call libs,$*) $(THREADS))

build/%/1_synth.v: build/%/1_synth.stamp
	@echo "synthesis of $*"
	@DESIGN=$* NETLIST=$@ SDC=$(call sdc,$*) RTL="$(RTL_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  SYNTH_LIBS="$(call libs,$*)" BLACKBOXES="$(BLACKBOXES_$*)" THREADS=$(THREADS) \
	  $(SYNTH_TOOL) > $(@D)/1_synth.log 2>&1 || { tail -30 $(@D)/1_synth.log; exit 1; }
	@touch $@
	@grep -E '^cells .*without' $(@D)/1_synth.log

# Each layout stage writes its DEF beside its database.
build/%.def: build/%.odb
	@test -f $@ || { echo "$@ is missing; remove $< to write it again" >&2; exit 1; }

# 2 FLOORPLAN: outline, macros, pins, scan cells
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl

build/%/2_floorplan.stamp: $(FLOORPLAN_SCRIPTS) $(TECH_LEF) $(CELL_LEF) flow/$$*.cfg.tcl $$(wildcard flow/$$*.pins.csv) $$(call sdc,$$*) build/%/1_synth.v $$(MACRO_LEFS_$$*) $$(MACRO_LIB_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL))

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	@echo "floorplan of $*"
	@$(stage_env) NETLIST=build/$*/1_synth.v OUT=build/$*/2_floorplan \
	  $(PNR_TOOL) flow/floorplan.tcl > build/$*/2_floorplan.log 2>&1 || { tail -30 build/$*/2_floorplan.log; exit 1; }
	@touch build/$*/2_floorplan.odb build/$*/2_floorplan.def

# 3 POWER GRID
build/%/3_pdn.stamp: flow/pdn.tcl flow/$$*.cfg.tcl build/%/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL))

build/%/3_pdn.odb: build/%/3_pdn.stamp
	@echo "power grid of $*"
	@$(stage_env) IN=build/$*/2_floorplan.odb OUT=build/$*/3_pdn \
	  $(PNR_TOOL) flow/pdn.tcl > build/$*/3_pdn.log 2>&1 || { tail -30 build/$*/3_pdn.log; exit 1; }
	@touch build/$*/3_pdn.odb build/$*/3_pdn.def

# 4 PLACEMENT
build/%/4_place.stamp: flow/place.tcl flow/spares.tcl flow/$$*.cfg.tcl $$(call sdc,$$*) build/%/3_pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(call libs,$*))

build/%/4_place.odb: build/%/4_place.stamp
	@echo "placement of $*"
	@$(stage_env) IN=build/$*/3_pdn.odb OUT=build/$*/4_place \
	  $(PNR_TOOL) flow/place.tcl > build/$*/4_place.log 2>&1 || { tail -30 build/$*/4_place.log; exit 1; }
	@touch build/$*/4_place.odb build/$*/4_place.def
	@grep -E '^(utilization|wns|tns)' build/$*/4_place.log || true

# PICTURES
build/%/4_place.png.stamp: flow/picture.tcl build/%/4_place.def FORCE
	$(call stamp,$(filter-out FORCE,$^),$(IMAGE_TOOL))

build/%/4_place.png: build/%/4_place.png.stamp
	@DEF=build/$*/4_place.def IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(IMAGE_TOOL) flow/picture.tcl > build/$*/4_place.png.log 2>&1 || { tail -20 build/$*/4_place.png.log; exit 1; }
	@touch $@
	@echo "picture $@"

# ABSTRACT
# The views are timed without the drivers that the constraints put on the
# partition's inputs, and each corner is written in a session of its own.
$(VIEWS)/abstract.sdc: $$(call sdc,$(PARTITION))
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/abstract.stamp: flow/abstract.tcl flow/$(PARTITION).cfg.tcl $(VIEWS)/abstract.sdc build/$(PARTITION)/$(ABSTRACT_STAGE).odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(CORNERS))

define abstract_corner
	@echo "abstract of $(PARTITION), $(1) corner"
	@DESIGN=$(PARTITION) CFG=flow/$(PARTITION).cfg.tcl SDC=$(VIEWS)/abstract.sdc CORNER=$(1) \
	  LIBS="$(CELL_LIB_$(1)) $(SRAM_LIBS_$(1))" IN=build/$(PARTITION)/$(ABSTRACT_STAGE).odb OUT=$(VIEWS)/$(PARTITION) \
	  $(PNR_TOOL) flow/abstract.tcl > $(VIEWS)/$(1).log 2>&1 || { tail -30 $(VIEWS)/$(1).log; exit 1; }

endef

$(VIEW_LEF) $(VIEW_LIBS) &: $(VIEWS)/abstract.stamp
	$(foreach corner,$(CORNERS),$(call abstract_corner,$(corner)))
	@touch $(VIEW_LEF) $(VIEW_LIBS)

# LEVEL TARGETS
beam-synth: build/$(PARTITION)/1_synth.v
top-synth: build/$(TOP)/1_synth.v
synth: beam-synth top-synth

beam-place: build/$(PARTITION)/4_place.odb build/$(PARTITION)/4_place.png $(VIEW_LEF) $(VIEW_LIBS)
top-place: build/$(TOP)/4_place.odb build/$(TOP)/4_place.png
place: beam-place top-place

abstract: $(VIEW_LEF) $(VIEW_LIBS)

# FLOORPLAN CHECKS
CHECK_LEFS_xpic_beam := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHECK_LEFS_xpic_top := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(FINAL_VIEW_LEF)

# Each level's placed layout is checked as it stands, and then once more with
# its last spare island taken out, where the check must fail.
check-floorplan: build/$(PARTITION)/4_place.def build/$(TOP)/4_place.def $(FINAL_VIEW_LEF)
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py --def build/$(level)/4_place.def \
	  --cfg flow/$(level).cfg.tcl --limits signoff/$(level).limits.toml $(addprefix --lef ,$(CHECK_LEFS_$(level))) || status=1; ) \
	$(foreach level,$(LEVELS),island=$$(grep -o -E '^ +- spare_[0-9]+_' build/$(level)/4_place.def | sort -u | tail -1 | tr -d ' -'); \
	  test -n "$$island" || { echo "FAIL $(level): no spare island to take out"; status=1; }; \
	  mkdir -p build/check; grep -v -E "^ +- $${island}" build/$(level)/4_place.def > build/check/$(level)_without_island.def; \
	  if python3 scripts/check_floorplan.py --def build/check/$(level)_without_island.def \
	    --cfg flow/$(level).cfg.tcl --limits signoff/$(level).limits.toml $(addprefix --lef ,$(CHECK_LEFS_$(level))) \
	    > build/check/$(level)_without_island.log; then \
	    echo "FAIL $(level): the check passes without island $${island%_}"; status=1; \
	  elif grep -q -E '^FAIL [a-z_]+ spare cells' build/check/$(level)_without_island.log; then \
	    echo "PASS $(level): without island $${island%_} the check fails: $$(grep -E '^FAIL [a-z_]+ spare cells' build/check/$(level)_without_island.log)"; \
	  else \
	    echo "FAIL $(level): without island $${island%_} the check fails elsewhere"; cat build/check/$(level)_without_island.log; status=1; \
	  fi; ) \
	exit $$status

# Utilization by the specification's definition, keep-outs, pins, layers and
# chains on each level's final database
# on each level's final database, the top's as handed off
level_final = $(if $(filter $(TOP),$(1)),$(RELEASE_TOP),build/$(1))

check-utilization: build/$(PARTITION)/final.def $(RELEASE_TOP)/final.def $(FINAL_VIEW_LEF)
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py --routed --def $(call level_final,$(level))/final.def \
	  --netlist $(call level_final,$(level))/1_synth.v \
	  --cfg flow/$(level).cfg.tcl --limits signoff/$(level).limits.toml $(addprefix --lef ,$(CHECK_LEFS_$(level))) || status=1; ) \
	exit $$status

# EARLY SIGN-OFF
# Constraints and taps of each placed level, before the tree and routing
early: build/$(PARTITION)/4_place.def build/$(TOP)/4_place.def
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/4_place.def --out build/early/beam
	signoff run signoff/$(TOP).toml --early build/$(TOP)/4_place.def --out build/early/top

# CI
# Both levels through detailed routing to their final databases, the
# floorplan, early sign-off and route checks of each, then the proofs and
# simulations on the last netlists; make stops at the first failure.
ci-flow: beam-final top-final
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) check-route
	$(MAKE) check-eq
	$(MAKE) check-scan
	$(MAKE) check-gray
	$(MAKE) check-flat
	$(MAKE) check-mtbf
	$(MAKE) check-utilization

# LATER STAGES
# Settings of the stages after placement are kept apart, so that trying them
# does not place the level again.
fast_libs = $(CELL_LIB_fast) $(SRAM_LIBS_fast) $(MACRO_LIB_FAST_$(1))
MACRO_LIB_FAST_xpic_beam :=
MACRO_LIB_FAST_xpic_top := $(FINAL_VIEWS)/$(PARTITION)_fast.lib
shift_sdc = constraints/$(1)_shift.sdc
late_env = $(stage_env) ROUTE_CFG=flow/$*.route.cfg.tcl FAST_LIBS="$(call fast_libs,$*)" SHIFT_SDC=$(call shift_sdc,$*)
LATE_INPUTS = flow/timing.tcl $(PNR_SETTINGS) flow/$$*.cfg.tcl flow/$$*.route.cfg.tcl $$(call sdc,$$*) $$(call shift_sdc,$$*)

# 5 SCAN CHAINS AND CLOCK TREES
build/%/5_cts.stamp: flow/cts.tcl flow/scan_stitch.tcl $(LATE_INPUTS) build/%/4_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(call libs,$*) $(call fast_libs,$*))

build/%/5_cts.odb: build/%/5_cts.stamp
	@echo "scan chains and clock trees of $*"
	@$(late_env) IN=build/$*/4_place.odb OUT=build/$*/5_cts \
	  $(PNR_TOOL) flow/cts.tcl > build/$*/5_cts.log 2>&1 || { tail -30 build/$*/5_cts.log; exit 1; }
	@touch build/$*/5_cts.odb build/$*/5_cts.def
	@grep -E '^(scan chain|lane tree|wns|tns|hold)' build/$*/5_cts.log || true

# 6 GLOBAL ROUTE
# The stage fails on overflow, after writing its congestion report and map.
build/%/6_grt.stamp: flow/global_route.tcl flow/congestion.tcl $(LATE_INPUTS) build/%/5_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(call libs,$*) $(call fast_libs,$*))

build/%/6_grt.odb: build/%/6_grt.stamp
	@echo "global route of $*"
	@$(late_env) IN=build/$*/5_cts.odb OUT=build/$*/6_grt \
	  $(PNR_TOOL) flow/global_route.tcl > build/$*/6_grt.log 2>&1 || { tail -30 build/$*/6_grt.log; exit 1; }
	@touch build/$*/6_grt.odb build/$*/6_grt.def
	@grep -E '^(overflow|antenna|before repair|wns|tns|hold)' build/$*/6_grt.log || true

# 6 DETAILED ROUTE
build/%/6_route.stamp: flow/route.tcl $(LATE_INPUTS) build/%/6_grt.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(call libs,$*) $(call fast_libs,$*))

build/%/6_route.odb: build/%/6_route.stamp
	@echo "detailed route of $*"
	@$(late_env) IN=build/$*/6_grt.odb OUT=build/$*/6_route \
	  $(PNR_TOOL) flow/route.tcl > build/$*/6_route.log 2>&1 || { tail -30 build/$*/6_route.log; exit 1; }
	@touch build/$*/6_route.odb build/$*/6_route.def
	@grep -E '^(router violations|antenna|wns|tns|hold)' build/$*/6_route.log || true

# ROUTE CHECK
# The routed database of each level against its constraints, macros,
# supplies, routes and slack. It changes nothing, so it runs on every call.
check-route: build/$(PARTITION)/6_route.odb build/$(TOP)/6_route.odb $(foreach eco,$(ECOS),build/$(ECO_LEVEL_$(eco))/final.odb)
	@status=0; \
	for level in $(LEVELS) $(foreach eco,$(ECOS),$(ECO_LEVEL_$(eco))); do \
	  echo "route check of $$level"; \
	  $(MAKE) --no-print-directory -s route-check-$$level || status=1; \
	done; \
	exit $$status

route-check-%:
	@DESIGN=$* CFG=flow/$*.cfg.tcl SDC=$(call sdc,$*) LIBS="$(call libs,$*)" FAST_LIBS="$(call fast_libs,$*)" \
	  SHIFT_SDC=$(call shift_sdc,$*) IN=build/$*/6_route.odb LOG=build/$*/6_route.log DRC=build/$*/6_route_drc.rpt \
	  PENDING=signoff/pending $(PNR_TOOL) flow/route_check.tcl > build/$*/route_check.log 2>&1 \
	  || { grep -E '^(FAULT|Error|ERROR)' build/$*/route_check.log | tail -30; exit 1; }
	@grep -E '^(route check|routed slack)' build/$*/route_check.log

# 7 ECO
# The routed layout is timed on sign-off's own parasitics at sign-off's
# corners in both modes, and repaired only where they show violations. A
# clean layout is passed on unchanged.
build/%/7_eco.stamp: flow/eco.tcl flow/extract.tcl $(ECO_SETTINGS) $(LATE_INPUTS) $(RCX_RULES) build/%/6_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(RC_TOOL) $(RC_SCALES) $(call libs,$*) $(call fast_libs,$*))

build/%/7_eco.odb: build/%/7_eco.stamp
	@echo "ECO of $*"
	@DEF=build/$*/6_route.def MACRO_LEFS="$(MACRO_LEFS_$*)" OUT=build/$*/6_route_rc RC_SCALES="$(RC_SCALES)" \
	  $(RC_TOOL) flow/extract.tcl > build/$*/6_route_rc.log 2>&1 || { tail -30 build/$*/6_route_rc.log; exit 1; }
	@$(late_env) IN=build/$*/6_route.odb OUT=build/$*/7_eco SPEF_DIR=build/$*/6_route_rc \
	  RC_TOOL="$(RC_TOOL)" RC_SCALES="$(RC_SCALES)" ECO_SETTINGS=$(ECO_SETTINGS) \
	  $(PNR_TOOL) flow/eco.tcl > build/$*/7_eco.log 2>&1 || { tail -30 build/$*/7_eco.log; exit 1; }
	@touch build/$*/7_eco.odb build/$*/7_eco.def build/$*/7_eco_changes.rpt
	@grep -E '^eco:' build/$*/7_eco.log

# 8 FINAL DATABASE
build/%/final.stamp: flow/final.tcl $(LATE_INPUTS) build/%/7_eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PNR_TOOL) $(call libs,$*) $(call fast_libs,$*))

build/%/final.odb: build/%/final.stamp
	@echo "final database of $*"
	@$(late_env) IN=build/$*/7_eco.odb OUT=build/$*/final \
	  $(PNR_TOOL) flow/final.tcl > build/$*/final.log 2>&1 || { tail -30 build/$*/final.log; exit 1; }
	@touch build/$*/final.odb build/$*/final.def build/$*/final.v build/$*/final.spef
	@grep -E '^(fill|wns|tns|hold|utilization)' build/$*/final.log || true

# The netlist and parasitics are written with the final database.
build/%/final.v: build/%/final.odb
	@test -f $@ || { echo "$@ is missing; remove $< to write it again" >&2; exit 1; }

build/%/final.spef: build/%/final.odb
	@test -f $@ || { echo "$@ is missing; remove $< to write it again" >&2; exit 1; }

# PARASITICS BY CORNER
# Every check after routing, the partition's timing views and the hand-off
# read the wires as sign-off does: one extraction of the final DEF with the
# kit's rules, its capacitance scaled 1.12 at the slow corner and 0.88 at the
# fast one (signoff help timing). The router's own extraction reads up to 7%
# less on some nets (runs/signoff_rc_1.rst), so it serves the flow's repairs
# only.
PARASITIC_CORNERS := slow typ fast
RC_SCALES := slow 1.12 typ 1 fast 0.88
RC_TOOL := openroad -threads $(THREADS) -no_splash -exit
parasitic_files = $(foreach corner,$(PARASITIC_CORNERS),build/$(1)/parasitics/$(corner).spef)

# One file marks the corner files as written, since make remade a group of
# pattern targets whenever a rule asked for more than one of them.
parasitics = build/$(1)/parasitics/done

build/%/parasitics.stamp: flow/extract.tcl $(TECH_LEF) $(CELL_LEF) $(RCX_RULES) build/%/final.def $$(MACRO_LEFS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(RC_TOOL) $(RC_SCALES))

build/%/parasitics/done: build/%/parasitics.stamp
	@echo "parasitics of $* by corner"
	@DEF=build/$*/final.def MACRO_LEFS="$(MACRO_LEFS_$*)" OUT=build/$*/parasitics RC_SCALES="$(RC_SCALES)" \
	  $(RC_TOOL) flow/extract.tcl > build/$*/parasitics.log 2>&1 || { tail -30 build/$*/parasitics.log; exit 1; }
	@touch $@

# GDS
# The cells' and SRAMs' layouts are merged into the final DEF. The layout
# technology names its LEFs relative to the DEF's folder.
build/%/klayout.lyt: $(TECH_LEF) $(CELL_LEF) $$(MACRO_LEFS_$$*)
	@mkdir -p $(@D)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*) --reference-dir $(@D) --map-files $(PLATFORM)/sg13g2.map

build/%/final.gds: build/%/final.def build/%/klayout.lyt
	@echo "stream of $*"
	@for gds in $(MACRO_GDS_$*); do test -f $$gds || { echo "$$gds is missing; make beam-final writes it" >&2; exit 1; }; done
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(STREAM_TOOL) -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS) $(MACRO_GDS_$*)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/final_gds.log 2>&1 || { tail -30 build/$*/final_gds.log; exit 1; }
	@touch $@

# PICTURES OF THE LATER STAGES
build/%/6_grt.png.stamp: flow/picture.tcl build/%/6_grt.def FORCE
	$(call stamp,$(filter-out FORCE,$^),$(IMAGE_TOOL))

build/%/6_grt.png: build/%/6_grt.png.stamp
	@DEF=build/$*/6_grt.def IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(IMAGE_TOOL) flow/picture.tcl > build/$*/6_grt.png.log 2>&1 || { tail -20 build/$*/6_grt.png.log; exit 1; }
	@touch $@
	@echo "picture $@"

build/%/final.png.stamp: flow/picture.tcl build/%/final.def FORCE
	$(call stamp,$(filter-out FORCE,$^),$(IMAGE_TOOL))

build/%/final.png: build/%/final.png.stamp
	@DEF=build/$*/final.def IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(IMAGE_TOOL) flow/picture.tcl > build/$*/final.png.log 2>&1 || { tail -20 build/$*/final.png.log; exit 1; }
	@touch $@
	@echo "picture $@"

# DOCUMENT PICTURES
# The small pictures that the README and the run records show, from the final
# DEF of each level, with the wires left out so that the spare islands show,
# and the top's global-route map. Committed with the run that made them.
doc-pictures: build/$(PARTITION)/final.def $(RELEASE_TOP)/final.def build/$(TOP)/6_grt.png
	@DEF=$(RELEASE_TOP)/final.def IMAGE=doc/pictures/xpic_top_routed.png MACRO_LEFS="$(MACRO_LEFS_$(TOP))" PIXELS=1200 HIDE_NETS=1 \
	  $(IMAGE_TOOL) flow/picture.tcl > build/$(TOP)/doc_picture.log 2>&1 || { tail -20 build/$(TOP)/doc_picture.log; exit 1; }
	@DEF=build/$(PARTITION)/final.def IMAGE=doc/pictures/xpic_beam_routed.png MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" PIXELS=600 HIDE_NETS=1 \
	  $(IMAGE_TOOL) flow/picture.tcl > build/$(PARTITION)/doc_picture.log 2>&1 || { tail -20 build/$(PARTITION)/doc_picture.log; exit 1; }
	@cp build/$(TOP)/6_grt_congestion.png doc/pictures/xpic_top_congestion.png
	@echo "pictures in doc/pictures"

# FINAL VIEWS OF THE PARTITION
# Written from the final database and that corner's extracted wires, one
# corner a session.
$(FINAL_VIEWS)/views.stamp: flow/abstract.tcl flow/$(PARTITION).cfg.tcl $(VIEWS)/abstract.sdc build/$(PARTITION)/final.odb $(call parasitics,$(PARTITION)) FORCE
	$(call stamp,$(filter-out FORCE %/done,$^) $(call parasitic_files,$(PARTITION)),$(PNR_TOOL) $(CORNERS))

define final_view_corner
	@echo "final view of $(PARTITION), $(1) corner"
	@DESIGN=$(PARTITION) CFG=flow/$(PARTITION).cfg.tcl SDC=$(VIEWS)/abstract.sdc CORNER=$(1) \
	  LIBS="$(CELL_LIB_$(1)) $(SRAM_LIBS_$(1))" IN=build/$(PARTITION)/final.odb SPEF=build/$(PARTITION)/parasitics/$(1).spef \
	  OUT=$(FINAL_VIEWS)/$(PARTITION) \
	  $(PNR_TOOL) flow/abstract.tcl > $(FINAL_VIEWS)/$(1).log 2>&1 || { tail -30 $(FINAL_VIEWS)/$(1).log; exit 1; }

endef

$(FINAL_VIEWS)/views.done: $(FINAL_VIEWS)/views.stamp
	$(foreach corner,$(CORNERS),$(call final_view_corner,$(corner)))
	@touch $(FINAL_VIEW_FILES) $@

# The top takes the partition's views and GDS as released by beam-final, and
# builds the views here only where they are missing. A change to a later
# stage's script then does not route the partition again under a placed top.
$(FINAL_VIEW_FILES) &:
	@$(MAKE) --no-print-directory $(FINAL_VIEWS)/views.done

# PARTITION TARGETS
beam-cts: build/$(PARTITION)/5_cts.odb
beam-grt: build/$(PARTITION)/6_grt.odb build/$(PARTITION)/6_grt.png
beam-route: build/$(PARTITION)/6_route.odb
beam-final: build/$(PARTITION)/final.def build/$(PARTITION)/final.v build/$(PARTITION)/final.gds build/$(PARTITION)/final.png $(FINAL_VIEWS)/views.done
beam-gds: build/$(PARTITION)/final.gds

# TOP TARGETS
top-cts: build/$(TOP)/5_cts.odb
top-grt: build/$(TOP)/6_grt.odb build/$(TOP)/6_grt.png
top-route: build/$(TOP)/6_route.odb
top-final: build/$(TOP)/final.def build/$(TOP)/final.v build/$(TOP)/final.gds build/$(TOP)/final.png
top-gds: build/$(TOP)/final.gds

cts: beam-cts
route: beam-route
final: beam-final
gds: beam-gds

clean-%:
	rm -rf build/$*

# ECOS
# An ECO changes a routed top without placing it again. Its RTL and bench
# changes are patches, applied here in order to a copy of the sources, so
# that the sources themselves keep rebuilding the release below. The patched
# RTL is synthesized as the reference of the ECO, and the ECO script
# (eco/NAME/eco.tcl, with eco/start.tcl and eco/finish.tcl) brings the change
# into the routed database of the level below and finishes it to fill.
TB_SOURCES := $(sort $(wildcard tb/*.sv tb/*.sh tb/*.rst tb/models/*.v))

define eco_rules
$(ECO_LEVEL_$(1))_SRC := build/eco/$(1)
MACRO_LEFS_$(ECO_LEVEL_$(1)) := $(MACRO_LEFS_$(TOP))
MACRO_GDS_$(ECO_LEVEL_$(1)) := $(MACRO_GDS_$(TOP))

build/eco/$(1)/sources.stamp: $(foreach eco,$(ECO_CHAIN_$(1)),$(wildcard eco/$(eco)/rtl.patch eco/$(eco)/tb.patch)) $(sort $(wildcard rtl/*/*.sv)) $(TB_SOURCES) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),patch -p1)

# The copy is patched in a folder of its own and moved in place whole, so
# that a make beside this one never sees it half patched.
build/eco/$(1)/sources.done: build/eco/$(1)/sources.stamp
	@echo "patches of $(1)"
	@work=$$$$(mktemp -d build/eco/$(1)/patch.XXXXXX); \
	cp -r rtl tb $$$$work/; \
	( cd $$$$work $(foreach patch,$(filter %.patch,$(foreach eco,$(ECO_CHAIN_$(1)),$(wildcard eco/$(eco)/rtl.patch eco/$(eco)/tb.patch))),&& patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(patch)) ) \
	  || { rm -rf $$$$work; exit 1; }; \
	rm -rf build/eco/$(1)/rtl build/eco/$(1)/tb; \
	mv -T $$$$work/rtl build/eco/$(1)/rtl && mv -T $$$$work/tb build/eco/$(1)/tb; \
	rmdir $$$$work
	@touch $$@

build/$(ECO_LEVEL_$(1))/1_synth.stamp: tools/synth.tcl $(TECH_LEF) $(CELL_LEF) $(foreach eco,$(ECO_CHAIN_$(1)),eco/$(eco)/rtl.patch) $(RTL_$(TOP)) $(call sdc,$(TOP)) $(MACRO_LEFS_$(TOP)) $(MACRO_LIB_$(TOP)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(SYNTH_TOOL) $(call libs,$(TOP)) $(THREADS))

build/$(ECO_LEVEL_$(1))/1_synth.v: build/$(ECO_LEVEL_$(1))/1_synth.stamp build/eco/$(1)/sources.done
	@echo "synthesis of $(TOP) with $(1)"
	@DESIGN=$(TOP) NETLIST=$$@ SDC=$(call sdc,$(TOP)) RTL="$(addprefix build/eco/$(1)/,$(RTL_$(TOP)))" MACRO_LEFS="$(MACRO_LEFS_$(TOP))" \
	  SYNTH_LIBS="$(call libs,$(TOP))" BLACKBOXES="$(BLACKBOXES_$(TOP))" THREADS=$(THREADS) \
	  $(SYNTH_TOOL) > $$(@D)/1_synth.log 2>&1 || { tail -30 $$(@D)/1_synth.log; exit 1; }
	@touch $$@
	@grep -E '^cells .*without' $$(@D)/1_synth.log

# The ECO reads the final database of the level below and the timing of its
# sign-off parasitics, and writes the final database, DEF and netlist of the
# ECO'd top.
build/$(ECO_LEVEL_$(1))/final.stamp: eco/$(1)/eco.tcl $(ECO_LIB_$(1)) flow/timing.tcl $(PNR_SETTINGS) $(ECO_SETTINGS) flow/$(TOP).cfg.tcl flow/$(TOP).route.cfg.tcl \
  $(call sdc,$(TOP)) $(call shift_sdc,$(TOP)) build/$(ECO_BASE_$(1))/final.odb $(call parasitics,$(ECO_BASE_$(1))) build/$(ECO_LEVEL_$(1))/1_synth.v FORCE
	$$(call stamp,$$(filter-out FORCE %/done,$$^) $(call parasitic_files,$(ECO_BASE_$(1))),$(PNR_TOOL) $(RC_TOOL) $(RC_SCALES) $(call libs,$(TOP)) $(call fast_libs,$(TOP)))

build/$(ECO_LEVEL_$(1))/final.odb: build/$(ECO_LEVEL_$(1))/final.stamp
	@echo "ECO $(1) of $(ECO_BASE_$(1))"
	@start=$$$$(date +%s); \
	DESIGN=$(TOP) CFG=flow/$(TOP).cfg.tcl ROUTE_CFG=flow/$(TOP).route.cfg.tcl SDC=$(call sdc,$(TOP)) SHIFT_SDC=$(call shift_sdc,$(TOP)) \
	  MACRO_LEFS="$(MACRO_LEFS_$(TOP))" LIBS="$(call libs,$(TOP))" FAST_LIBS="$(call fast_libs,$(TOP))" \
	  IN=build/$(ECO_BASE_$(1))/final.odb SPEF_DIR=build/$(ECO_BASE_$(1))/parasitics NETLIST=build/$(ECO_LEVEL_$(1))/1_synth.v OUT=build/$(ECO_LEVEL_$(1))/final \
	  RC_TOOL="$(RC_TOOL)" RC_SCALES="$(RC_SCALES)" ECO_SETTINGS=$(ECO_SETTINGS) $(PNR_TOOL) eco/$(1)/eco.tcl > build/$(ECO_LEVEL_$(1))/eco.log 2>&1 \
	  || { tail -30 build/$(ECO_LEVEL_$(1))/eco.log; exit 1; }; \
	echo "eco run time $$$$(( $$$$(date +%s) - start )) s, $(THREADS) threads" | tee -a build/$(ECO_LEVEL_$(1))/eco.log
	@touch build/$(ECO_LEVEL_$(1))/final.odb build/$(ECO_LEVEL_$(1))/final.def build/$(ECO_LEVEL_$(1))/final.v
	@grep -E '^(eco |scan chain|utilization)' build/$(ECO_LEVEL_$(1))/eco.log || true

build/$(ECO_LEVEL_$(1))/final.def build/$(ECO_LEVEL_$(1))/final.v: build/$(ECO_LEVEL_$(1))/final.odb
	@test -f $$@ || { echo "$$@ is missing; remove $$< to write it again" >&2; exit 1; }

# The GDS of an ECO'd top keeps the top's cell name.
build/$(ECO_LEVEL_$(1))/final.gds: build/$(ECO_LEVEL_$(1))/final.def build/$(ECO_LEVEL_$(1))/klayout.lyt build/$(PARTITION)/final.gds
	@echo "stream of $(ECO_LEVEL_$(1))"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(STREAM_TOOL) -rd design_name=$(TOP) -rd in_def=$$< \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS) $(MACRO_GDS_$(TOP))" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=build/$(ECO_LEVEL_$(1))/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(ECO_LEVEL_$(1))/final_gds.log 2>&1 || { tail -30 build/$(ECO_LEVEL_$(1))/final_gds.log; exit 1; }
	@touch $$@

# The ECO'd top, from the ECO's own log and router report
route-check-$(ECO_LEVEL_$(1)): build/$(ECO_LEVEL_$(1))/final.odb
	@DESIGN=$(TOP) CFG=flow/$(TOP).cfg.tcl SDC=$(call sdc,$(TOP)) LIBS="$(call libs,$(TOP))" FAST_LIBS="$(call fast_libs,$(TOP))" \
	  SHIFT_SDC=$(call shift_sdc,$(TOP)) IN=build/$(ECO_LEVEL_$(1))/final.odb LOG=build/$(ECO_LEVEL_$(1))/eco.log \
	  DRC=build/$(ECO_LEVEL_$(1))/final_drc.rpt PENDING=signoff/pending $(PNR_TOOL) flow/route_check.tcl > build/$(ECO_LEVEL_$(1))/route_check.log 2>&1 \
	  || { grep -E '^(FAULT|Error|ERROR)' build/$(ECO_LEVEL_$(1))/route_check.log | tail -30; exit 1; }
	@grep -E '^(route check|routed slack)' build/$(ECO_LEVEL_$(1))/route_check.log

eco-final-$(1): build/$(ECO_LEVEL_$(1))/final.def build/$(ECO_LEVEL_$(1))/final.v build/$(ECO_LEVEL_$(1))/final.gds build/$(ECO_LEVEL_$(1))/final.png $(call parasitics,$(ECO_LEVEL_$(1)))
endef

$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))

eco-final: $(foreach eco,$(ECOS),eco-final-$(eco))

# PROJECT CHECKS
# Sign-off's function group on the sources of each level, in folders of their
# own. Each bench build takes about 40 s (tb/README.rst), and the runs of a
# configuration share its cores.
FUNCTION_CORES := 12

check-function: check-function-beam check-function-top

check-function-beam:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/ci/beam_function

check-function-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/ci/top_function

check-unit:
	tests/unit/run.sh

check-reset-x:
	tools/run_reset_x.sh

# MTBF
# The constants come from the cell decks, the resolution times from the
# routed chip at the slow corner. The table is written to doc/mtbf.rst with
# the digests of the netlists and parasitics that it was measured on.
MTBF_INPUTS := build/$(PARTITION)/final.v $(call parasitics,$(PARTITION)) $(RELEASE_TOP)/final.v $(call parasitics,$(TOP))

check-mtbf: $(MTBF_INPUTS)
	python3 scripts/mtbf/measure.py
	@DESIGN=$(TOP) PARTITION=$(PARTITION) CORNER=slow RC_SCALES="$(RC_SCALES)" SDC=constraints/$(TOP)_func.sdc \
	  NETLIST=$(RELEASE_TOP)/final.v SPEF=$(RELEASE_TOP)/parasitics/slow.spef \
	  PARTITION_NETLIST=build/$(PARTITION)/final.v PARTITION_SPEF=build/$(PARTITION)/parasitics/slow.spef \
	  LIBS="$(CELL_LIB_slow) $(SRAM_LIBS_slow)" CROSSINGS=scripts/mtbf/crossings.csv OUT=build/mtbf/resolution_slow.csv \
	  $(PNR_TOOL) scripts/mtbf/resolution.tcl > build/mtbf/resolution_slow.log 2>&1 || { tail -30 build/mtbf/resolution_slow.log; exit 1; }
	python3 scripts/mtbf/table.py build/mtbf/constants.json build/mtbf/resolution_slow.csv doc/mtbf.rst \
	  $(RELEASE_TOP)/final.v build/$(PARTITION)/final.v $(RELEASE_TOP)/parasitics/slow.spef build/$(PARTITION)/parasitics/slow.spef

# Equivalence of each level's final netlist with its RTL
check-eq: build/$(PARTITION)/final.v $(RELEASE_TOP)/final.v
	LEVELS=$(PARTITION) tools/run_equivalence.sh
	LEVELS=$(TOP) NETLIST=$(RELEASE_TOP)/final.v tools/run_equivalence.sh

# Scan shift through every chain of the final netlists, both levels
check-scan: build/$(PARTITION)/final.v $(RELEASE_TOP)/final.v
	TOP_NETLIST=$(RELEASE_TOP)/final.v TOP_CTS_LOG=$(RELEASE_TOP)/5_cts.log tools/run_scan_shift.sh

# GRAY BUSES
# Every Gray pointer bus of the four partition instances, timed on the flat
# chip one corner a session and merged into the table of doc/gray_buses.rst.
GRAY_CORNERS := slow fast
GRAY_INPUTS := $(MTBF_INPUTS)

define gray_corner
	@echo "Gray buses of $(TOP), $(1) corner"
	@DESIGN=$(TOP) PARTITION=$(PARTITION) CORNER=$(1) RC_SCALES="$(RC_SCALES)" SDC=constraints/$(TOP)_func.sdc \
	  NETLIST=$(RELEASE_TOP)/final.v SPEF=$(RELEASE_TOP)/parasitics/$(1).spef \
	  PARTITION_NETLIST=build/$(PARTITION)/final.v PARTITION_SPEF=build/$(PARTITION)/parasitics/$(1).spef \
	  LIBS="$(CELL_LIB_$(1)) $(SRAM_LIBS_$(1))" OUT=build/gray/$(1).csv \
	  $(PNR_TOOL) flow/gray_table.tcl > build/gray/$(1).log 2>&1 || { tail -30 build/gray/$(1).log; exit 1; }

endef

check-gray: $(GRAY_INPUTS)
	@rm -rf build/gray
	@mkdir -p build/gray
	$(foreach corner,$(GRAY_CORNERS),$(call gray_corner,$(corner)))
	python3 scripts/gray/table.py build/gray doc/gray_buses.rst

# FLAT TIMING
# The whole chip from the routed netlists and parasitics of both levels, with
# each partition instance annotated from the partition's own SPEF. One mode
# and corner a session, since several loaded corners mix their latencies.
# Each session checks that its SPEF headers carry its corner's entry of
# RC_SCALES, and adds its ten worst setup and hold endpoints to
# worst_paths.csv beside the summary.
FLAT := build/flat
FLAT_INPUTS := $(MTBF_INPUTS)

define flat_session
	@echo "flat timing, mode $(1), $(2) corner"
	@DESIGN=$(TOP) PARTITION=$(PARTITION) MODE=$(1) CORNER=$(2) SDC=constraints/$(TOP)_$(1).sdc \
	  NETLIST=$(RELEASE_TOP)/final.v SPEF=$(RELEASE_TOP)/parasitics/$(2).spef \
	  PARTITION_NETLIST=build/$(PARTITION)/final.v PARTITION_SPEF=build/$(PARTITION)/parasitics/$(2).spef \
	  RC_SCALES="$(RC_SCALES)" LIBS="$(CELL_LIB_$(2)) $(SRAM_LIBS_$(2))" \
	  REPORT=$(FLAT)/$(1)_$(2).rpt SUMMARY=$(FLAT)/summary.csv PATHS=$(FLAT)/worst_paths.csv \
	  $(PNR_TOOL) flow/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 || { tail -30 $(FLAT)/$(1)_$(2).log; exit 1; }

endef

check-flat: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/summary.csv $(FLAT)/worst_paths.csv
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,$(mode),$(corner))))
	@python3 scripts/timing/flat_judge.py $(FLAT)/summary.csv --rc-scales $(RC_SCALES)

# CELL COUNT
# Cells of each stage by the class that the step gave them, and each added
# cell with the register or port behind it. A report, not a check.
CELL_STAGES := 2_floorplan 4_place 5_cts 6_grt 6_route final
CELLS := build/cells

report-cells: $(foreach level,$(LEVELS),$(foreach stage,$(CELL_STAGES),build/$(level)/$(stage).def) build/$(level)/final.odb)
	@mkdir -p $(CELLS)
	@$(foreach level,$(LEVELS),python3 scripts/cells/breakdown.py $(foreach stage,$(CELL_STAGES),build/$(level)/$(stage).def) > $(CELLS)/$(level)_stages.csv && \
	  IN=build/$(level)/final.odb OUT=$(CELLS)/$(level)_causes.tsv $(PNR_TOOL) scripts/cells/causes.tcl > $(CELLS)/$(level)_causes.log 2>&1 && ) true
	@python3 scripts/cells/breakdown.py --levels $(CELLS)/$(PARTITION)_stages.csv 4 $(CELLS)/$(TOP)_stages.csv 1

# SPARE CELL POWER
# The spares' own power at the typical corner on each level's final
# database and extracted wires. A report, not a check.
report-spares: build/$(PARTITION)/final.odb build/$(TOP)/final.odb $(call parasitics,$(PARTITION)) $(call parasitics,$(TOP))
	@mkdir -p build/power
	@$(foreach level,$(LEVELS),LIBS="$(CELL_LIB_typ) $(SRAM_LIBS_typ) $(if $(filter $(TOP),$(level)),$(FINAL_VIEWS)/$(PARTITION)_typ.lib)" \
	  IN=build/$(level)/final.odb SDC=$(call sdc,$(level)) SPEF=build/$(level)/parasitics/typ.spef \
	  $(PNR_TOOL) scripts/power/spares.tcl > build/power/$(level)_spares.log 2>&1 \
	  || { tail -20 build/power/$(level)_spares.log; exit 1; }; \
	  echo "$(level) $$(grep '^spares:' build/power/$(level)_spares.log)"; )

# SIGN-OFF
# Every level from this checkout to GDS, the whole sign-off of each level in
# turn at the release bars (nothing may be open), the hand-off views and their
# manifests, and the project's own checks on the same databases. The LEF and
# Liberty views are written before sign-off, whose rebuilt check holds the
# committed ones to them. Outside CI.
signoff: beam-final beam-gds top-final top-gds handoff-views $(call parasitics,$(PARTITION)) $(call parasitics,$(TOP))
	signoff run signoff/$(PARTITION).toml --release -j 8
	signoff run signoff/$(TOP).toml --release -j 8
	$(MAKE) handoff
	@scripts/check_all.sh check-route check-eq check-scan check-gray check-flat check-utilization check-reset-x check-mtbf check-unit check-handoff

# The test command of the README: every check, with a closing count.
check:
	@scripts/check_all.sh check-function-beam check-function-top check-unit check-reset-x ci-flow

include flow/handoff.mk

# HAND-OFF VIEWS
# Every view of a level is written from its signed-off database as it stands.
# The database files are hashed into a stamp and never named as
# prerequisites, because their rules would take the layout back through
# routing wherever a stage's inputs have changed since sign-off. For the same
# reason the hand-off extracts its own wires instead of reading
# build/LEVEL/parasitics, and writes nothing outside its own folder.
.PHONY: handoff handoff-views check-handoff

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES := func shift

# The top is handed off from its ECO'd database (RELEASE_TOP), with the
# ECO's sign-off report.
handoff_build = $(if $(filter $(TOP),$(1)),$(RELEASE_TOP),build/$(1))
handoff_report = build/signoff/$(if $(filter $(TOP),$(1)),$(RELEASE_SIGNOFF),$(1))/report.json
handoff_database = $(addprefix $(call handoff_build,$(1))/,final.odb final.def final.v final.gds)
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

# The partition's hand-off views stand for its four instances in the top's
# sessions.
HANDOFF_MACRO_LEFS_$(PARTITION) :=
HANDOFF_MACRO_LEFS_$(TOP) := $(HANDOFF)/$(PARTITION)/$(PARTITION).lef
handoff_macro_lib = $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(PARTITION)/$(PARTITION)_$(2).lib)
handoff_libs = $(CELL_LIB_$(2)) $(SRAM_LIBS_$(2)) $(call handoff_macro_lib,$(1),$(2))

# The views alone, for sign-off's rebuilt check, and then the manifests,
# which need each database's passing sign-off report
handoff-views: $(foreach level,$(LEVELS),$(call handoff_views,$(level)))
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.csv)

# LEVEL RULES
# The parasitics are sign-off's: one extraction of the final DEF with the
# kit's rules, scaled by corner (RC_SCALES). The timing views are written
# without the drivers on the inputs, each corner in a session of its own.
# The SDC of each mode and corner is written from the constraints as
# sign-off reads them, with the tree declared built, so that every port
# budget names the reference pin of that corner.
define handoff_level
$(HANDOFF_WORK)/$(1)/database.stamp: FORCE
	@for file in $(call handoff_database,$(1)); do test -f $$$$file || { echo "$$$$file is missing" >&2; exit 1; }; done
	$$(call stamp,$(call handoff_database,$(1)),sha256sum)

$(HANDOFF_WORK)/$(1)/parasitics.stamp: $(HANDOFF_WORK)/$(1)/database.stamp FORCE
	$$(call stamp,flow/extract.tcl $(call handoff_build,$(1))/final.def $(TECH_LEF) $(CELL_LEF) $(RCX_RULES) $(MACRO_LEFS_$(1)),$(RC_TOOL) $(RC_SCALES))

$(HANDOFF_WORK)/$(1)/parasitics.done: $(HANDOFF_WORK)/$(1)/parasitics.stamp
	@echo "parasitics of $(1)"
	@DEF=$(call handoff_build,$(1))/final.def MACRO_LEFS="$(MACRO_LEFS_$(1))" RC_SCALES="$(RC_SCALES)" OUT=$(HANDOFF_WORK)/$(1)/parasitics \
	  $(RC_TOOL) flow/extract.tcl > $(HANDOFF_WORK)/$(1)/parasitics.log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/parasitics.log; exit 1; }
	@touch $$@

$(HANDOFF_WORK)/$(1)/views.sdc: $(call sdc,$(1))
	@mkdir -p $$(@D)
	@grep -v '^ *set_driving_cell' $$< > $$@

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/database.stamp
	@mkdir -p $$(@D)
	@cp $(call handoff_build,$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/database.stamp
	@mkdir -p $$(@D)
	@cp $(call handoff_build,$(1))/final.v $$@

$(foreach corner,$(CORNERS),$(call handoff_corner,$(1),$(corner)))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner))))

$(HANDOFF)/$(1)/manifest.csv: scripts/handoff/manifest.py $(call handoff_views,$(1)) $(wildcard $(call handoff_report,$(1)))
	@python3 scripts/handoff/manifest.py --level $(1) --build $(call handoff_build,$(1)) --folder $(HANDOFF)/$(1) --work $(HANDOFF_WORK)/$(1) \
	  --database $(call handoff_database,$(1)) --signoff $(call handoff_report,$(1)) > $$@.part
	@mv $$@.part $$@
	@echo "manifest $$@"
endef

# The first corner's session writes the LEF as well. The tool's stamp is
# taken off the first line of the LEF and Liberty, which are committed, and
# the manifest takes it from the session's log instead.
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/parasitics.done
	@mkdir -p $$(@D)
	@cp $(HANDOFF_WORK)/$(1)/parasitics/$(2).spef $$@

$(if $(filter $(firstword $(CORNERS)),$(2)),$(HANDOFF)/$(1)/$(1).lef) $(HANDOFF)/$(1)/$(1)_$(2).lib &: flow/abstract.tcl \
  flow/$(1).cfg.tcl $(HANDOFF_WORK)/$(1)/views.sdc $(SDC_HELPERS)/sdc.tcl $(HANDOFF_WORK)/$(1)/parasitics.done \
  $(call handoff_macro_lib,$(1),$(2))
	@echo "timing view of $(1), $(2) corner"
	@mkdir -p $(HANDOFF)/$(1)
	@DESIGN=$(1) CFG=flow/$(1).cfg.tcl SDC=$(HANDOFF_WORK)/$(1)/views.sdc CORNER=$(2) LIBS="$(call handoff_libs,$(1),$(2))" \
	  IN=$(call handoff_build,$(1))/final.odb SPEF=$(HANDOFF_WORK)/$(1)/parasitics/$(2).spef OUT=$(HANDOFF)/$(1)/$(1) \
	  $(PNR_TOOL) flow/abstract.tcl > $(HANDOFF_WORK)/$(1)/view_$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/view_$(2).log; exit 1; }
	@sed -i '1{/generated-by:/d}' $(HANDOFF)/$(1)/$(1)_$(2).lib $(if $(filter $(firstword $(CORNERS)),$(2)),$(HANDOFF)/$(1)/$(1).lef)

endef

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: flow/handoff.tcl constraints/$(1)_$(2).sdc $(SDC_HELPERS)/sdc.tcl \
  $(HANDOFF_WORK)/$(1)/parasitics.done $(call handoff_macro_lib,$(1),$(3))
	@echo "constraints of $(1), mode $(2), $(3) corner"
	@mkdir -p $$(@D)
	@LIBS="$(call handoff_libs,$(1),$(3))" IN=$(call handoff_build,$(1))/final.odb SPEF=$(HANDOFF_WORK)/$(1)/parasitics/$(3).spef \
	  SDC=constraints/$(1)_$(2).sdc OUT=$$@ \
	  $(PNR_TOOL) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# READ-BACK
# Each mode and corner is read twice, in fresh sessions from the hand-off
# views alone: first with the source constraints, then with the written ones,
# whose slacks must equal the first at every endpoint. It reads what the
# folder holds and builds nothing, so that a damaged copy can be checked as
# it stands (make check-handoff HANDOFF=FOLDER).
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_CHECK_CORNERS := slow typ fast

check-handoff:
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	  for role in source handoff; do \
	    $(MAKE) --no-print-directory -s handoff-check-$$level-$$mode-$$corner-$$role || status=1; \
	  done; \
	done; done; done; \
	for level in $(LEVELS); do \
	  python3 scripts/handoff/manifest.py --verify $(HANDOFF)/$$level/manifest.csv || status=1; \
	done; \
	exit $$status

# One session, named handoff-check-LEVEL-MODE-CORNER-ROLE
check_level = $(word 1,$(subst -, ,$*))
check_mode = $(word 2,$(subst -, ,$*))
check_corner = $(word 3,$(subst -, ,$*))
check_role = $(word 4,$(subst -, ,$*))
check_name = $(HANDOFF_CHECK)/$(check_level)_$(check_mode)_$(check_corner)
check_sdc = $(if $(filter source,$(check_role)),constraints/$(check_level)_$(check_mode).sdc,$(HANDOFF)/$(check_level)/$(check_level)_$(check_mode)_$(check_corner).sdc)

handoff-check-%:
	@DESIGN=$(check_level) CORNER=$(check_corner) MODE=$(check_mode) ROLE=$(check_role) VIEWS=$(HANDOFF)/$(check_level) \
	  MACRO_LEFS="$(SRAM_LEFS) $(HANDOFF_MACRO_LEFS_$(check_level))" LIBS="$(call handoff_libs,$(check_level),$(check_corner))" \
	  SDC=$(check_sdc) RESULT=$(check_name)_$(check_role).tsv REFERENCE=$(check_name)_source.tsv \
	  $(PNR_TOOL) flow/handoff_check.tcl > $(check_name)_$(check_role).log 2>&1 \
	  || { grep -E '^(FAULT|Error|ERROR|read-back)' $(check_name)_$(check_role).log | tail -20; exit 1; }
	@grep -E '^read-back' $(check_name)_$(check_role).log

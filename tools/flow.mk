# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# The platform's technology LEF, which sign-off reads: its via rules carry the
# names that the grid's generated vias are written with in the DEF.
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export RC_SCRIPT := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# Liberty by corner, SRAM views last
CELL_LIB_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_slow := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LIBS_typ := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_LIBS_fast := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
CORNERS := slow typ fast

# TOOLS
# Every run takes four threads, so that repeated runs give the same database.
THREADS := 4
SYNTH_TOOL := gatesyn tools/synth.tcl
PNR_TOOL := laypnr -threads $(THREADS) -no_splash -no_init -exit
IMAGE_TOOL := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit

# Settings that only the place-and-route tool knows, read after the
# constraints in every stage from the tree on
export PNR_SETTINGS := tools/pnr_settings.tcl

# Options of timing repair in the ECO stage that only the place-and-route
# tool has
export ECO_SETTINGS := tools/eco_settings.tcl

# The constraints source the sign-off helper for port budgets.
export SDC_HELPERS := /opt/signoff

# Stream and merge of the final layout
PYTHON := /opt/eda/bin/python
STREAM_TOOL := klayout -zz
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

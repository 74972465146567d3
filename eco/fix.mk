# =============================================================================
# fix.mk  Functional ECO of the base: valids cleared at the first reset edge
# =============================================================================

FIX_DIR := $(BUILD)/fix

.PHONY: fix fix-sources fix-synth fix-reference

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The RTL and bench of release 1.1 stay as they are, so that make still
# rebuilds the base. Each changed file is the original with its patch in eco/
# applied without fuzz, as for the next stepping's constraints.
FIX_RTL_FILES := $(patsubst rtl/sooke_ft.sv,$(FIX_DIR)/rtl/sooke_ft.sv, \
                   $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FIX_TB_PATCHES := $(wildcard eco/sooke_ft_tb.sv.patch eco/sooke_ft_sequences.svh.patch)
FIX_TB_FILES   := $(patsubst eco/%.patch,$(FIX_DIR)/tb/%,$(FIX_TB_PATCHES))

$(FIX_DIR)/rtl/sooke_ft.sv: rtl/sooke_ft.sv eco/sooke_ft.sv.patch
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $< eco/sooke_ft.sv.patch > $@

$(FIX_DIR)/tb/%: tb/% eco/%.patch
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $< eco/$*.patch > $@

# The sign-off configuration of the change reads this copy of design.json,
# which names the patched files
$(FIX_DIR)/design.json: design.json scripts/fix_design.py $(FIX_DIR)/rtl/sooke_ft.sv $(FIX_TB_FILES)
	python3 scripts/fix_design.py design.json $(FIX_DIR) $(FIX_TB_FILES) > $@

fix-sources: $(FIX_DIR)/design.json $(FIX_DIR)/reference/$(DESIGN).v

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# Not placed: its cones of the patched enables are compared with the base's
# to plan the change
fix-synth: $(FIX_DIR)/synth/$(DESIGN).v

$(FIX_DIR)/synth/inputs.sha: $(FIX_DIR)/rtl/sooke_ft.sv FORCE
	$(call stamp,$(FIX_RTL_FILES) flow/synth.tcl $(KIT_SETTINGS) $(call settings,synth),$(SETTINGS) $(FIX_RTL_FILES))

$(FIX_DIR)/synth/$(DESIGN).v: $(FIX_DIR)/synth/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES="$(FIX_RTL_FILES)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

# The equivalence reference of both revisions that carry the change: the
# base's synthesis with the patched enables (scripts/fix_netlist.py)
fix-reference: $(FIX_DIR)/reference/$(DESIGN).v

$(FIX_DIR)/reference/$(DESIGN).v: $(BUILD)/synth/$(DESIGN).v scripts/fix_netlist.py
	mkdir -p $(@D)
	python3 scripts/fix_netlist.py $< > $@

# -----------------------------------------------------------------------------
# Change on the routed base
# -----------------------------------------------------------------------------

# The new cells are copied into the base's final database, placed with every
# start cell locked, repaired on extracted parasitics and routed with every
# other wire kept (eco/fix.tcl). The finish stage then adds fill and writes
# the GDS, netlist, SPEF and picture.
FIX_STAGE = CORNERS="$(CORNERS)" STAGE_DIR=$(@D) $(OPENROAD) -no_init -no_splash -exit

fix: $(FIX_DIR)/$(DESIGN).odb

$(FIX_DIR)/change/inputs.sha: $(BUILD)/finish/$(DESIGN).odb $(FIX_DIR)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(BUILD)/finish/$(DESIGN).spef $(FIX_DIR)/synth/$(DESIGN).v eco/fix.tcl eco/fix_settings.tcl flow/extract.tcl $(OPEN_INPUTS) $(call settings,repair post_route),$(SETTINGS) CORNERS=$(CORNERS))

$(FIX_DIR)/change/$(DESIGN).odb: $(FIX_DIR)/change/inputs.sha
	INPUT_DB=$(BUILD)/finish/$(DESIGN).odb SPEF_FILE=$(BUILD)/finish/$(DESIGN).spef \
	  CORNERS="$(CORNERS)" STAGE_DIR=$(@D) $(ROUTE_SESSION) $(OPENROAD) -no_init -no_splash -exit \
	  -log $(@D)/change.log eco/fix.tcl

$(FIX_DIR)/inputs.sha: $(FIX_DIR)/change/$(DESIGN).odb FORCE
	$(call stamp,$< flow/finish.tcl $(OPEN_INPUTS) $(call settings,finish),$(SETTINGS) CORNERS=$(CORNERS))

$(FIX_DIR)/$(DESIGN).odb: $(FIX_DIR)/inputs.sha
	INPUT_DB=$(FIX_DIR)/change/$(DESIGN).odb $(FIX_STAGE) -log $(@D)/finish.log flow/finish.tcl

$(addprefix $(FIX_DIR)/$(DESIGN),.gds .v .spef .sdc): $(FIX_DIR)/$(DESIGN).odb
	test -s $@

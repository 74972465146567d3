# =============================================================================
# eco.mk  Next-stepping constraints and ECO plan
# =============================================================================

ECO_DIR := $(BUILD)/eco
ECO_SDC := $(ECO_DIR)/constraints/func.sdc $(ECO_DIR)/constraints/shift.sdc

.PHONY: eco-constraints report-eco-plan

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each mode's SDC is the base file with its patch applied without fuzz, so a
# change to the patched lines of the base stops the build instead of passing
# through unnoticed. Patch refuses to write through a linked build folder, so
# it writes to its output stream.
eco-constraints: $(ECO_SDC)

$(ECO_DIR)/constraints/%.sdc: constraints/%.sdc eco/%.sdc.patch
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $< eco/$*.sdc.patch > $@

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Hold and transition misses under the ECO limits on a routed database and its
# SPEF, one corner a session. No flow stage is run for it. The functional mode
# alone is counted, because it times the scan inputs' hold as well. In the
# shift mode the kit's clock-gate view passes no rising edge through a gate
# held open, so the registers behind the gates would go untimed.
PLAN_DB      ?= $(FIX_DIR)/$(DESIGN).odb
PLAN_SPEF    ?= $(FIX_DIR)/$(DESIGN).spef
PLAN_DIR     ?= $(ECO_DIR)/plan
PLAN_THREADS ?= 4

report-eco-plan: $(ECO_SDC)
	@for corner in SS FF; do \
	  run=$(PLAN_DIR)/func_$$corner; \
	  mkdir -p $$run; \
	  CORNERS=$$corner INPUT_DB=$(PLAN_DB) SPEF_FILE=$(PLAN_SPEF) SDC_FILE=$(ECO_DIR)/constraints/func.sdc \
	    STAGE_DIR=$$run NUM_THREADS=$(PLAN_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -log $$run/plan.log scripts/eco_plan.tcl > /dev/null || exit 1; \
	  cat $$run/plan.txt; echo; \
	done

# -----------------------------------------------------------------------------
# ECO database
# -----------------------------------------------------------------------------

# The post-route repair stage of the base, run on the changed base's final
# database (eco/fix.mk) with the next stepping's constraints and margins,
# then the threshold swaps on the routed result, then the base's finish
# stage for fill, GDS, netlist, SPEF and picture
ECO_BASE      := $(FIX_DIR)/$(DESIGN).odb
ECO_BASE_SPEF := $(FIX_DIR)/$(DESIGN).spef
ECO_STAGE      = CORNERS="$(CORNERS)" SDC_FILE=$(ECO_DIR)/constraints/func.sdc STAGE_DIR=$(@D) \
                 $(OPENROAD) -no_init -no_splash -exit

.PHONY: eco
eco: $(ECO_DIR)/$(DESIGN).odb

# ECO_ROUTE chooses how the repair is routed: "changed" routes only the
# nets whose pins changed and keeps every other wire (eco/repair_changed.tcl),
# "all" routes every signal net again from its guide (flow/post_route.tcl)
ECO_ROUTE  ?= changed
ECO_REPAIR := $(if $(filter all,$(ECO_ROUTE)),flow/post_route.tcl,eco/repair_changed.tcl eco/route_changed.tcl)

$(ECO_DIR)/repair/inputs.sha: $(ECO_BASE) $(ECO_SDC) FORCE
	$(call stamp,$< $(ECO_BASE_SPEF) $(ECO_SDC) eco/repair.tcl flow/post_route.tcl $(ECO_REPAIR) $(OPEN_INPUTS) $(call settings,repair post_route),$(SETTINGS) CORNERS=$(CORNERS) ECO_ROUTE=$(ECO_ROUTE))

$(ECO_DIR)/repair/$(DESIGN).odb: $(ECO_DIR)/repair/inputs.sha
	INPUT_DB=$(ECO_BASE) SPEF_FILE=$(ECO_BASE_SPEF) REPAIR_SETTINGS=eco/repair.tcl CORNERS="$(CORNERS)" \
	  SDC_FILE=$(ECO_DIR)/constraints/func.sdc STAGE_DIR=$(@D) $(ROUTE_SESSION) $(OPENROAD) -no_init -no_splash -exit \
	  -log $(@D)/repair.log $(firstword $(ECO_REPAIR))

# The last transition and setup misses, mended on the routed database by
# swapping cells to faster twins of the same outline, with no wire changed
$(ECO_DIR)/swap/inputs.sha: $(ECO_DIR)/repair/$(DESIGN).odb FORCE
	$(call stamp,$< $(ECO_DIR)/repair/repaired.spef $(ECO_SDC) eco/repair.tcl eco/swap.tcl $(OPEN_INPUTS) $(call settings,repair post_route),$(SETTINGS) CORNERS=$(CORNERS))

$(ECO_DIR)/swap/$(DESIGN).odb: $(ECO_DIR)/swap/inputs.sha
	INPUT_DB=$(ECO_DIR)/repair/$(DESIGN).odb SPEF_FILE=$(ECO_DIR)/repair/repaired.spef REPAIR_SETTINGS=eco/repair.tcl \
	  $(ECO_STAGE) -log $(@D)/swap.log eco/swap.tcl

$(ECO_DIR)/inputs.sha: $(ECO_DIR)/swap/$(DESIGN).odb FORCE
	$(call stamp,$< $(ECO_SDC) flow/finish.tcl $(OPEN_INPUTS) $(call settings,finish),$(SETTINGS) CORNERS=$(CORNERS))

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha
	INPUT_DB=$(ECO_DIR)/swap/$(DESIGN).odb $(ECO_STAGE) -log $(@D)/finish.log flow/finish.tcl

$(addprefix $(ECO_DIR)/$(DESIGN),.gds .v .spef .sdc): $(ECO_DIR)/$(DESIGN).odb
	test -s $@

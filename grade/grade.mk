# =============================================================================
# grade.mk  1,000 MHz speed grade (sooke_ft_1000)
# =============================================================================

GRADE_DIR := $(BUILD)/grade
GRADE_SDC := $(GRADE_DIR)/constraints/func.sdc $(GRADE_DIR)/constraints/shift.sdc

.PHONY: grade-constraints grade-sources report-grade-baseline

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The grade's RTL is release 1.2's (the base's with eco/sooke_ft.sv.patch),
# and each file with a patch in grade/rtl is that copy with the patch applied
# without fuzz. The bench is release 1.2's, unchanged.
GRADE_RTL_PATCHES := $(sort $(wildcard grade/rtl/*.sv.patch))
GRADE_RTL_BASE    := $(FIX_RTL_FILES)
GRADE_RTL_FILES   := $(foreach file,$(GRADE_RTL_BASE), \
                       $(if $(filter grade/rtl/$(notdir $(file)).patch,$(GRADE_RTL_PATCHES)), \
                         $(GRADE_DIR)/rtl/$(notdir $(file)),$(file)))

$(GRADE_DIR)/rtl/%.sv: grade/rtl/%.sv.patch $(GRADE_RTL_BASE)
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $(filter %/$*.sv,$(GRADE_RTL_BASE)) $< > $@

$(GRADE_DIR)/design.json: design.json grade/design.py $(GRADE_RTL_FILES) $(FIX_TB_FILES)
	python3 grade/design.py design.json $(GRADE_RTL_FILES) -- $(FIX_TB_FILES) > $@

grade-sources: $(GRADE_DIR)/design.json $(GRADE_SDC)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The base's constraints with the next stepping's patches (eco/eco.mk), then
# the grade's periods. Shift mode keeps its 200 MHz test clock.
grade-constraints: $(GRADE_SDC)

$(GRADE_DIR)/constraints/func.sdc: $(ECO_DIR)/constraints/func.sdc grade/func.sdc.patch
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $< grade/func.sdc.patch > $@

$(GRADE_DIR)/constraints/shift.sdc: $(ECO_DIR)/constraints/shift.sdc
	mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------

# The base's stages in a make of their own on the grade's build folder, with
# the grade's RTL, constraints, settings folder and clock tree script. Post-
# route repair runs on the routed database, and finish takes its result.
GRADE_STAGES := synth floorplan pdn global-place place cts route post-route finish
GRADE_MAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
                SDC_FILE=$(GRADE_DIR)/constraints/func.sdc VARIANT_SETTINGS=grade/settings \
                CLOCK_TREE_SCRIPT=grade/clock_tree.tcl FINISH_FROM=post_route

.PHONY: grade $(addprefix grade-,$(GRADE_STAGES))

grade: grade-finish

$(addprefix grade-,$(GRADE_STAGES)): grade-sources
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# -----------------------------------------------------------------------------
# Baseline
# -----------------------------------------------------------------------------

# The changed base of the 940 MHz part timed as it is under the grade's
# functional constraints, one corner a session, failing endpoints by class
BASELINE_DB      ?= $(FIX_DIR)/$(DESIGN).odb
BASELINE_SPEF    ?= $(FIX_DIR)/$(DESIGN).spef
BASELINE_DIR     ?= $(GRADE_DIR)/baseline
BASELINE_THREADS ?= 4

report-grade-baseline: $(GRADE_SDC)
	@for corner in SS TT FF; do \
	  run=$(BASELINE_DIR)/func_$$corner; \
	  mkdir -p $$run; \
	  CORNERS=$$corner INPUT_DB=$(BASELINE_DB) SPEF_FILE=$(BASELINE_SPEF) SDC_FILE=$(GRADE_DIR)/constraints/func.sdc \
	    STAGE_DIR=$$run NUM_THREADS=$(BASELINE_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -log $$run/baseline.log scripts/grade_baseline.tcl > /dev/null & \
	done; wait
	@for corner in SS TT FF; do cat $(BASELINE_DIR)/func_$$corner/classes.txt || exit 1; echo; done

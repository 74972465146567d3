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
# without fuzz. The modules that only the grade has stand in grade/rtl. The
# bench is release 1.2's, unchanged.
GRADE_RTL_PATCHES := $(sort $(wildcard grade/rtl/*.sv.patch))
GRADE_RTL_OWN     := $(sort $(wildcard grade/rtl/*.sv))
GRADE_RTL_BASE    := $(FIX_RTL_FILES)
GRADE_RTL_FILES   := $(GRADE_RTL_OWN) \
                     $(foreach file,$(GRADE_RTL_BASE), \
                       $(if $(filter grade/rtl/$(notdir $(file)).patch,$(GRADE_RTL_PATCHES)), \
                         $(GRADE_DIR)/rtl/$(notdir $(file)),$(file)))

$(GRADE_DIR)/rtl/%.sv: grade/rtl/%.sv.patch $(GRADE_RTL_BASE)
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $(filter %/$*.sv,$(GRADE_RTL_BASE)) $< > $@

$(GRADE_DIR)/design.json: design.json grade/design.py $(GRADE_RTL_FILES) $(FIX_TB_FILES)
	mkdir -p $(@D)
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
# the grade's RTL, constraints, settings folder and clock tree script. The
# last misses are mended on the routed database by the next stepping's
# repair stage, which routes only the nets whose pins changed, in two
# rounds. The first round times the nets that it makes on an estimate; the
# second times them on their extracted wires and may move the cells that it
# resizes (grade/settings/post_route_2.tcl). Neither mends a net that the
# router took far round its pins, nor a clock net, whose wires both keep
# (run r43). The transition ECO (flow/slew_eco.tcl) then mends every net
# with a pin over its target on the second round's extracted wires. A
# clock net that it mends may reach its loads earlier, so a third round of
# the repair takes the ECO's extracted wires (grade/settings/post_route_3.tcl),
# and finish takes its result. The next stepping's threshold-swap stage
# crashed here in the router's callback of a swap (run r29), so it is not
# used.
GRADE_FINISH_FROM ?= post_route_3
GRADE_STAGES := synth floorplan pdn global-place place cts route post-route post-route-2 slew-eco post-route-3 finish
GRADE_MAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
                SDC_FILE=$(GRADE_DIR)/constraints/func.sdc VARIANT_SETTINGS=grade/settings \
                CLOCK_TREE_SCRIPT=grade/clock_tree.tcl POST_ROUTE_SCRIPT=eco/repair_changed.tcl \
                POST_ROUTE_2_SETTINGS=grade/settings/post_route_2.tcl \
                POST_ROUTE_3_SETTINGS=grade/settings/post_route_3.tcl FINISH_FROM=$(GRADE_FINISH_FROM)

.PHONY: grade $(addprefix grade-,$(GRADE_STAGES))

grade: grade-finish

$(addprefix grade-,$(GRADE_STAGES)): grade-sources
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# In a sign-off build the grade's routing starts once the next stepping's
# routing session has ended, and the stages before it run meanwhile
GRADE_ROUTE_AFTER ?= $(if $(filter signoff signoff-grade,$(MAKECMDGOALS)),$(ECO_DIR)/repair/$(DESIGN).odb)
grade-route grade-post-route grade-post-route-2 grade-slew-eco grade-post-route-3 grade-finish: grade-cts $(GRADE_ROUTE_AFTER)

$(GRADE_DIR)/finish/$(DESIGN).odb: grade-finish
	test -s $@

$(addprefix $(GRADE_DIR)/finish/$(DESIGN),.gds .v .spef .sdc): $(GRADE_DIR)/finish/$(DESIGN).odb
	test -s $@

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

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

GRADE_DB := $(GRADE_DIR)/finish/$(DESIGN).odb

# The learn valid is a select of two entry valids in the grade, so the
# directed case holds those (grade/reset_held.txt)
.PHONY: check-reset-grade check-reset-grade-netlist check-reset-grade-case check-reset-grade-enable-case

check-reset-grade: grade-sources
	HELD_REGISTERS=grade/reset_held.txt RTL_FILES="$(GRADE_RTL_FILES)" CHECK_WORK=$(CHECKS)/grade/reset \
	  scripts/reset_xcheck.sh

check-reset-grade-netlist:
	HELD_REGISTERS=grade/reset_held.txt NETLIST=$(GRADE_DIR)/finish/$(DESIGN).v \
	  CHECK_WORK=$(CHECKS)/grade/reset_netlist scripts/reset_xcheck.sh

# The check must see the learn valid still 1 after the first edge once the
# learn unit takes the reset from its registered copy alone
check-reset-grade-case: grade-sources
	mkdir -p $(CASES)
	sed 's/(rst_n \& learn_rst_n)/(learn_rst_n)/' $(GRADE_DIR)/rtl/sooke_ft.sv > $(CASES)/grade_sooke_ft.sv
	! cmp -s $(GRADE_DIR)/rtl/sooke_ft.sv $(CASES)/grade_sooke_ft.sv
	! HELD_REGISTERS=grade/reset_held.txt RTL_FILES="$(patsubst $(GRADE_DIR)/rtl/sooke_ft.sv,$(CASES)/grade_sooke_ft.sv,$(GRADE_RTL_FILES))" \
	  CHECK_WORK=$(CASES)/grade_reset scripts/reset_xcheck.sh > $(CASES)/grade_learn_reset.log 2>&1
	grep -q "^FAIL reset_xcheck held_valids rsp_valid 0 lrn_valid 1 after the first reset edge" $(CASES)/grade_learn_reset.log

# The bench does not see the pin taken out of the gate enables, since every
# state that traffic reaches keeps the gates open while a valid is 1, so
# the check must: both valids stay 1 after the first edge
check-reset-grade-enable-case: grade-sources
	mkdir -p $(CASES)
	sed 's/!rst_n | enable/enable/' grade/rtl/reset_enable.sv > $(CASES)/grade_reset_enable.sv
	! cmp -s grade/rtl/reset_enable.sv $(CASES)/grade_reset_enable.sv
	! HELD_REGISTERS=grade/reset_held.txt \
	  RTL_FILES="$(patsubst grade/rtl/reset_enable.sv,$(CASES)/grade_reset_enable.sv,$(GRADE_RTL_FILES))" \
	  CHECK_WORK=$(CASES)/grade_enable_reset scripts/reset_xcheck.sh > $(CASES)/grade_enable_reset.log 2>&1
	grep -q "^FAIL reset_xcheck held_valids rsp_valid 1 lrn_valid 1 after the first reset edge" $(CASES)/grade_enable_reset.log

# -----------------------------------------------------------------------------
# Hand-off views and sign-off
# -----------------------------------------------------------------------------

GRADE_HANDOFF := $(addprefix $(BUILD)/handoff/grade/$(DESIGN),.gds .v .spef .sdc .lef _SS.lib _FF.lib)
GRADE_CFG     := signoff/$(DESIGN)_1000.toml
GRADE_CHECK    = CHECKS=$(BUILD)/checks/grade CHECK_DB=$(GRADE_DB) SCAN_DB=$(GRADE_DB) \
                 SCAN_CHAINS=$(GRADE_DIR)/global/scan_chains.txt CELL_DB=$(GRADE_DB) \
                 POWER_NETLIST=$(GRADE_DIR)/finish/$(DESIGN).v POWER_SPEF=$(GRADE_DIR)/finish/$(DESIGN).spef \
                 POWER_SDC=$(GRADE_DIR)/constraints/func.sdc BENCH_DIR=$(FIX_DIR)/tb PERIOD_NS=1.000

.PHONY: grade-handoff signoff-grade

grade-handoff: $(GRADE_HANDOFF)

# The grade's sign-off compares its ports and outline with the changed base,
# so that database is built first
signoff-grade: grade grade-handoff macro-views fix
	@mkdir -p $(BUILD)/signoff; \
	rm -f $(addprefix $(BUILD)/signoff/,$(DESIGN)_1000.failed checks_grade.failed); \
	$(call SIGNOFF_RUN,$(GRADE_CFG),$(DESIGN)_1000) & \
	{ for check in $(DB_CHECKS); do \
	    $(CHECK_MAKE) -o $(GRADE_DB) $$check $(GRADE_CHECK) || echo "$$check-grade" >> $(BUILD)/signoff/checks_grade.failed; \
	  done; \
	  for check in check-reset-grade check-reset-grade-netlist; do \
	    $(CHECK_MAKE) -o $(GRADE_DB) $$check || echo $$check >> $(BUILD)/signoff/checks_grade.failed; \
	  done; \
	} > $(BUILD)/signoff/own_checks_grade.log 2>&1; \
	wait

# =============================================================================
# Makefile  Sooke-FT build from RTL to GDS
# =============================================================================

DESIGN      := sooke_ft
FLOW_HOME   ?= /opt/orfs/flow
NUM_THREADS ?= 8
BUILD       ?= build
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE    ?= constraints/func.sdc

YOSYS       ?= yosys
OPENROAD    ?= openroad

export FLOW_HOME NUM_THREADS SDC_FILE
export QT_QPA_PLATFORM := offscreen


.DELETE_ON_ERROR:
PHONY_CI := ci ci-function ci-function-fix ci-function-grade ci-early
.PHONY: all $(PHONY_CI) synth floorplan pdn global-place place cts route post-route post-route-2 slew-eco post-route-3 finish handoff signoff macro-views congestion-map ci-flow check-floorplan \
        check-floorplan-case clean-flow FORCE

all: finish

-include model/model.mk
-include scripts/checks.mk
-include eco/fix.mk
-include eco/eco.mk
-include grade/grade.mk

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# A stage's stamp holds a hash of its inputs' content and settings, and is
# rewritten only when that hash changes, so dates alone never rerun a stage
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage takes the kit's settings and its own group, so that a change
# reruns only the stages that read it
# A variant (grade/grade.mk) reads its own settings folder over the base's
# (flow/settings.tcl), and may name its own clock tree script
VARIANT_SETTINGS  ?=
CLOCK_TREE_SCRIPT ?=
FINISH_FROM       ?= route
export VARIANT_SETTINGS CLOCK_TREE_SCRIPT
settings      = $(foreach group,$(1),flow/settings/$(group).tcl $(wildcard $(VARIANT_SETTINGS)/$(group).tcl))
KIT_SETTINGS := flow/settings.tcl $(call settings,kit)
OPEN_INPUTS  := flow/open.tcl $(KIT_SETTINGS) $(SDC_FILE)
SETTINGS    := FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(SDC_FILE) VARIANT_SETTINGS=$(VARIANT_SETTINGS)
RUN_STAGE    = STAGE_DIR=$(@D) $(OPENROAD) -no_init -no_splash -exit \
               -log $(@D)/$(notdir $(@D)).log

# Every session that routes holds the routing lock for its whole life
ROUTE_LOCK     ?= $(BUILD)/route.lock
export ROUTE_LOCK
ROUTE_SESSION   = scripts/route_session.sh $(@D)
ROUTE_STAGE     = STAGE_DIR=$(@D) $(ROUTE_SESSION) $(OPENROAD) -no_init -no_splash -exit \
                  -log $(@D)/$(notdir $(@D)).log

# From the clock tree on, every stage times SS and FF together
CORNERS     := SS FF
BACK_END    := CORNERS="$(CORNERS)"

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(KIT_SETTINGS) $(call settings,synth),$(SETTINGS) $(RTL_FILES))

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< flow/floorplan.tcl $(OPEN_INPUTS) $(call settings,floorplan),$(SETTINGS))

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/pdn.tcl $(OPEN_INPUTS) $(call settings,floorplan pdn),$(SETTINGS))

$(BUILD)/global/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< flow/global_place.tcl $(OPEN_INPUTS) $(call settings,place),$(SETTINGS))

$(BUILD)/place/inputs.sha: $(BUILD)/global/$(DESIGN).odb FORCE
	$(call stamp,$< flow/place.tcl $(OPEN_INPUTS) $(call settings,repair),$(SETTINGS))

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$< flow/cts.tcl $(CLOCK_TREE_SCRIPT) $(OPEN_INPUTS) $(call settings,clock repair),$(SETTINGS) CORNERS=$(CORNERS) CLOCK_TREE_SCRIPT=$(CLOCK_TREE_SCRIPT))

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< flow/route.tcl $(OPEN_INPUTS) $(call settings,repair),$(SETTINGS) CORNERS=$(CORNERS))


# A variant may repair its routed database with a script of its own
POST_ROUTE_SCRIPT ?= flow/post_route.tcl

$(BUILD)/post_route/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$< flow/extract.tcl $(POST_ROUTE_SCRIPT) eco/route_changed.tcl $(OPEN_INPUTS) $(call settings,repair post_route),$(SETTINGS) CORNERS=$(CORNERS) POST_ROUTE_SCRIPT=$(POST_ROUTE_SCRIPT))

$(BUILD)/post_route_2/inputs.sha: $(BUILD)/post_route/$(DESIGN).odb FORCE
	$(call stamp,$< $(BUILD)/post_route/repaired.spef $(POST_ROUTE_SCRIPT) eco/route_changed.tcl $(OPEN_INPUTS) $(call settings,repair post_route) $(POST_ROUTE_2_SETTINGS),$(SETTINGS) CORNERS=$(CORNERS) POST_ROUTE_SCRIPT=$(POST_ROUTE_SCRIPT) POST_ROUTE_2_SETTINGS=$(POST_ROUTE_2_SETTINGS))

# A variant may mend the transition misses that its post-route repair
# leaves (flow/slew_eco.tcl), on the database of the stage that it names
SLEW_ECO_FROM ?= post_route_2

$(BUILD)/slew_eco/inputs.sha: $(BUILD)/$(SLEW_ECO_FROM)/$(DESIGN).odb FORCE
	$(call stamp,$< $(BUILD)/$(SLEW_ECO_FROM)/repaired.spef flow/slew_eco.tcl eco/route_changed.tcl $(OPEN_INPUTS) $(call settings,repair post_route slew_eco),$(SETTINGS) CORNERS=$(CORNERS) SLEW_ECO_FROM=$(SLEW_ECO_FROM))

$(BUILD)/post_route_3/inputs.sha: $(BUILD)/slew_eco/$(DESIGN).odb FORCE
	$(call stamp,$< $(BUILD)/slew_eco/repaired.spef $(POST_ROUTE_SCRIPT) eco/route_changed.tcl $(OPEN_INPUTS) $(call settings,repair post_route) $(POST_ROUTE_3_SETTINGS),$(SETTINGS) CORNERS=$(CORNERS) POST_ROUTE_SCRIPT=$(POST_ROUTE_SCRIPT) POST_ROUTE_3_SETTINGS=$(POST_ROUTE_3_SETTINGS))

$(BUILD)/finish/inputs.sha: $(BUILD)/$(FINISH_FROM)/$(DESIGN).odb FORCE
	$(call stamp,$< flow/finish.tcl $(OPEN_INPUTS) $(call settings,finish),$(SETTINGS) CORNERS=$(CORNERS))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
global-place: $(BUILD)/global/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
post-route: $(BUILD)/post_route/$(DESIGN).odb
post-route-2: $(BUILD)/post_route_2/$(DESIGN).odb
slew-eco: $(BUILD)/slew_eco/$(DESIGN).odb
post-route-3: $(BUILD)/post_route_3/$(DESIGN).odb
finish: $(BUILD)/finish/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	NETLIST=$(BUILD)/synth/$(DESIGN).v $(RUN_STAGE) flow/floorplan.tcl

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	INPUT_DB=$(BUILD)/floorplan/$(DESIGN).odb $(RUN_STAGE) flow/pdn.tcl

$(BUILD)/global/$(DESIGN).odb: $(BUILD)/global/inputs.sha
	INPUT_DB=$(BUILD)/pdn/$(DESIGN).odb $(RUN_STAGE) flow/global_place.tcl

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	INPUT_DB=$(BUILD)/global/$(DESIGN).odb $(RUN_STAGE) flow/place.tcl

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	INPUT_DB=$(BUILD)/place/$(DESIGN).odb $(BACK_END) $(RUN_STAGE) flow/cts.tcl

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	INPUT_DB=$(BUILD)/cts/$(DESIGN).odb $(BACK_END) $(ROUTE_STAGE) flow/route.tcl

# Repair of the routed database on its extracted parasitics, with unchanged
# cells locked. The base closed at the route stage, so finish takes the
# routed database, and this stage serves a revision (eco/eco.mk) or a late fix.
$(BUILD)/post_route/$(DESIGN).odb: $(BUILD)/post_route/inputs.sha
	INPUT_DB=$(BUILD)/route/$(DESIGN).odb SPEF_FILE=$(@D)/routed.spef STAGE_DIR=$(@D) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(@D)/extract.log flow/extract.tcl
	INPUT_DB=$(BUILD)/route/$(DESIGN).odb SPEF_FILE=$(@D)/routed.spef $(BACK_END) $(ROUTE_STAGE) $(POST_ROUTE_SCRIPT)

# A second round of the same repair on the first round's routed and
# extracted database, for a variant whose repaired nets, timed on an
# estimate, came out over a limit once routed
$(BUILD)/post_route_2/$(DESIGN).odb: $(BUILD)/post_route_2/inputs.sha
	INPUT_DB=$(BUILD)/post_route/$(DESIGN).odb SPEF_FILE=$(BUILD)/post_route/repaired.spef $(BACK_END) \
	  $(if $(POST_ROUTE_2_SETTINGS),REPAIR_SETTINGS=$(POST_ROUTE_2_SETTINGS)) $(ROUTE_STAGE) $(POST_ROUTE_SCRIPT)

$(BUILD)/slew_eco/$(DESIGN).odb: $(BUILD)/slew_eco/inputs.sha
	INPUT_DB=$(BUILD)/$(SLEW_ECO_FROM)/$(DESIGN).odb SPEF_FILE=$(BUILD)/$(SLEW_ECO_FROM)/repaired.spef $(BACK_END) \
	  $(ROUTE_STAGE) flow/slew_eco.tcl

# The post-route repair once more, on the transition ECO's extracted wires,
# with settings of its own: a clock net that the ECO mends arrives earlier
# at its loads, which moves hold and setup on the paths through them
$(BUILD)/post_route_3/$(DESIGN).odb: $(BUILD)/post_route_3/inputs.sha
	INPUT_DB=$(BUILD)/slew_eco/$(DESIGN).odb SPEF_FILE=$(BUILD)/slew_eco/repaired.spef $(BACK_END) \
	  $(if $(POST_ROUTE_3_SETTINGS),REPAIR_SETTINGS=$(POST_ROUTE_3_SETTINGS)) $(ROUTE_STAGE) $(POST_ROUTE_SCRIPT)

# The GDS, netlist and picture are written with the database
$(BUILD)/finish/$(DESIGN).odb: $(BUILD)/finish/inputs.sha
	INPUT_DB=$(BUILD)/$(FINISH_FROM)/$(DESIGN).odb $(BACK_END) $(RUN_STAGE) flow/finish.tcl

# The global-route congestion picture, from the clock-tree database
congestion-map: $(BUILD)/congestion/congestion.png

$(BUILD)/congestion/congestion.png: $(BUILD)/cts/$(DESIGN).odb scripts/congestion_map.tcl
	INPUT_DB=$< $(BACK_END) STAGE_DIR=$(@D) $(OPENROAD) -no_init -no_splash -exit -log $(@D)/congestion.log \
	  scripts/congestion_map.tcl

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Each revision's views come from its own final database, SPEF and
# functional constraints: $(1) revision, $(2) folder, $(3) SDC
define handoff_views
$(BUILD)/handoff/$(1)/inputs.sha: $(2)/$(DESIGN).odb $(3) FORCE
	$$(call stamp,$$< $(2)/$(DESIGN).spef $(3) flow/handoff.tcl $$(OPEN_INPUTS),$$(SETTINGS))

# Each timing view is written in a session with only its own corner loaded
$(BUILD)/handoff/$(1)/$(DESIGN)_%.lib: $(BUILD)/handoff/$(1)/inputs.sha
	INPUT_DB=$(2)/$(DESIGN).odb SPEF_FILE=$(2)/$(DESIGN).spef SDC_FILE=$(3) CORNERS=$$* STAGE_DIR=$$(@D) \
	  $$(OPENROAD) -no_init -no_splash -exit -log $$(@D)/handoff_$$*.log flow/handoff.tcl

$(BUILD)/handoff/$(1)/$(DESIGN).lef: $(BUILD)/handoff/$(1)/$(DESIGN)_SS.lib
	test -s $$@

$(BUILD)/handoff/$(1)/$(DESIGN).%: $(2)/$(DESIGN).% $(BUILD)/handoff/$(1)/inputs.sha
	cp $$< $$@
endef

# The current stepping tapes out on the changed base (eco/fix.mk), whose
# views stand in handoff/base as the base's did in release 1.1
$(eval $(call handoff_views,base,$(FIX_DIR),$(SDC_FILE)))
$(eval $(call handoff_views,eco,$(ECO_DIR),$(ECO_DIR)/constraints/func.sdc))
$(eval $(call handoff_views,grade,$(GRADE_DIR)/finish,$(GRADE_DIR)/constraints/func.sdc))

HANDOFF_FILES := $(foreach revision,base eco, \
                   $(addprefix $(BUILD)/handoff/$(revision)/$(DESIGN),.gds .v .spef .sdc .lef _SS.lib _FF.lib))

handoff: $(HANDOFF_FILES)

$(addprefix $(BUILD)/finish/$(DESIGN),.gds .v .spef .sdc): $(BUILD)/finish/$(DESIGN).odb
	test -s $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/global/$(DESIGN).odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a copy of the database with one macro turned and one
# request pin moved to the east edge
check-floorplan-case: $(BUILD)/global/$(DESIGN).odb
	mkdir -p $(BUILD)/cases
	SOURCE_DB=$< CASE_DB=$(BUILD)/cases/bad_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/bad_floorplan.tcl
	! CHECK_DB=$(BUILD)/cases/bad_floorplan.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/cases/bad_floorplan.log 2>&1
	grep -q "FAIL orientation" $(BUILD)/cases/bad_floorplan.log
	grep -q "FAIL pin_sides" $(BUILD)/cases/bad_floorplan.log

ci-flow: global-place check-floorplan

clean-flow:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn global place cts route post_route post_route_2 slew_eco post_route_3 finish cases)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Run-time copies of the macros' Liberty views for the sign-off command
MACRO_VIEWS := $(addprefix $(BUILD)/macro_views/,fakeram_256x128.lib fakeregfile_128x64.lib)

macro-views: $(MACRO_VIEWS)

$(BUILD)/macro_views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.tcl
	mkdir -p $(@D)
	tclsh scripts/macro_views.tcl $< $@

# The sign-off command and the own checks on the base, the changed base and
# the next stepping's revision, each with its own log in build/signoff/.
# The base's part needs only the base and can run while the revisions are
# built (make -j2 signoff). Each part records what failed and goes on, and
# the signoff target prints every log and fails if any part failed.
SIGNOFF_CORES ?= 5
# --release applies the release bars, where nothing may be open
SIGNOFF_FLAGS ?=
FINAL_DB      := $(BUILD)/finish/$(DESIGN).odb
FIX_DB        := $(FIX_DIR)/$(DESIGN).odb
ECO_DB        := $(ECO_DIR)/$(DESIGN).odb
FIX_CFG       := signoff/$(DESIGN)_fix.toml
ECO_CFG       := signoff/$(DESIGN)_eco.toml
DB_CHECKS     := check-floorplan check-scan check-cells check-power report-power-breakdown report-clock-tree
BASE_CHECK     = CHECK_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB) CELL_DB=$(FINAL_DB)
FIX_CHECK      = CHECKS=$(BUILD)/checks/fix CHECK_DB=$(FIX_DB) SCAN_DB=$(FIX_DB) CELL_DB=$(FIX_DB) \
                 POWER_NETLIST=$(FIX_DIR)/$(DESIGN).v POWER_SPEF=$(FIX_DIR)/$(DESIGN).spef
ECO_CHECK      = CHECKS=$(BUILD)/checks/eco CHECK_DB=$(ECO_DB) SCAN_DB=$(ECO_DB) CELL_DB=$(ECO_DB) \
                 POWER_NETLIST=$(ECO_DIR)/$(DESIGN).v POWER_SPEF=$(ECO_DIR)/$(DESIGN).spef
# The nested makes take the databases as built, so that no two of them
# recompute one stamp at once
CHECK_MAKE     = $(MAKE) --no-print-directory $(foreach file,$(FINAL_DB) $(FIX_DB) $(ECO_DB) $(FIX_DIR)/$(DESIGN).v,-o $(file))
# $(1) configuration, $(2) name of its log and output folder
SIGNOFF_RUN    = { $(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(2) \
                   > $(BUILD)/signoff/$(2).log 2>&1 || echo $(2) >> $(BUILD)/signoff/$(2).failed; }
# $(1) revision, $(2) its settings
OWN_CHECKS     = { for check in $(DB_CHECKS); do \
                     $(CHECK_MAKE) $$check $(2) || echo "$$check-$(1)" >> $(BUILD)/signoff/checks_$(1).failed; \
                   done; } > $(BUILD)/signoff/own_checks_$(1).log 2>&1
SIGNOFF_LOGS   = $(addprefix $(BUILD)/signoff/,own_checks_base.log own_checks_fix.log own_checks_eco.log \
                   own_checks_reset.log own_checks_grade.log $(DESIGN).log $(DESIGN)_fix.log $(DESIGN)_eco.log \
                   $(DESIGN)_1000.log)

.PHONY: signoff-base signoff-revisions signoff-940

signoff-base: finish macro-views
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/$(DESIGN).failed $(BUILD)/signoff/checks_base.failed; \
	$(call SIGNOFF_RUN,$(SIGNOFF_CFG),$(DESIGN)) & \
	$(call OWN_CHECKS,base,$(BASE_CHECK)); \
	wait

signoff-revisions: fix eco handoff macro-views fix-sources
	@mkdir -p $(BUILD)/signoff; \
	rm -f $(addprefix $(BUILD)/signoff/,$(DESIGN)_fix.failed $(DESIGN)_eco.failed checks_fix.failed checks_eco.failed checks_reset.failed); \
	$(call SIGNOFF_RUN,$(FIX_CFG),$(DESIGN)_fix) & \
	$(call SIGNOFF_RUN,$(ECO_CFG),$(DESIGN)_eco) & \
	$(call OWN_CHECKS,fix,$(FIX_CHECK)) & \
	$(call OWN_CHECKS,eco,$(ECO_CHECK)) & \
	{ $(CHECK_MAKE) check-hash || echo check-hash >> $(BUILD)/signoff/checks_reset.failed; \
	  $(CHECK_MAKE) check-reset || echo check-reset >> $(BUILD)/signoff/checks_reset.failed; \
	  $(CHECK_MAKE) check-reset-netlist || echo check-reset-netlist >> $(BUILD)/signoff/checks_reset.failed; \
	} > $(BUILD)/signoff/own_checks_reset.log 2>&1; \
	wait

signoff: signoff-base signoff-revisions signoff-grade
	@cat $(SIGNOFF_LOGS); \
	failed=$$(cat $(BUILD)/signoff/*.failed 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: the four configurations ran, the own checks passed and the command did not fail"

# The 940 MHz part alone: the base, the changed base and the next stepping's
# revision, without the speed grade
SIGNOFF_940_LOGS = $(filter-out %grade.log %_1000.log,$(SIGNOFF_LOGS))

signoff-940: signoff-base signoff-revisions
	@cat $(SIGNOFF_940_LOGS); \
	failed=$$(cat $(filter-out %grade.failed %_1000.failed,$(wildcard $(BUILD)/signoff/*.failed)) /dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff-940: failed: $$failed"; exit 1; fi; \
	echo "signoff-940: the three configurations ran, the own checks passed and the command did not fail"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

SIGNOFF     ?= signoff
SIGNOFF_CFG := signoff/$(DESIGN).toml
CI_CORES    ?= 6

ci-function: macro-views
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(BUILD)/signoff/ci-function

# The patched RTL and bench of the changed base, which the current stepping
# tapes out, get the same function checks
ci-function-fix: macro-views fix-sources
	$(SIGNOFF) run $(FIX_CFG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(BUILD)/signoff/ci-function-fix

ci-early: $(BUILD)/global/$(DESIGN).odb macro-views
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $< -j $(CI_CORES) --out $(BUILD)/signoff/ci-early

# The speed grade's RTL and bench, with the grade's periods
ci-function-grade: macro-views grade-sources
	$(SIGNOFF) run $(GRADE_CFG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(BUILD)/signoff/ci-function-grade

ci: ci-function ci-function-fix ci-function-grade ci-flow ci-early check-floorplan-case check-hash check-hash-case \
    check-reset check-reset-case check-reset-grade check-reset-grade-case check-reset-grade-enable-case
	@echo "ci: 14 passed, 0 failed"

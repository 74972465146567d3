# =============================================================================
# checks.mk  Own checks and reports with their bad cases
# =============================================================================

DESIGN        ?= sooke_ft
BUILD         ?= build
OPENROAD      ?= openroad
CHECKS        ?= $(BUILD)/checks
SCAN_DB       ?= $(BUILD)/place/$(DESIGN).odb
SCAN_CHAINS   ?= $(BUILD)/global/scan_chains.txt
CELL_DB       ?= $(BUILD)/place/$(DESIGN).odb
POWER_NETLIST ?= $(BUILD)/finish/$(DESIGN).v
POWER_SPEF    ?= $(BUILD)/finish/$(DESIGN).spef
POWER_SDC     ?= constraints/func.sdc
CASES         := $(CHECKS)/cases
RTL_LIST      =  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-hash check-hash-case check-reset check-reset-netlist check-reset-case check-scan check-scan-case check-cells check-cells-case \
        check-power check-power-case report-power-breakdown report-power-breakdown-case \
        report-clock-tree report-clock-tree-case

# -----------------------------------------------------------------------------
# Rank of the hash
# -----------------------------------------------------------------------------

HASH_RANK = rm -f $(1)/hash_rank.log; iverilog -g2012 -o $(1)/bench $(2) tests/hash_rank_tb.sv && vvp -n $(1)/bench > $(1)/hash_rank.log; \
            cat $(1)/hash_rank.log; grep -q "^PASS hash_rank" $(1)/hash_rank.log

check-hash:
	mkdir -p $(CHECKS)/hash
	$(call HASH_RANK,$(CHECKS)/hash,rtl/h3_hash.sv)

# The check must reject the way 3 seed that leaves the indexes dependent
check-hash-case:
	mkdir -p $(CASES)/hash
	sed -f tests/cases/dependent_hash_seeds.sed rtl/h3_hash.sv > $(CASES)/hash/h3_hash.sv
	! cmp -s rtl/h3_hash.sv $(CASES)/hash/h3_hash.sv
	! { $(call HASH_RANK,$(CASES)/hash,$(CASES)/hash/h3_hash.sv); } > $(CASES)/hash/case.log 2>&1
	grep -q "^FAIL hash_rank rank 31 of 32" $(CASES)/hash/case.log

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

# The check runs on the changed base, whose RTL and netlist clear both valids
# at the first reset edge. The patched copy is made by a nested make, because
# this file is read before the one that defines it.
RESET_NETLIST ?= $(FIX_DIR)/$(DESIGN).v

check-reset:
	$(MAKE) --no-print-directory $(FIX_DIR)/rtl/sooke_ft.sv
	RTL_FILES="$(FIX_RTL_FILES)" CHECK_WORK=$(CHECKS)/reset scripts/reset_xcheck.sh

check-reset-netlist:
	NETLIST=$(RESET_NETLIST) CHECK_WORK=$(CHECKS)/reset_netlist scripts/reset_xcheck.sh

# The check must see the write response valid unknown once its reset is lost,
# and both valids still 1 after the first reset edge on the unchanged RTL
check-reset-case:
	mkdir -p $(CASES)
	$(MAKE) --no-print-directory $(FIX_DIR)/rtl/sooke_ft.sv
	sed -f tests/cases/lost_bvalid_reset.sed rtl/axi_lite_regs.sv > $(CASES)/axi_lite_regs.sv
	! cmp -s rtl/axi_lite_regs.sv $(CASES)/axi_lite_regs.sv
	! RTL_FILES="$(patsubst rtl/axi_lite_regs.sv,$(CASES)/axi_lite_regs.sv,$(FIX_RTL_FILES))" \
	  CHECK_WORK=$(CASES)/reset scripts/reset_xcheck.sh > $(CASES)/lost_bvalid_reset.log 2>&1
	grep -q "^XCHECK unknown s_axi_bvalid" $(CASES)/lost_bvalid_reset.log
	grep -q "^FAIL reset_xcheck traffic" $(CASES)/lost_bvalid_reset.log
	! RTL_FILES="$(RTL_LIST)" CHECK_WORK=$(CASES)/reset_base scripts/reset_xcheck.sh > $(CASES)/base_reset.log 2>&1
	grep -q "^PASS reset_xcheck traffic" $(CASES)/base_reset.log
	grep -q "^FAIL reset_xcheck held_valids rsp_valid 1 lrn_valid 1 after the first reset edge" $(CASES)/base_reset.log

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

check-scan:
	CHECK_WORK=$(CHECKS)/scan scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS)

# The check must reject a chain on clk that takes its data from the axi_clk chain
check-scan-case:
	mkdir -p $(CASES)
	SOURCE_DB=$(SCAN_DB) CASE_DB=$(CASES)/bad_scan_chain.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/bad_scan_chain.tcl
	! CHECK_WORK=$(CASES)/scan scripts/scan_shift.sh $(CASES)/bad_scan_chain.odb $(SCAN_CHAINS) \
	  > $(CASES)/bad_scan_chain.log 2>&1
	grep -q "^FAIL chain 3 starts at scan_in\[15\]" $(CASES)/bad_scan_chain.log
	grep -q "^FAIL chain 3 has clocks clk, axi_clk" $(CASES)/bad_scan_chain.log
	grep -q "^fault chain 3 shift" $(CASES)/bad_scan_chain.log
	grep -q "^FAIL scan_shift" $(CASES)/bad_scan_chain.log

# -----------------------------------------------------------------------------
# Threshold-voltage mix and hold buffers
# -----------------------------------------------------------------------------

check-cells:
	CHECK_DB=$(CELL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/cell_mix.tcl

# The check must reject a copy with every R cell moved to SL and hold buffers
# of a tenth of the area
check-cells-case:
	mkdir -p $(CASES)
	SOURCE_DB=$(CELL_DB) CASE_DB=$(CASES)/bad_cell_mix.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/bad_cell_mix.tcl
	! CHECK_DB=$(CASES)/bad_cell_mix.odb $(OPENROAD) -no_init -no_splash -exit scripts/cell_mix.tcl \
	  > $(CASES)/bad_cell_mix.log 2>&1
	grep -q "^FAIL slvt_share" $(CASES)/bad_cell_mix.log
	grep -q "^FAIL hold_buffer_area" $(CASES)/bad_cell_mix.log
	grep -q "^FAIL cell_mix" $(CASES)/bad_cell_mix.log

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

check-power:
	CHECK_WORK=$(CHECKS)/power scripts/idle_power.sh $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC)

# The check must reject a netlist whose clock gates never close
check-power-case:
	mkdir -p $(CASES)
	sed -f tests/cases/open_clock_gates.sed $(POWER_NETLIST) > $(CASES)/open_clock_gates.v
	! cmp -s $(POWER_NETLIST) $(CASES)/open_clock_gates.v
	! CHECK_WORK=$(CASES)/power scripts/idle_power.sh $(CASES)/open_clock_gates.v $(POWER_SPEF) $(POWER_SDC) \
	  > $(CASES)/open_clock_gates.log 2>&1
	grep -q "^FAIL idle_power cells idle" $(CASES)/open_clock_gates.log

# Standard-cell power by part, on the full-load window that check-power wrote
POWER_BREAKDOWN = STAGE_DIR=$(CHECKS)/power_breakdown POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
                  POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(CHECKS)/power/full.saif POWER_SCOPE=sooke_ft_tb/dut \
                  sta -no_init -no_splash -threads 4 -exit scripts/power_breakdown.tcl

report-power-breakdown:
	test -s $(CHECKS)/power/full.saif || { echo "FAIL power_breakdown no activity: run check-power first"; exit 1; }
	rm -rf $(CHECKS)/power_breakdown
	mkdir -p $(CHECKS)/power_breakdown
	$(POWER_BREAKDOWN) > $(CHECKS)/power_breakdown/sta.log 2>&1 \
	  || { echo "FAIL power_breakdown sta (see $(CHECKS)/power_breakdown/sta.log)"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_NETLIST) $(CHECKS)/power_breakdown/cells.json \
	  $(CHECKS)/power_breakdown/registers_clock.json > $(CHECKS)/power_breakdown/breakdown.txt \
	  || { cat $(CHECKS)/power_breakdown/breakdown.txt; exit 1; }
	cat $(CHECKS)/power_breakdown/breakdown.txt

# The breakdown must stop on a power report that names a cell the netlist lacks
report-power-breakdown-case:
	mkdir -p $(CASES)
	sed '0,/"name": "/s//"name": "no_such_cell_/' $(CHECKS)/power_breakdown/cells.json > $(CASES)/unknown_cell.json
	! cmp -s $(CHECKS)/power_breakdown/cells.json $(CASES)/unknown_cell.json
	! python3 scripts/power_breakdown.py $(POWER_NETLIST) $(CASES)/unknown_cell.json \
	  $(CHECKS)/power_breakdown/registers_clock.json > $(CASES)/unknown_cell.log 2>&1
	grep -q "^FAIL power_breakdown 1 cells of the power report not in the netlist" $(CASES)/unknown_cell.log

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# CHECK_DB defaults to the global-placement database of the floorplan check,
# so the report takes the final database unless CHECK_DB is given
CLOCK_DB      =  $(if $(filter file undefined,$(origin CHECK_DB)),$(BUILD)/finish/$(DESIGN).odb,$(CHECK_DB))
CHECK_SPEF    ?= $(basename $(CLOCK_DB)).spef
CLOCK_CORNERS := SS FF
CLOCK_TREE    =  NUM_THREADS=4 TABLE_CORNERS="$(CLOCK_CORNERS)" $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl

# One session a corner, each with only its own Liberty loaded
report-clock-tree:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_tree.txt $(CHECKS)/clock_tree_structure.txt $(CLOCK_CORNERS:%=$(CHECKS)/clock_tree_%.txt)
	for corner in $(CLOCK_CORNERS); do \
	  CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CHECK_SPEF) CORNERS=$$corner STAGE_DIR=$(CHECKS) $(CLOCK_TREE) || exit 1; \
	done

# The report must stop on a database with no parasitics beside it, and on a
# clock that the constraints do not define
report-clock-tree-case:
	mkdir -p $(CASES)/clock_tree
	ln -sf $(abspath $(CLOCK_DB)) $(CASES)/clock_tree/$(DESIGN).odb
	rm -f $(CASES)/clock_tree/$(DESIGN).spef
	! CHECK_DB=$(CASES)/clock_tree/$(DESIGN).odb CHECK_SPEF=$(CASES)/clock_tree/$(DESIGN).spef CORNERS=SS \
	  STAGE_DIR=$(CASES)/clock_tree $(CLOCK_TREE) > $(CASES)/missing_spef.log 2>&1
	grep -q "^FAIL clock_tree parasitics .* not found" $(CASES)/missing_spef.log
	! CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CLOCKS="clk core_clk" CORNERS=SS \
	  STAGE_DIR=$(CASES)/clock_tree $(CLOCK_TREE) > $(CASES)/unknown_clock.log 2>&1
	grep -q "^FAIL clock_tree clock core_clk not in the constraints" $(CASES)/unknown_clock.log

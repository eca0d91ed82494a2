# Own checks beside sign-off

BUILD ?= build
PYTHON_EXE ?= python3
FLAT_DIR := $(BUILD)/flat
FLAT_JOBS ?= 4

# Final netlists and parasitics of both levels
TOP_NETLIST ?= $(BUILD)/hiz/6_final.v
TOP_SPEF ?= $(BUILD)/hiz/6_final.spef
PARTITION_NETLIST ?= $(BUILD)/hiz_partition/6_final.v
PARTITION_SPEF ?= $(BUILD)/hiz_partition/6_final.spef
FLAT_INPUTS = --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) --partition-netlist $(PARTITION_NETLIST)
TOP_INPUTS = --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF)

.PHONY: flat-timing flat-timing-bad sensor-timing sensor-timing-bad ir-share ir-share-bad vt-share vt-share-bad top-lockup-guard-bad top-lockup-trunk-bad top-check-lockup-bad

# Time both levels flat, from the final netlists and parasitics
flat-timing:
	$(PYTHON_EXE) scripts/flat_timing.py --out $(FLAT_DIR) --jobs $(FLAT_JOBS) $(FLAT_INPUTS) --partition-spef $(PARTITION_SPEF)

# Give every partition copy a SPEF without nets. The check must find the
# drivers that have no parasitics.
flat-timing-bad:
	@echo "check: flat timing with tests/cases/partition_no_nets.spef, which must fail"
	@if $(PYTHON_EXE) scripts/flat_timing.py --out $(FLAT_DIR)/bad --modes func --corners SS --jobs 1 $(FLAT_INPUTS) \
		--partition-spef tests/cases/partition_no_nets.spef > $(FLAT_DIR)/bad.log 2>&1; then \
		cat $(FLAT_DIR)/bad.log; echo "check: flat timing passed on a bad input"; exit 1; fi
	@grep -q "^FAIL func_ss: [0-9]* drivers with loads have no parasitics" $(FLAT_DIR)/bad.log \
		|| { cat $(FLAT_DIR)/bad.log; echo "check: flat timing failed for another reason"; exit 1; }
	@grep "^FAIL" $(FLAT_DIR)/bad.log
	@echo "check: flat timing failed on the bad input, as it must"

# Time the sensor's pins in the top alone, and read the flat runs' results
sensor-timing:
	$(PYTHON_EXE) scripts/sensor_timing.py --out $(FLAT_DIR)/sensor --flat $(FLAT_DIR) --jobs 4 $(TOP_INPUTS)

# Give the sensor a setup time on enable longer than the period
sensor-timing-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "check: sensor timing with tests/cases/droop_sensor_late_enable_ss.lib, which must fail"
	@if $(PYTHON_EXE) scripts/sensor_timing.py --out $(FLAT_DIR)/sensor_bad --top-only --modes func --corners SS --jobs 1 $(TOP_INPUTS) \
		--sensor-liberty tests/cases/droop_sensor_late_enable_ss.lib > $(FLAT_DIR)/sensor_bad.log 2>&1; then \
		cat $(FLAT_DIR)/sensor_bad.log; echo "check: sensor timing passed on a bad input"; exit 1; fi
	@grep -q "^FAIL top func_ss: setup slack .* at u_sensor/enable" $(FLAT_DIR)/sensor_bad.log \
		|| { cat $(FLAT_DIR)/sensor_bad.log; echo "check: sensor timing failed for another reason"; exit 1; }
	@grep "^FAIL" $(FLAT_DIR)/sensor_bad.log
	@echo "check: sensor timing failed on the bad input, as it must"

# Add up the drop of both levels from their sign-off reports, and compare the
# partition's power in its report with the load that the top's configuration
# gives each partition; a run of the power and ir checks alone may keep its
# report in a folder of its own
IR_PARTITION_REPORT ?= $(BUILD)/signoff/hiz_partition/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/hiz/report.json
IR_TOP_CONFIG ?= signoff/hiz.toml
ir-share:
	$(PYTHON_EXE) scripts/ir_share.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) --config $(IR_TOP_CONFIG)

# Show the check failing on hand-made inputs: a top over the VDD share, a top
# without a VDD_SNS figure, a top load that differs from the partition's power,
# and a partition report without a power check
IR_CASE = $(PYTHON_EXE) scripts/ir_share.py --partition tests/cases/ir_partition_power.json
ir-share-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "check: IR share on tests/cases/ir_top.json, which must pass"
	@$(IR_CASE) --top tests/cases/ir_top.json --config tests/cases/ir_top_load.toml
	@echo "check: IR share on tests/cases/ir_top_over_budget.json, which must fail"
	@if $(IR_CASE) --top tests/cases/ir_top_over_budget.json --config tests/cases/ir_top_load.toml \
		> $(FLAT_DIR)/ir_bad.log 2>&1; then cat $(FLAT_DIR)/ir_bad.log; echo "check: IR share passed on a bad input"; exit 1; fi
	@grep "^FAIL VDD: .* above 3%" $(FLAT_DIR)/ir_bad.log \
		|| { cat $(FLAT_DIR)/ir_bad.log; echo "check: IR share failed for another reason"; exit 1; }
	@echo "check: IR share on tests/cases/ir_top_no_sensor_drop.json, which must fail"
	@if $(IR_CASE) --top tests/cases/ir_top_no_sensor_drop.json --config tests/cases/ir_top_load.toml \
		> $(FLAT_DIR)/ir_missing.log 2>&1; then cat $(FLAT_DIR)/ir_missing.log; echo "check: IR share passed on a bad input"; exit 1; fi
	@grep "^FAIL VDD_SNS: the hiz report gives no drop/VDD_SNS" $(FLAT_DIR)/ir_missing.log \
		|| { cat $(FLAT_DIR)/ir_missing.log; echo "check: IR share failed for another reason"; exit 1; }
	@echo "check: IR share on tests/cases/ir_top_load_stale.toml, which must fail"
	@if $(IR_CASE) --top tests/cases/ir_top.json --config tests/cases/ir_top_load_stale.toml \
		> $(FLAT_DIR)/ir_stale_load.log 2>&1; then cat $(FLAT_DIR)/ir_stale_load.log; echo "check: IR share passed on a bad input"; exit 1; fi
	@grep -E "^power: (partition|difference)" $(FLAT_DIR)/ir_stale_load.log
	@grep "^FAIL power: macro_mw.hiz_partition is 16.52 mW in tests/cases/ir_top_load_stale.toml" $(FLAT_DIR)/ir_stale_load.log \
		|| { cat $(FLAT_DIR)/ir_stale_load.log; echo "check: IR share failed for another reason"; exit 1; }
	@echo "check: IR share on tests/cases/ir_partition.json, which has no power check and must fail"
	@if $(PYTHON_EXE) scripts/ir_share.py --partition tests/cases/ir_partition.json --top tests/cases/ir_top.json \
		--config tests/cases/ir_top_load.toml > $(FLAT_DIR)/ir_no_power.log 2>&1; then \
		cat $(FLAT_DIR)/ir_no_power.log; echo "check: IR share passed on a bad input"; exit 1; fi
	@grep "^FAIL power: tests/cases/ir_partition.json has no power check" $(FLAT_DIR)/ir_no_power.log \
		|| { cat $(FLAT_DIR)/ir_no_power.log; echo "check: IR share failed for another reason"; exit 1; }
	@echo "check: IR share failed on all four bad inputs, as it must"

# Show the chain check failing on a lockup latch clocked from the branch that
# it feeds, the wrong one
top-check-lockup-bad: $(BUILD)/hiz/3_place.odb
	@echo "run: tests/cases/lockup_on_capture_branch.tcl, log in $(BUILD)/hiz/damaged_lockup.log"
	@FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/lockup_on_capture_branch.tcl > $(BUILD)/hiz/damaged_lockup.log 2>&1 \
		|| { tail -5 $(BUILD)/hiz/damaged_lockup.log; echo "check-bad: the damage script failed"; exit 1; }
	@if FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 FLOW_ODB=$(BUILD)/hiz/damaged_lockup.odb \
		$(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl > $(BUILD)/hiz/check_damaged_lockup.log 2>&1; then \
		echo "check-bad: the chain check passed a latch on the wrong branch"; exit 1; fi
	@grep "^FAIL.*is not clocked by the element before it" $(BUILD)/hiz/check_damaged_lockup.log \
		|| { grep "^FAIL" $(BUILD)/hiz/check_damaged_lockup.log; echo "check-bad: the chain check failed for another reason"; exit 1; }
	@echo "check-bad: the chain check failed the latch on the wrong branch, as it must"

# Show the clock-tree stage's lockup-latch guard passing the placed top and
# failing the same top with one latch clocked from the branch that it feeds
top-lockup-guard-bad: $(BUILD)/hiz/3_place.odb
	@echo "run: tests/cases/lockup_on_capture_branch.tcl, log in $(BUILD)/hiz/guard_damaged_lockup.log"
	@FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 FLOW_DAMAGED=guard_damaged_lockup $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/lockup_on_capture_branch.tcl > $(BUILD)/hiz/guard_damaged_lockup.log 2>&1 \
		|| { tail -5 $(BUILD)/hiz/guard_damaged_lockup.log; echo "check-bad: the damage script failed"; exit 1; }
	@FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 FLOW_ODB=$(BUILD)/hiz/3_place.odb \
		$(OPENROAD) -no_init -no_splash -exit scripts/lockup_clocks.tcl > $(BUILD)/hiz/lockup_guard_good.log 2>&1; \
		grep -q "^clock: [1-9][0-9]* lockup latches on their launching registers' clock nets" $(BUILD)/hiz/lockup_guard_good.log \
		|| { tail -5 $(BUILD)/hiz/lockup_guard_good.log; echo "check-bad: the guard did not pass the placed top"; exit 1; }
	@FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 FLOW_ODB=$(BUILD)/hiz/guard_damaged_lockup.odb \
		$(OPENROAD) -no_init -no_splash -exit scripts/lockup_clocks.tcl > $(BUILD)/hiz/lockup_guard_bad.log 2>&1; \
		if grep -q "lockup latches on their launching registers' clock nets" $(BUILD)/hiz/lockup_guard_bad.log; then \
		echo "check-bad: the guard passed a latch on the wrong branch"; exit 1; fi
	@grep "clock: lockup latch .* is not on the clock net of" $(BUILD)/hiz/lockup_guard_bad.log \
		|| { tail -5 $(BUILD)/hiz/lockup_guard_bad.log; echo "check-bad: the guard failed for another reason"; exit 1; }
	@echo "check-bad: the guard stopped on the latch on the wrong branch, as it must"

# Show the trunk hanging a latch across a quarter's edge on its register's tap,
# and the guard stopping once that latch is moved to its own quarter's tap
top-lockup-trunk-bad: $(BUILD)/hiz/3_place.odb
	@echo "run: tests/cases/lockup_trunk.tcl, log in $(BUILD)/hiz/lockup_trunk_bad.log"
	@if FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/lockup_trunk.tcl > $(BUILD)/hiz/lockup_trunk_bad.log 2>&1 \
		&& ! grep -q "is not on the clock net of" $(BUILD)/hiz/lockup_trunk_bad.log; then \
		echo "check-bad: the guard passed a latch on its own quarter's tap"; exit 1; fi
	@grep -q "^clock: [1-9][0-9]* lockup latches on their launching registers' clock nets" $(BUILD)/hiz/lockup_trunk_bad.log \
		|| { tail -5 $(BUILD)/hiz/lockup_trunk_bad.log; echo "check-bad: the trunk's own guard did not pass"; exit 1; }
	@grep "^damage: [1-9]" $(BUILD)/hiz/lockup_trunk_bad.log \
		|| { tail -5 $(BUILD)/hiz/lockup_trunk_bad.log; echo "check-bad: no latch across a quarter's edge"; exit 1; }
	@grep "clock: lockup latch .* is not on the clock net of" $(BUILD)/hiz/lockup_trunk_bad.log \
		|| { tail -5 $(BUILD)/hiz/lockup_trunk_bad.log; echo "check-bad: the guard failed for another reason"; exit 1; }
	@echo "check-bad: the guard stopped on the latch moved to its own quarter's tap, as it must"

# Count the SLVT share of the top's own cells, of the partition and of the
# unit with its eight partitions, from the final netlists
vt-share:
	$(PYTHON_EXE) scripts/vt_share.py --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST)

# Give the top's own cells three quarters SLVT
vt-share-bad:
	@mkdir -p $(FLAT_DIR)
	@echo "check: SLVT share with tests/cases/vt_share_top_slvt.v, which must fail"
	@if $(PYTHON_EXE) scripts/vt_share.py --top-netlist tests/cases/vt_share_top_slvt.v \
		--partition-netlist tests/cases/vt_share_partition.v > $(FLAT_DIR)/vt_bad.log 2>&1; then \
		cat $(FLAT_DIR)/vt_bad.log; echo "check: the SLVT share check passed a bad input"; exit 1; fi
	@grep "^top's own cells .* 75.0  FAIL" $(FLAT_DIR)/vt_bad.log \
		|| { cat $(FLAT_DIR)/vt_bad.log; echo "check: the SLVT share check failed for another reason"; exit 1; }
	@echo "check: the SLVT share check failed the bad top, as it must"

# Measure the top's side of every partition boundary path against the
# partition's signed budgets, in both modes at SS and FF, on the top's
# global-route database unless BUDGET_ODB names another (and BUDGET_SPEF its
# extraction). Any group whose budget does not cover the top fails.
BUDGET_ODB ?= $(BUILD)/hiz/5_1_grt.odb
BUDGET_RUNS := func_ss func_ff shift_ss shift_ff
budget_run = FLOW_BLOCK=hiz FLOW_BUILD=$(BUILD)/hiz FLOW_THREADS=1 BUDGET_ODB=$(BUDGET_ODB) \
	$(if $(BUDGET_SPEF),BUDGET_SPEF=$(BUDGET_SPEF)) $(1) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/boundary_budgets.tcl
.PHONY: budgets budgets-bad $(addprefix budgets-,$(BUDGET_RUNS))
budgets: $(addprefix budgets-,$(BUDGET_RUNS))
$(addprefix budgets-,$(BUDGET_RUNS)): budgets-%:
	@mkdir -p $(BUILD)/hiz/reports
	@$(call budget_run,BUDGET_MODE=$(word 1,$(subst _, ,$*)) BUDGET_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z) \
		BUDGET_REPORT=$(BUILD)/hiz/reports/budgets_$*.txt) > $(BUILD)/hiz/budgets_$*.log 2>&1 \
		|| { cat $(BUILD)/hiz/reports/budgets_$*.txt 2>/dev/null; tail -5 $(BUILD)/hiz/budgets_$*.log; exit 1; }
	@cat $(BUILD)/hiz/reports/budgets_$*.txt
	@tail -1 $(BUILD)/hiz/budgets_$*.log

# The script must stop on constraints that it cannot read, and fail a budget
# that does not cover the top
budgets-bad:
	@mkdir -p $(BUILD)/hiz/reports
	@if $(call budget_run,BUDGET_SDC=tests/cases/budgets_unreadable.sdc BUDGET_REPORT=$(BUILD)/hiz/reports/budgets_bad.txt) \
		> $(BUILD)/hiz/budgets_bad.log 2>&1; then \
		echo "check: the budget script passed constraints that it cannot read"; exit 1; fi
	@grep "budgets: tests/cases/budgets_unreadable.sdc line .*: cannot read the budget" $(BUILD)/hiz/budgets_bad.log \
		|| { tail -20 $(BUILD)/hiz/budgets_bad.log; echo "check: the budget script failed for another reason"; exit 1; }
	@echo "check: the budget script stopped on the unreadable constraints, as it must"
	@if $(call budget_run,BUDGET_SDC=tests/cases/budgets_verdict_hold_short.sdc BUDGET_CORNER=SS BUDGET_REPORT=$(BUILD)/hiz/reports/budgets_short.txt) \
		> $(BUILD)/hiz/budgets_short.log 2>&1; then \
		echo "check: the budget script passed a budget that does not cover the top"; exit 1; fi
	@grep "budgets: 1 budgets do not cover the top at SS in func mode: verdict_outputs hold" $(BUILD)/hiz/budgets_short.log \
		|| { tail -20 $(BUILD)/hiz/budgets_short.log; echo "check: the budget script failed for another reason"; exit 1; }
	@echo "check: the budget script failed the short verdict hold budget, as it must"

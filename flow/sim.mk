# Gate-level scan and reset simulations

PYTHON_EXE ?= python3
SIM_DIR ?= build/sim
SIM_PARTITION_NETLIST ?= build/hiz_partition/6_final.v
SIM_TOP_NETLIST ?= build/hiz/6_final.v

.PHONY: scan-sim scan-sim-partition scan-sim-top scan-sim-bad reset-sim reset-sim-rtl reset-sim-gate reset-sim-bad sim-place-netlists

# Scan flush through every chain
scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition:
	$(PYTHON_EXE) scripts/scan_flush.py --top hiz_partition --netlist $(SIM_PARTITION_NETLIST) \
		--work $(SIM_DIR)/scan_partition

scan-sim-top:
	$(PYTHON_EXE) scripts/scan_flush.py --top hiz --netlist $(SIM_TOP_NETLIST) \
		--partition-netlist $(SIM_PARTITION_NETLIST) --work $(SIM_DIR)/scan_top

# The flush must fail on a partition netlist with one SI cut, and the
# failure must come from the simulation, not only from the trace
scan-sim-bad:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON_EXE) scripts/scan_flush.py --top hiz_partition --netlist $(SIM_PARTITION_NETLIST) \
		--work $(SIM_DIR)/scan_bad --case tests/cases/cut_scan_chain.py > $(SIM_DIR)/scan_bad.log 2>&1; \
	status=$$?; cat $(SIM_DIR)/scan_bad.log; \
	if [ $$status -eq 0 ]; then echo "scan-sim-bad: the flush passed a cut chain"; exit 1; fi; \
	if ! grep -q "simulation FAILED" $(SIM_DIR)/scan_bad.log || ! grep -q "^cut_scan_chain: " $(SIM_DIR)/scan_bad.log; then \
		echo "scan-sim-bad: the run failed before the simulation judged the cut chain"; exit 1; fi; \
	echo "scan-sim-bad: the flush failed the cut chain, as it must"

# Control outputs known after a reset from unknown state
reset-sim: reset-sim-rtl reset-sim-gate

reset-sim-rtl:
	$(PYTHON_EXE) scripts/reset_sim.py --rtl rtl --work $(SIM_DIR)/reset_rtl

reset-sim-gate:
	$(PYTHON_EXE) scripts/reset_sim.py --netlist $(SIM_TOP_NETLIST) \
		--partition-netlist $(SIM_PARTITION_NETLIST) --work $(SIM_DIR)/reset_gate

# The check must fail on RTL whose sensor settings have lost their reset
reset-sim-bad:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON_EXE) scripts/reset_sim.py --rtl rtl --work $(SIM_DIR)/reset_bad \
		--case tests/cases/drop_sensor_reset.py > $(SIM_DIR)/reset_bad.log 2>&1; \
	status=$$?; cat $(SIM_DIR)/reset_bad.log; \
	if [ $$status -eq 0 ]; then echo "reset-sim-bad: the check passed RTL without the sensor reset"; exit 1; fi; \
	if ! grep -q "^reset_known_tb: FAIL" $(SIM_DIR)/reset_bad.log; then \
		echo "reset-sim-bad: the run failed before the simulation judged the RTL"; exit 1; fi; \
	echo "reset-sim-bad: the check failed RTL without the sensor reset, as it must"

# Netlists of the placed levels, for runs before the final netlists exist
sim-place-netlists:
	@mkdir -p $(SIM_DIR)
	NETLIST_ODB=build/hiz_partition/3_place.odb NETLIST_OUT=$(SIM_DIR)/hiz_partition_place.v \
		openroad -no_init -no_splash -exit scripts/write_sim_netlist.tcl > $(SIM_DIR)/hiz_partition_place.log 2>&1
	NETLIST_ODB=build/hiz/3_place.odb NETLIST_OUT=$(SIM_DIR)/hiz_place.v \
		openroad -no_init -no_splash -exit scripts/write_sim_netlist.tcl > $(SIM_DIR)/hiz_place.log 2>&1

# Partition bank rate: writing queries in alternate cycles with returns on
# the same bank, then random banks, at both table sizes
BANK_RATE_RTL ?= rtl
BANK_RATE_DIR ?= $(SIM_DIR)/bank_rate
BANK_RATE_WORK = $(BANK_RATE_DIR)/$(subst /,_,$(BANK_RATE_RTL))
BANK_RATE_SEEDS ?= 1 2 3
BANK_RATE_ENTRIES ?= 32 48
BANK_RATE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique

.PHONY: bank-rate-sim

bank-rate-sim:
	@set -e; \
	work=$(BANK_RATE_WORK); \
	mkdir -p $$work; \
	if ! ls $(BANK_RATE_RTL)/hiz_partition.sv > /dev/null 2>&1; then \
		echo "bank-rate-sim: no hiz_partition.sv in $(BANK_RATE_RTL)"; exit 1; fi; \
	echo "bank-rate-sim: RTL of $(BANK_RATE_RTL), work in $$work"; \
	$(PYTHON_EXE) scripts/sim_cells.py --style verilator --out $$work/cells.v > $$work/cells.log; \
	sed -i 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $$work/fakeram_256x64.v; \
	if ! grep -q 'mem\[addr_in\] <= wd_in;' $$work/fakeram_256x64.v; then \
		echo "bank-rate-sim: the SRAM model's write was not corrected"; exit 1; fi; \
	for entries in $(BANK_RATE_ENTRIES); do \
		echo "bank-rate-sim: building UPDATE_ENTRIES=$$entries"; \
		if ! $(BANK_RATE_VERILATOR) -GUPDATE_ENTRIES=$$entries --top-module bank_rate_tb --Mdir $$work/obj_$$entries \
			-o bank_rate_tb -y $(BANK_RATE_RTL) +libext+.sv tb/hiz_random.sv $$work/cells.v $$work/fakeram_256x64.v \
			$(BANK_RATE_RTL)/hiz_partition.sv tb/sim/bank_rate_tb.sv > $$work/build_$$entries.log 2>&1; then \
			tail -20 $$work/build_$$entries.log; echo "bank-rate-sim: build failed, see $$work/build_$$entries.log"; exit 1; fi; \
	done; \
	failed=0; \
	run() { \
		name=$$1; entries=$$2; shift 2; \
		log=$$work/$$name.log; \
		echo "bank-rate-sim: $$name"; \
		status=0; timeout 300 $$work/obj_$$entries/bank_rate_tb "$$@" > $$log 2>&1 || status=$$?; \
		grep -E "^bank_rate_tb: (FIGURE|PASS|FAIL|ERROR)|Assertion|%Error" $$log || true; \
		if [ $$status -ne 0 ] || ! tail -5 $$log | grep -q "^bank_rate_tb: PASS"; then \
			echo "bank-rate-sim: $$name FAILED (exit $$status), see $$log"; failed=$$((failed + 1)); fi; \
	}; \
	run directed_48 48 +test=directed; \
	for entries in $(BANK_RATE_ENTRIES); do \
		for seed in $(BANK_RATE_SEEDS); do \
			run stress_$${entries}_seed$$seed $$entries +test=stress +seed=$$seed; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bank-rate-sim: FAIL, $$failed runs failed on $(BANK_RATE_RTL)"; exit 1; fi; \
	echo "bank-rate-sim: PASS on $(BANK_RATE_RTL)"

# The bench must fail on the engine with one pick for write-backs and returns
# and the reserve at K + 1, and the failure must come from the runs
BANK_RATE_BAD_DIR = $(BANK_RATE_DIR)/shared_pick
.PHONY: bank-rate-sim-bad
bank-rate-sim-bad:
	@rm -rf $(BANK_RATE_BAD_DIR) && mkdir -p $(BANK_RATE_BAD_DIR)
	@cp -r rtl $(BANK_RATE_BAD_DIR)/rtl
	@patch -s -p1 -d $(BANK_RATE_BAD_DIR) < tests/cases/bank_rate_shared_pick.patch
	@status=0; $(MAKE) --no-print-directory bank-rate-sim BANK_RATE_RTL=$(BANK_RATE_BAD_DIR)/rtl \
		> $(BANK_RATE_BAD_DIR).log 2>&1 || status=$$?; \
	grep "^bank-rate-sim: .*FAIL" $(BANK_RATE_BAD_DIR).log || true; \
	if [ $$status -eq 0 ]; then echo "bank-rate-sim-bad: the bench passed the shared pick"; exit 1; fi; \
	if ! grep -q "^bank-rate-sim: directed_48 FAILED" $(BANK_RATE_BAD_DIR).log; then \
		echo "bank-rate-sim-bad: the run failed before the directed case judged the RTL"; exit 1; fi; \
	echo "bank-rate-sim-bad: the bench failed the shared pick, as it must"

# The bench must also fail on the mended engine with the reserve one entry
# short (K + 3), where seed 1 at 48 entries lets write-backs reach hold
BANK_RATE_SHORT_DIR = $(BANK_RATE_DIR)/reserve_k3
.PHONY: bank-rate-sim-reserve-bad
bank-rate-sim-reserve-bad:
	@rm -rf $(BANK_RATE_SHORT_DIR) && mkdir -p $(BANK_RATE_SHORT_DIR)
	@cp -r rtl $(BANK_RATE_SHORT_DIR)/rtl
	@patch -s -p1 -d $(BANK_RATE_SHORT_DIR) < tests/cases/bank_rate_reserve_k3.patch
	@status=0; $(MAKE) --no-print-directory bank-rate-sim BANK_RATE_RTL=$(BANK_RATE_SHORT_DIR)/rtl \
		BANK_RATE_ENTRIES=48 BANK_RATE_SEEDS=1 > $(BANK_RATE_SHORT_DIR).log 2>&1 || status=$$?; \
	grep "^bank-rate-sim: .*FAIL" $(BANK_RATE_SHORT_DIR).log || true; \
	if [ $$status -eq 0 ]; then echo "bank-rate-sim-reserve-bad: the bench passed a reserve of K + 3"; exit 1; fi; \
	if ! grep -q "^bank-rate-sim: stress_48_seed1 FAILED" $(BANK_RATE_SHORT_DIR).log; then \
		echo "bank-rate-sim-reserve-bad: the run failed before the stress case judged the RTL"; exit 1; fi; \
	echo "bank-rate-sim-reserve-bad: the bench failed a reserve of K + 3, as it must"

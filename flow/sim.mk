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

# Hand-off views for the chip

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_FLAT ?= $(BUILD)/flat
HANDOFF_CORNERS := ss tt ff
HANDOFF_STALE ?=
HANDOFF_TOP := $(BUILD)/hiz
HANDOFF_PARTITION := $(BUILD)/hiz_partition
HANDOFF_VIEWS := $(HANDOFF_PARTITION)/views

# The flow does not record the commit that made a final database, so the
# manifest names it only when the command line does
HANDOFF_TOP_RUN ?=
HANDOFF_PARTITION_RUN ?=

HANDOFF_SENSOR := droop_sensor.lef droop_sensor.v $(foreach corner,$(HANDOFF_CORNERS),droop_sensor_$(corner).lib)
HANDOFF_SDC := hiz_func hiz_shift hiz_partition_func hiz_partition_shift
HANDOFF_TOP_FILES := lef/hiz.lef netlist/hiz.v netlist/hiz_pwr.v spef/hiz.spef $(addprefix sensor/,$(HANDOFF_SENSOR))
HANDOFF_PARTITION_FILES := gds/hiz_partition.gds lef/hiz_partition.lef netlist/hiz_partition.v \
	netlist/hiz_partition_pwr.v spef/hiz_partition.spef $(foreach corner,$(HANDOFF_CORNERS),lib/hiz_partition_$(corner).lib)
HANDOFF_JOINT_FILES := gds/hiz.gds $(foreach corner,$(HANDOFF_CORNERS),lib/hiz_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_TOP_FILES) $(HANDOFF_PARTITION_FILES) $(HANDOFF_JOINT_FILES)

HANDOFF_RECORD = @$(PYTHON_EXE) scripts/handoff_manifest.py record --dir $(HANDOFF_DIR) --file $@
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Run one OpenROAD script on a level's final database: $(1) script, $(2)
# block, $(3) log name, $(4) more environment
define handoff_openroad
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1) for $(2), log in $(HANDOFF_WORK)/$(3).log"
	@FLOW_BLOCK=$(2) FLOW_BUILD=$(BUILD)/$(2) FLOW_THREADS=$(HANDOFF_THREADS) $(4) \
	$(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(3).log; echo "handoff: $(1) failed"; exit 1; }
endef

# Run one OpenROAD session at a time, so the hand-off keeps to its threads
.PHONY: handoff handoff-top handoff-top-trial handoff-check handoff-bad
.NOTPARALLEL: handoff handoff-top handoff-check handoff-bad

# Hold the inputs to the latest run of each level
# The hand-off's rules name these lists of inputs, never the flow's own
# files, so that make cannot start a flow stage from here.
HANDOFF_INPUTS_TOP := $(HANDOFF_WORK)/inputs_top.txt
HANDOFF_INPUTS := $(HANDOFF_WORK)/inputs.txt
HANDOFF_FIXED := $(addprefix views/,$(HANDOFF_SENSOR)) $(foreach mode,$(HANDOFF_SDC),constraints/$(mode).sdc) /opt/signoff/sdc.tcl

$(HANDOFF_INPUTS_TOP): FORCE
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@$(PYTHON_EXE) scripts/handoff_inputs.py --build $(BUILD) --levels top --files $(HANDOFF_FIXED) --stamp $@ \
		$(if $(HANDOFF_STALE),--accept-stale)

$(HANDOFF_INPUTS): FORCE
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@$(PYTHON_EXE) scripts/handoff_inputs.py --build $(BUILD) --levels top partition --files $(HANDOFF_FIXED) --stamp $@ \
		$(if $(HANDOFF_STALE),--accept-stale)

# Top alone
$(HANDOFF_DIR)/lef/hiz.lef $(HANDOFF_DIR)/netlist/hiz_pwr.v &: $(HANDOFF_INPUTS_TOP) flow/lib/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	$(call handoff_openroad,flow/lib/handoff_layout.tcl,hiz,hiz_layout,HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_ABSTRACT=$(HANDOFF_DIR)/lef/hiz.lef)
	@$(PYTHON_EXE) scripts/handoff_manifest.py record --dir $(HANDOFF_DIR) --file $(HANDOFF_DIR)/lef/hiz.lef \
		--stage "write_abstract_lef on hiz 6_final.odb" --run "$(HANDOFF_TOP_RUN)" --sources $(HANDOFF_TOP)/6_final.odb
	@$(PYTHON_EXE) scripts/handoff_manifest.py record --dir $(HANDOFF_DIR) --file $(HANDOFF_DIR)/netlist/hiz_pwr.v \
		--stage "write_verilog -include_pwr_gnd on hiz 6_final.odb" --run "$(HANDOFF_TOP_RUN)" --sources $(HANDOFF_TOP)/6_final.odb

$(HANDOFF_DIR)/netlist/hiz.v: $(HANDOFF_INPUTS_TOP)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/6_final.v $@
	$(HANDOFF_RECORD) --stage "hiz 6_final netlist (flow/lib/final.tcl)" --run "$(HANDOFF_TOP_RUN)" --sources $(HANDOFF_TOP)/6_final.v

$(HANDOFF_DIR)/spef/hiz.spef: $(HANDOFF_INPUTS_TOP)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/6_final.spef $@
	$(HANDOFF_RECORD) --stage "hiz 6_final extraction (flow/lib/final.tcl)" --run "$(HANDOFF_TOP_RUN)" --sources $(HANDOFF_TOP)/6_final.spef

$(HANDOFF_DIR)/sensor/%: views/% $(HANDOFF_INPUTS_TOP)
	@mkdir -p $(@D)
	cp $< $@
	$(HANDOFF_RECORD) --stage "views/$*" --run repository --sources $<

# Partition
$(HANDOFF_DIR)/gds/hiz_partition.gds: $(HANDOFF_INPUTS) scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_PARTITION)/6_final.gds --top hiz_partition --def $(HANDOFF_PARTITION)/6_final.def \
		--lefs-file $(HANDOFF_PARTITION)/6_final.lefs --empty fakeram_256x64 --out $@
	$(HANDOFF_RECORD) --stage "hiz_partition 6_final GDS (scripts/gds.py) checked by scripts/handoff_gds.py" --run "$(HANDOFF_PARTITION_RUN)" --sources $(HANDOFF_PARTITION)/6_final.gds

$(HANDOFF_DIR)/lef/hiz_partition.lef: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_VIEWS)/hiz_partition.lef $@
	$(HANDOFF_RECORD) --stage "hiz_partition views from 6_final (flow/lib/views.tcl)" --run "$(HANDOFF_PARTITION_RUN)" --sources $(HANDOFF_VIEWS)/hiz_partition.lef

# Copy the views with their supply pins added
$(HANDOFF_DIR)/lib/hiz_partition_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/hiz_partition_supplies.txt scripts/handoff_liberty.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_liberty.py pins --liberty $(HANDOFF_VIEWS)/hiz_partition_$*.lib \
		--supplies $(HANDOFF_WORK)/hiz_partition_supplies.txt --power VDD --ground VSS --out $@
	$(HANDOFF_RECORD) --stage "hiz_partition views from 6_final (flow/lib/views.tcl), supply pins added by scripts/handoff_liberty.py" \
		--run "$(HANDOFF_PARTITION_RUN)" --sources $(HANDOFF_VIEWS)/hiz_partition_$*.lib $(HANDOFF_PARTITION)/6_final.v

$(HANDOFF_DIR)/netlist/hiz_partition.v: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION)/6_final.v $@
	$(HANDOFF_RECORD) --stage "hiz_partition 6_final netlist (flow/lib/final.tcl)" --run "$(HANDOFF_PARTITION_RUN)" --sources $(HANDOFF_PARTITION)/6_final.v

$(HANDOFF_DIR)/netlist/hiz_partition_pwr.v: $(HANDOFF_INPUTS) flow/lib/handoff_layout.tcl
	@mkdir -p $(@D)
	$(call handoff_openroad,flow/lib/handoff_layout.tcl,hiz_partition,hiz_partition_layout,HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_ABSTRACT=)
	$(HANDOFF_RECORD) --stage "write_verilog -include_pwr_gnd on hiz_partition 6_final.odb" --run "$(HANDOFF_PARTITION_RUN)" --sources $(HANDOFF_PARTITION)/6_final.odb

$(HANDOFF_DIR)/spef/hiz_partition.spef: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION)/6_final.spef $@
	$(HANDOFF_RECORD) --stage "hiz_partition 6_final extraction (flow/lib/final.tcl)" --run "$(HANDOFF_PARTITION_RUN)" --sources $(HANDOFF_PARTITION)/6_final.spef

# Top with the partitions
$(HANDOFF_DIR)/gds/hiz.gds: $(HANDOFF_INPUTS) scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_TOP)/6_final.gds --top hiz --def $(HANDOFF_TOP)/6_final.def \
		--lefs-file $(HANDOFF_TOP)/6_final.lefs --empty droop_sensor --match hiz_partition=$(HANDOFF_PARTITION)/6_final.gds --out $@
	$(HANDOFF_RECORD) --stage "hiz 6_final GDS with the partitions merged (scripts/gds.py) checked by scripts/handoff_gds.py" \
		--run "top $(or $(HANDOFF_TOP_RUN),?) partition $(or $(HANDOFF_PARTITION_RUN),?)" --sources $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PARTITION)/6_final.gds

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/hiz_$(corner)_model.lib)
$(HANDOFF_MODELS): $(HANDOFF_WORK)/hiz_%_model.lib: $(HANDOFF_INPUTS) flow/lib/handoff_model.tcl
	$(call handoff_openroad,flow/lib/handoff_model.tcl,hiz,hiz_$*,FLOW_CORNER=$(call handoff_upper,$*) HANDOFF_MODEL=$@ \
		HANDOFF_SDC=$(HANDOFF_WORK)/hiz_views.sdc HANDOFF_MACRO_CLOCK=$(HANDOFF_WORK)/hiz_$*_macro_clock.txt \
		HANDOFF_MACRO_LIBERTY="$(HANDOFF_VIEWS)/hiz_partition_$*.lib views/droop_sensor_$*.lib")

# Add the supply pins, VDD_SNS at the sensor's own voltage
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/hiz_$(corner).lib): $(HANDOFF_DIR)/lib/hiz_%.lib: \
		$(HANDOFF_WORK)/hiz_%_model.lib $(HANDOFF_WORK)/hiz_supplies.txt scripts/handoff_liberty.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_liberty.py pins --liberty $< --supplies $(HANDOFF_WORK)/hiz_supplies.txt \
		--power VDD VDD_SNS --ground VSS --voltages-from views/droop_sensor_$*.lib --out $@
	$(HANDOFF_RECORD) --stage "write_timing_model on hiz 6_final.odb and SPEF with the partition and sensor views, supply pins added by scripts/handoff_liberty.py" \
		--run "top $(or $(HANDOFF_TOP_RUN),?) partition $(or $(HANDOFF_PARTITION_RUN),?)" \
		--sources $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_VIEWS)/hiz_partition_$*.lib views/droop_sensor_$*.lib $(HANDOFF_TOP)/6_final.v

# Find the supply of the cells on each port's net
# A port that reaches no cell, such as the depth channels' unused bits,
# takes the level's primary supplies.
HANDOFF_SUPPLIES := $(HANDOFF_WORK)/hiz_supplies.txt $(HANDOFF_WORK)/hiz_partition_supplies.txt
$(HANDOFF_SUPPLIES): $(HANDOFF_WORK)/%_supplies.txt: $(HANDOFF_DIR)/netlist/%_pwr.v $(HANDOFF_INPUTS) scripts/handoff_liberty.py
	@set -o pipefail; $(PYTHON_EXE) scripts/handoff_liberty.py supplies --level $* --netlist $(BUILD)/$*/6_final.v --power-netlist $< \
		--power VDD $(if $(filter hiz,$*),VDD_SNS) --ground VSS --unconnected VDD VSS --out $@ | tee $(HANDOFF_WORK)/$*_supplies.log

# Stand-alone constraints
# Each session reads the signed constraints at one corner, times every port
# group and writes the constraints with the register that at_mean_arrival
# picked written in. One file serves every corner when all pick the same.
HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc
HANDOFF_SDC_SESSIONS := $(foreach name,$(HANDOFF_SDC),$(foreach corner,$(HANDOFF_CORNERS),$(name)_$(corner)))
HANDOFF_SDC_CANDIDATES := $(patsubst %,$(HANDOFF_SDC_WORK)/%.sdc,$(HANDOFF_SDC_SESSIONS))
HANDOFF_SDC_LISTS := $(patsubst %,$(HANDOFF_SDC_WORK)/%.files,$(HANDOFF_SDC))
HANDOFF_SDC_TIMED := $(patsubst %,$(HANDOFF_SDC_WORK)/%_alone.txt,$(HANDOFF_SDC_SESSIONS))
.NOTPARALLEL: $(HANDOFF_SDC_LISTS)

# Split a session's name, such as hiz_partition_func_ss
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc_name = $(patsubst %_$(call handoff_sdc_corner,$(1)),%,$(1))
handoff_sdc_mode = $(lastword $(subst _, ,$(1)))
handoff_sdc_level = $(patsubst %_$(call handoff_sdc_mode,$(1)),%,$(1))
handoff_sdc_run = $(if $(filter hiz,$(1)),top $(or $(HANDOFF_TOP_RUN),?) partition $(or $(HANDOFF_PARTITION_RUN),?),$(HANDOFF_PARTITION_RUN))

# Environment of one session, $(1) its name
handoff_sdc_session = FLOW_CORNER=$(call handoff_upper,$(call handoff_sdc_corner,$(1))) \
	HANDOFF_MODE=$(call handoff_sdc_mode,$(call handoff_sdc_name,$(1))) HANDOFF_SDC_SIGNED=constraints/$(call handoff_sdc_name,$(1)).sdc \
	$(if $(filter hiz,$(call handoff_sdc_level,$(call handoff_sdc_name,$(1)))),HANDOFF_MACRO_LIBERTY="$(HANDOFF_VIEWS)/hiz_partition_$(call handoff_sdc_corner,$(1)).lib \
	views/droop_sensor_$(call handoff_sdc_corner,$(1)).lib")

$(HANDOFF_SDC_CANDIDATES): $(HANDOFF_SDC_WORK)/%.sdc: $(HANDOFF_INPUTS) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call handoff_openroad,scripts/handoff_sdc.tcl,$(call handoff_sdc_level,$(call handoff_sdc_name,$*)),sdc/$*,$(call handoff_sdc_session,$*) \
		HANDOFF_SDC_READ=constraints/$(call handoff_sdc_name,$*).sdc HANDOFF_SDC_FIGURES=$(HANDOFF_SDC_WORK)/$*_signed.txt HANDOFF_SDC_WRITE=$@)

# Place one file or one per corner, and record each
$(HANDOFF_SDC_LISTS): $(HANDOFF_SDC_WORK)/%.files: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_WORK)/%_$(corner).sdc) scripts/handoff_sdc.py
	@$(PYTHON_EXE) scripts/handoff_sdc.py place --dir $(HANDOFF_DIR) --name $* --corners $(HANDOFF_CORNERS) \
		--candidates $(filter %.sdc,$^) --list $@.new
	@while read corner file pin; do \
		$(PYTHON_EXE) scripts/handoff_manifest.py record --dir $(HANDOFF_DIR) --file $(HANDOFF_DIR)/$$file \
			--stage "scripts/handoff_sdc.tcl: constraints/$*.sdc with the register that at_mean_arrival picked on $(call handoff_sdc_level,$*) 6_final.odb and SPEF" \
			--run "$(call handoff_sdc_run,$(call handoff_sdc_level,$*))" \
			--sources constraints/$*.sdc $(BUILD)/$(call handoff_sdc_level,$*)/6_final.odb $(BUILD)/$(call handoff_sdc_level,$*)/6_final.spef \
			|| exit 1; \
	done < <(awk '!seen[$$2]++' $@.new)
	@mv $@.new $@

# Time every port group with the stand-alone file of each corner
$(HANDOFF_SDC_TIMED): $(HANDOFF_SDC_WORK)/%_alone.txt: $(HANDOFF_SDC_LISTS) scripts/handoff_sdc.tcl
	$(call handoff_openroad,scripts/handoff_sdc.tcl,$(call handoff_sdc_level,$(call handoff_sdc_name,$*)),sdc/$*_alone,$(call handoff_sdc_session,$*) \
		HANDOFF_SDC_READ=$(HANDOFF_DIR)/$$(awk '$$1 == "$(call handoff_sdc_corner,$*)" {print $$2}' $(HANDOFF_SDC_WORK)/$(call handoff_sdc_name,$*).files) \
		HANDOFF_SDC_FIGURES=$@)

# Check the abstracts and views, and set the views beside flat timing
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py
handoff-check: $(HANDOFF_INPUTS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_SDC_LISTS) $(HANDOFF_SDC_TIMED)
	@echo "handoff: checking the abstracts, timing views and constraints, output in $(HANDOFF_WORK)/check.txt"
	@set -o pipefail; { \
		$(HANDOFF_CHECK) lef --lef $(HANDOFF_DIR)/lef/hiz.lef --netlist $(HANDOFF_DIR)/netlist/hiz.v --supplies VDD:POWER VSS:GROUND VDD_SNS:POWER && \
		$(HANDOFF_CHECK) lef --lef $(HANDOFF_DIR)/lef/hiz_partition.lef --netlist $(HANDOFF_DIR)/netlist/hiz_partition.v && \
		$(HANDOFF_CHECK) views --work $(HANDOFF_WORK) --cells hiz hiz_partition droop_sensor \
			--liberty "$(HANDOFF_DIR)/lib/hiz_{corner}.lib" "$(HANDOFF_DIR)/lib/hiz_partition_{corner}.lib" "$(HANDOFF_DIR)/sensor/droop_sensor_{corner}.lib" && \
		$(PYTHON_EXE) scripts/handoff_sdc.py compare \
			$(foreach session,$(HANDOFF_SDC_SESSIONS),--pair $(HANDOFF_SDC_WORK)/$(session)_signed.txt $(HANDOFF_SDC_WORK)/$(session)_alone.txt) && \
		$(HANDOFF_CHECK) arcs --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) --flat $(HANDOFF_FLAT) \
			--partition-netlist $(HANDOFF_DIR)/netlist/hiz_partition.v \
			--sources $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef $(HANDOFF_PARTITION)/6_final.v $(HANDOFF_PARTITION)/6_final.spef; \
	} | tee $(HANDOFF_WORK)/check.txt

# Every hand-off view, checked, and the manifest
# Every input check removes MANIFEST.txt first, and only this step writes it,
# so the folder is a hand-off only while the manifest is there.
handoff: handoff-check
	@$(PYTHON_EXE) scripts/handoff_manifest.py write --dir $(HANDOFF_DIR) --expect $(HANDOFF_FILES) --sdc-lists $(HANDOFF_SDC_LISTS) \
		--supply-logs $(patsubst %.txt,%.log,$(HANDOFF_SUPPLIES)) --check $(HANDOFF_WORK)/check.txt

# The parts that need only the top's final database
handoff-top: $(HANDOFF_INPUTS_TOP) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_FILES))
	@$(HANDOFF_CHECK) lef --lef $(HANDOFF_DIR)/lef/hiz.lef --netlist $(HANDOFF_DIR)/netlist/hiz.v --supplies VDD:POWER VSS:GROUND VDD_SNS:POWER
	@echo "handoff-top: the top's own files are in $(HANDOFF_DIR); only make handoff writes MANIFEST.txt"

# Try the top's rules on a final database that a new run is replacing
# The files go to a folder of their own, and the input check names every
# stale input but goes on. No manifest is written from them.
handoff-top-trial:
	$(MAKE) --no-print-directory handoff-top HANDOFF_DIR=$(HANDOFF_WORK)/trial HANDOFF_STALE=1

# Show each check failing on a bad input
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	@echo "check: timing views with tests/cases/handoff_view_bad_pin.lib, which must fail"
	@if $(HANDOFF_CHECK) views --work $(HANDOFF_BAD) --corners ss --cells hiz --liberty tests/cases/handoff_view_bad_pin.lib \
		> $(HANDOFF_BAD)/views.log 2>&1; then cat $(HANDOFF_BAD)/views.log; echo "check: the views check passed a bad view"; exit 1; fi
	@grep -A2 "^FAIL views ss" $(HANDOFF_BAD)/views.log
	@echo "check: timing views with tests/cases/handoff_view_no_related_power.lib, which must fail"
	@if $(HANDOFF_CHECK) views --work $(HANDOFF_BAD) --corners ss --cells hiz --liberty tests/cases/handoff_view_no_related_power.lib \
		> $(HANDOFF_BAD)/views_related.log 2>&1; then cat $(HANDOFF_BAD)/views_related.log; echo "check: the views check passed a pin with no supply"; exit 1; fi
	@grep "^FAIL views ss handoff_view_no_related_power.lib: pin pixel_valid has no related_power_pin" $(HANDOFF_BAD)/views_related.log
	@echo "check: timing views with tests/cases/handoff_view_voltage_text.lib, which must fail"
	@if $(HANDOFF_CHECK) views --work $(HANDOFF_BAD) --corners ss --cells hiz --liberty tests/cases/handoff_view_voltage_text.lib \
		> $(HANDOFF_BAD)/views_voltage.log 2>&1; then cat $(HANDOFF_BAD)/views_voltage.log; echo "check: the views check passed a warning"; exit 1; fi
	@grep -A1 "^FAIL views ss: .* 1 warnings or errors" $(HANDOFF_BAD)/views_voltage.log | grep "voltage_map voltage is not a float"
	@echo "check: the top's stand-alone constraints with a wrong reference pin and with a changed budget, which must fail"
	$(call handoff_openroad,scripts/handoff_sdc.tcl,hiz,bad/sdc_signed,$(call handoff_sdc_session,hiz_func_ss) \
		HANDOFF_SDC_READ=constraints/hiz_func.sdc HANDOFF_SDC_FIGURES=$(HANDOFF_BAD)/sdc_signed.txt)
	$(call handoff_openroad,scripts/handoff_sdc.tcl,hiz,bad/sdc_wrong_pin,$(call handoff_sdc_session,hiz_func_ss) \
		HANDOFF_SDC_READ=tests/cases/handoff_sdc_wrong_pin.sdc HANDOFF_SDC_FIGURES=$(HANDOFF_BAD)/sdc_wrong_pin.txt)
	@if $(PYTHON_EXE) scripts/handoff_sdc.py compare --pair $(HANDOFF_BAD)/sdc_signed.txt $(HANDOFF_BAD)/sdc_wrong_pin.txt \
		> $(HANDOFF_BAD)/sdc_wrong_pin.log 2>&1; then cat $(HANDOFF_BAD)/sdc_wrong_pin.log; echo "check: the constraints check passed a wrong reference pin"; exit 1; fi
	@grep "^FAIL sdc hiz func SS: input [$$]raster_inputs setup slack .* ps signed, .* ps stand-alone" $(HANDOFF_BAD)/sdc_wrong_pin.log
	$(call handoff_openroad,scripts/handoff_sdc.tcl,hiz,bad/sdc_changed_budget,$(call handoff_sdc_session,hiz_func_ss) \
		HANDOFF_SDC_READ=tests/cases/handoff_sdc_changed_budget.sdc HANDOFF_SDC_FIGURES=$(HANDOFF_BAD)/sdc_changed_budget.txt)
	@if $(PYTHON_EXE) scripts/handoff_sdc.py compare --pair $(HANDOFF_BAD)/sdc_signed.txt $(HANDOFF_BAD)/sdc_changed_budget.txt \
		> $(HANDOFF_BAD)/sdc_changed_budget.log 2>&1; then cat $(HANDOFF_BAD)/sdc_changed_budget.log; echo "check: the constraints check passed a changed budget"; exit 1; fi
	@grep "^FAIL sdc hiz func SS: input [$$]raster_inputs setup slack .* ps signed, .* ps stand-alone" $(HANDOFF_BAD)/sdc_changed_budget.log
	@echo "check: the top's abstract with tests/cases/handoff_top_no_sensor_supply.lef, which must fail"
	@if $(HANDOFF_CHECK) lef --lef tests/cases/handoff_top_no_sensor_supply.lef --supplies VDD:POWER VSS:GROUND VDD_SNS:POWER \
		> $(HANDOFF_BAD)/lef.log 2>&1; then cat $(HANDOFF_BAD)/lef.log; echo "check: the abstract check passed a bad abstract"; exit 1; fi
	@grep "^FAIL lef .*: no supply pin VDD_SNS" $(HANDOFF_BAD)/lef.log
	@echo "check: the top's GDS against tests/cases/handoff_sensor_renamed.lef, which must fail"
	@if $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_TOP)/6_final.gds --top hiz --def $(HANDOFF_TOP)/6_final.def \
		--lef tests/cases/handoff_sensor_renamed.lef --empty droop_sensor_v2 --out $(HANDOFF_BAD)/hiz.gds > $(HANDOFF_BAD)/gds.log 2>&1; then \
		cat $(HANDOFF_BAD)/gds.log; echo "check: the GDS check passed a renamed sensor"; exit 1; fi
	@grep "^FAIL gds: no cell droop_sensor_v2" $(HANDOFF_BAD)/gds.log
	@echo "check: inputs in a build folder whose partition floorplan is newer than its final database, which must fail"
	@rm -rf $(HANDOFF_BAD)/build && mkdir -p $(HANDOFF_BAD)/build/hiz_partition/views
	@cd $(HANDOFF_BAD)/build/hiz_partition && touch -d "2 hours ago" 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.gds 6_final.lefs \
		views/hiz_partition.lef views/hiz_partition_ss.lib views/hiz_partition_tt.lib views/hiz_partition_ff.lib && touch 2_floorplan.odb
	@if $(PYTHON_EXE) scripts/handoff_inputs.py --build $(HANDOFF_BAD)/build --levels partition > $(HANDOFF_BAD)/inputs.log 2>&1; then \
		cat $(HANDOFF_BAD)/inputs.log; echo "check: the inputs check passed a stale partition"; exit 1; fi
	@grep "^FAIL inputs: .*6_final.odb .* is older than .*2_floorplan.odb" $(HANDOFF_BAD)/inputs.log
	@echo "check: every hand-off check failed on its bad input, as it must"

# Flow rules

# Detailed routing gives the same result only at the same thread count, so
# the count is pinned. Partition run S and the top's trial 10 were built at 8,
# so the default rebuilds them.
THREADS ?= 8
BUILD ?= build
YOSYS ?= yosys
PYTHON_EXE ?= python3

# The database that a block's views are written from: the final one, or the
# placed one for CI, which stops the partition at placement
VIEWS_FROM ?= 6_final
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

FLOW_LIB := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/scan.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Write the hash of the inputs to a stamp, and touch the stamp only when the
# hash changes. The checkout is laid anew each session while build/ is kept,
# so stages follow the content of their inputs and not their dates. $(1) are
# files, $(2) is text such as tool versions, and $(3) an optional command
# whose output counts too. A stage's stamp also hashes the database of the
# stage before, so an unchanged result stops the reruns there.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@$(if $(3),$(3),true) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one OpenROAD script: $(1) script, $(2) block, $(3) log name in the
# block's build folder, $(4) more environment
define run_openroad
	@mkdir -p $(BUILD)/$(2)/reports
	@echo "run: $(1) for $(2), log in $(BUILD)/$(2)/$(3).log"
	@FLOW_BLOCK=$(2) FLOW_BUILD=$(BUILD)/$(2) FLOW_THREADS=$(THREADS) $(4) \
	/usr/bin/time -f "%e s, %M kB" -o $(BUILD)/$(2)/$(3).time \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(BUILD)/$(2)/$(3).log 2>&1 \
	|| { tail -20 $(BUILD)/$(2)/$(3).log; echo "run: $(1) failed"; exit 1; }
	@echo "time: $$(cat $(BUILD)/$(2)/$(3).time)"
endef

# Synthesis reads only the first group of settings in a setup.tcl
SYNTH_SETTINGS := awk '/^\# Synthesis$$/ {on = 1} on && /^$$/ {exit} on'

# Rules for one hardened block: $(1) is the block, $(2) the target prefix.
# $(1)_RTL lists its RTL and $(1)_MACROS the views of the blocks in it.
define block_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_SDC := constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

$$($(1)_DIR)/stamps/synth: $$($(1)_MACROS) FORCE
	$$(call write_stamp,$$($(1)_RTL) $$($(1)_MACROS) flow/synth.tcl flow/lib/kit.tcl flow/lib/rtl_files.tcl,$$(shell $(YOSYS) -V) $(FLOW_HOME),$$(SYNTH_SETTINGS) flow/$(1)/setup.tcl)

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v FORCE
	$$(call write_stamp,$$($(1)_DIR)/1_synth.v $$($(1)_MACROS) $(FLOW_LIB) flow/lib/floorplan.tcl $$($(1)_SETUP) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl,$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/2_floorplan.odb $$($(1)_MACROS) $(FLOW_LIB) flow/lib/place.tcl $$(wildcard flow/$(1)/scan.tcl) $$($(1)_SETUP) $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/3_place.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/3_place.odb $(FLOW_LIB) flow/lib/cts.tcl flow/lib/clock_leaves.tcl $$($(1)_SETUP) flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_blocks.tcl) $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/grt: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/4_cts.odb $(FLOW_LIB) flow/lib/grt.tcl $$($(1)_SETUP) flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_blocks.tcl) $$(wildcard flow/$(1)/route.tcl) $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/drt: $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/5_1_grt.odb $(FLOW_LIB) flow/lib/finish_kit.tcl flow/lib/drt.tcl $$($(1)_SETUP) $$(wildcard flow/$(1)/detail_route.tcl),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/5_2_route.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/5_2_route.odb $(FLOW_LIB) flow/lib/finish_kit.tcl flow/lib/extract.tcl flow/lib/eco.tcl $$($(1)_SETUP) $$(wildcard flow/$(1)/eco_route.tcl) flow/$(1)/clock.tcl $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/eco2: $$($(1)_DIR)/5_3_eco.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/5_3_eco.odb $(FLOW_LIB) flow/lib/finish_kit.tcl flow/lib/extract.tcl flow/lib/eco.tcl $$($(1)_SETUP) $$(wildcard flow/$(1)/eco_route.tcl) flow/$(1)/clock.tcl $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/eco3: $$($(1)_DIR)/5_4_eco.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/5_4_eco.odb $(FLOW_LIB) flow/lib/finish_kit.tcl flow/lib/extract.tcl flow/lib/eco.tcl $$($(1)_SETUP) $$(wildcard flow/$(1)/eco_route.tcl) $$(wildcard flow/$(1)/clock_trim.tcl) flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_blocks.tcl) $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

# A block with flow/<block>/eco_hold.tcl gets a hold ECO on its trimmed
# database, routing only the nets that it changes. A block with
# flow/<block>/eco_budget.tcl then gets threshold-voltage swaps, which move
# no cell and no wire, where it misses a partition's port budget. The final
# stage reads the last of them.
$(1)_FINAL_FROM := $$(if $$(wildcard flow/$(1)/eco_budget.tcl),5_7_eco,$$(if $$(wildcard flow/$(1)/eco_hold.tcl),5_6_eco,5_5_eco))

$$($(1)_DIR)/stamps/eco_hold: $$($(1)_DIR)/5_5_eco.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/5_5_eco.odb $$($(1)_DIR)/5_5_eco.spef $(FLOW_LIB) flow/lib/finish_kit.tcl $$($(1)_SETUP) $$(wildcard flow/$(1)/eco_route.tcl) $$(wildcard flow/$(1)/eco_hold.tcl) flow/$(1)/clock.tcl $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/eco_budget: $$($(1)_DIR)/5_6_eco.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/5_6_eco.odb $(FLOW_LIB) flow/lib/extract.tcl flow/lib/budgets.tcl $$($(1)_SETUP) $$(wildcard flow/$(1)/eco_budget.tcl) $$($(1)_MACROS) constraints/hiz_partition_func.sdc $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/$$($(1)_FINAL_FROM).odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/$$($(1)_FINAL_FROM).odb $(FLOW_LIB) flow/lib/finish_kit.tcl flow/lib/final.tcl flow/lib/final_timing.tcl scripts/gds.py $$($(1)_SETUP) flow/$(1)/clock.tcl $$($(1)_SDC) $$($(1)_GDS),$$(shell $(OPENROAD) -version) $(FLOW_HOME) $$(shell klayout -v))

$$($(1)_DIR)/stamps/views: $$($(1)_DIR)/$(VIEWS_FROM).odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/$(VIEWS_FROM).odb $$(wildcard $$($(1)_DIR)/$(VIEWS_FROM).spef) $(FLOW_LIB) flow/lib/views.tcl $$($(1)_SETUP) $$($(1)_SDC),$$(shell $(OPENROAD) -version) $(FLOW_HOME))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@test -n "$$($(1)_RTL)" || { echo "synthesis: no RTL files for $(1), see designs/$(1).json"; exit 1; }
	@mkdir -p $$($(1)_DIR)/reports
	@echo "run: synthesis for $(1), log in $$($(1)_DIR)/1_synth.log"
	@FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_RTL="$$($(1)_RTL)" \
	/usr/bin/time -f "%e s, %M kB" -o $$($(1)_DIR)/1_synth.time \
	$(YOSYS) -q -l $$($(1)_DIR)/1_synth.log -c flow/synth.tcl
	@echo "time: $$$$(cat $$($(1)_DIR)/1_synth.time)"
	@grep -m1 " cells$$$$" $$($(1)_DIR)/reports/synth_stat.txt | awk '{print "cells: " $$$$1 ", area " $$$$2 " um2"}'

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_openroad,flow/lib/floorplan.tcl,$(1),2_floorplan)

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/place
	$$(call run_openroad,flow/lib/place.tcl,$(1),3_place)
	@head -4 $$($(1)_DIR)/reports/place_func.txt

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run_openroad,flow/lib/cts.tcl,$(1),4_cts)
	@head -4 $$($(1)_DIR)/reports/cts_func.txt
	$$(call run_openroad,flow/lib/report.tcl,$(1),4_cts_shift,FLOW_STAGE=4_cts FLOW_MODE=shift)
	@head -4 $$($(1)_DIR)/reports/cts_shift.txt

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/grt
	$$(call run_openroad,flow/lib/grt.tcl,$(1),5_1_grt)
	@head -4 $$($(1)_DIR)/reports/grt_func.txt
	@grep -A12 "Final congestion report" $$($(1)_DIR)/5_1_grt.log | tail -12 || true

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/stamps/drt
	$$(call run_openroad,flow/lib/drt.tcl,$(1),5_2_route)
	@grep -h "Number of violations" $$($(1)_DIR)/5_2_route.log | awk '{print "pass " NR " violations " $$$$NF + 0}' >> $$($(1)_DIR)/reports/drt_summary.txt
	@cat $$($(1)_DIR)/reports/drt_summary.txt

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/stamps/eco
	$$(call run_openroad,flow/lib/extract.tcl,$(1),5_2_extract,FLOW_STAGE=5_2_route)
	$$(call run_openroad,flow/lib/eco.tcl,$(1),5_3_eco)
	@cat $$($(1)_DIR)/reports/eco_summary.txt

# A second ECO round on the first round's routed database, extracted again
$$($(1)_DIR)/5_4_eco.odb: $$($(1)_DIR)/stamps/eco2
	$$(call run_openroad,flow/lib/extract.tcl,$(1),5_3_extract,FLOW_STAGE=5_3_eco)
	$$(call run_openroad,flow/lib/eco.tcl,$(1),5_4_eco,FLOW_ECO_SOURCE=5_3_eco FLOW_ECO_TARGET=5_4_eco)
	@cat $$($(1)_DIR)/reports/eco2_summary.txt

# A third round, which passes a database that meets timing on unchanged
$$($(1)_DIR)/5_5_eco.odb: $$($(1)_DIR)/stamps/eco3
	$$(call run_openroad,flow/lib/extract.tcl,$(1),5_4_extract,FLOW_STAGE=5_4_eco)
	$$(call run_openroad,flow/lib/eco.tcl,$(1),5_5_eco,FLOW_ECO_SOURCE=5_4_eco FLOW_ECO_TARGET=5_5_eco)
	@cat $$($(1)_DIR)/reports/eco3_summary.txt
	$$(if $$(wildcard flow/$(1)/clock_trim.tcl),$$(call run_openroad,flow/lib/extract.tcl,$(1),5_5_extract,FLOW_STAGE=5_5_eco))
	$$(if $$(wildcard flow/$(1)/clock_trim.tcl),$$(call run_openroad,flow/$(1)/clock_trim.tcl,$(1),5_5_clock_trim))
	$$(if $$(wildcard flow/$(1)/clock_trim.tcl),@cat $$($(1)_DIR)/reports/trim_summary.txt)

$$($(1)_DIR)/5_6_eco.odb: $$($(1)_DIR)/stamps/eco_hold
	$$(call run_openroad,flow/$(1)/eco_hold.tcl,$(1),5_6_eco)
	@cat $$($(1)_DIR)/reports/eco_hold_summary.txt

$$($(1)_DIR)/5_7_eco.odb: $$($(1)_DIR)/stamps/eco_budget
	$$(call run_openroad,flow/lib/extract.tcl,$(1),5_6_extract,FLOW_STAGE=5_6_eco)
	$$(call run_openroad,flow/$(1)/eco_budget.tcl,$(1),5_7_eco)
	@cat $$($(1)_DIR)/reports/eco_budget_summary.txt

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/final
	$$(call run_openroad,flow/lib/final.tcl,$(1),6_final,FLOW_FINAL_SOURCE=$$($(1)_FINAL_FROM))
	@echo "run: GDS for $(1), log in $$($(1)_DIR)/6_gds.log"
	@$(PYTHON_EXE) scripts/gds.py $(1) $$($(1)_DIR) $$($(1)_GDS) > $$($(1)_DIR)/6_gds.log 2>&1 \
		|| { tail -20 $$($(1)_DIR)/6_gds.log; echo "run: GDS failed"; exit 1; }
	@tail -1 $$($(1)_DIR)/6_gds.log
	$$(call run_openroad,flow/lib/final_timing.tcl,$(1),6_timing_func_ss,FLOW_CORNER=SS FLOW_MODE=func)
	$$(call run_openroad,flow/lib/final_timing.tcl,$(1),6_timing_func_ff,FLOW_CORNER=FF FLOW_MODE=func)
	$$(call run_openroad,flow/lib/final_timing.tcl,$(1),6_timing_shift_ss,FLOW_CORNER=SS FLOW_MODE=shift)
	$$(call run_openroad,flow/lib/final_timing.tcl,$(1),6_timing_shift_ff,FLOW_CORNER=FF FLOW_MODE=shift)
	@for f in func_ss func_ff shift_ss shift_ff; do head -4 $$($(1)_DIR)/reports/final_$$$$f.txt | tr '\n' ' '; echo; done

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb ;

$$($(1)_DIR)/views/$(1)_ss.lib: $$($(1)_DIR)/stamps/views
	@mkdir -p $$($(1)_DIR)/views
	$$(call run_openroad,flow/lib/views.tcl,$(1),views/ss,FLOW_CORNER=SS FLOW_VIEWS_STAGE=$(VIEWS_FROM))

$$($(1)_DIR)/views/$(1)_ff.lib: $$($(1)_DIR)/views/$(1)_ss.lib
	$$(call run_openroad,flow/lib/views.tcl,$(1),views/ff,FLOW_CORNER=FF FLOW_VIEWS_STAGE=$(VIEWS_FROM))

$$($(1)_DIR)/views/$(1)_tt.lib: $$($(1)_DIR)/views/$(1)_ff.lib
	$$(call run_openroad,flow/lib/views.tcl,$(1),views/tt,FLOW_CORNER=TT FLOW_VIEWS_STAGE=$(VIEWS_FROM))

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/$(1)_ss.lib ;

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-views $(2)-check $(2)-check-floorplan $(2)-check-final $(2)-check-floorplan-early $(2)-check-bad $(2)-ci $(2)-wire-ratio
$(2)-synth: $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-place: $$($(1)_DIR)/reports/place_checked
$(2)-cts: $$($(1)_DIR)/4_cts.odb
$(2)-views: $$($(1)_DIR)/views/$(1)_tt.lib
$(2)-grt: $$($(1)_DIR)/5_1_grt.odb
$(2)-route: $$($(1)_DIR)/5_2_route.odb
$(2)-eco: $$($(1)_DIR)/5_5_eco.odb
$(2)-final: $$($(1)_DIR)/6_final.odb

# Check the placed design against its constraints in both modes: names that
# match nothing, unconstrained endpoints, illegal macros, open supply pins
$$($(1)_DIR)/reports/place_checked: $$($(1)_DIR)/3_place.odb
	$$(call run_openroad,flow/lib/check_design.tcl,$(1),check_design)
	@touch $$@

# Hold the placed design to the floorplan and scan targets, flow/$(1)/targets.tcl
# unless TARGETS names another file
$(2)-check-floorplan: $$($(1)_DIR)/3_place.odb
	$$(call run_openroad,flow/check_floorplan.tcl,$(1),check_floorplan,FLOW_ODB=$$($(1)_DIR)/3_place.odb FLOW_TARGETS=$$(TARGETS))
	@grep -c "^PASS" $$($(1)_DIR)/check_floorplan.log | sed 's/$$$$/ targets met/'

# Hold the floorplan to the same targets before placement, which leaves out
# the scan chains that placement stitches
$(2)-check-floorplan-early: $$($(1)_DIR)/2_floorplan.odb
	$$(call run_openroad,flow/check_floorplan.tcl,$(1),check_floorplan_early,FLOW_ODB=$$($(1)_DIR)/2_floorplan.odb FLOW_CHECK_STAGE=2_floorplan FLOW_TARGETS=$$(TARGETS))
	@grep -c "^PASS" $$($(1)_DIR)/check_floorplan_early.log | sed 's/$$$$/ targets met/'

# Hold the final layout to the same targets
$(2)-check-final: $$($(1)_DIR)/6_final.odb
	$$(call run_openroad,flow/check_floorplan.tcl,$(1),check_final,FLOW_ODB=$$($(1)_DIR)/6_final.odb FLOW_TARGETS=$$(TARGETS))
	@grep -c "^PASS" $$($(1)_DIR)/check_final.log | sed 's/$$$$/ targets met/'

$(2)-check: $(2)-place $(2)-check-floorplan

# Set each net's extracted wire capacitance after detailed routing beside its
# global-route estimate (scripts/wire_ratio.py), from which a block's
# grt_wire_scale is read. It needs the stage databases and the extraction of
# 5_2_route, which the ECO stage writes.
$(2)-wire-ratio: $$($(1)_DIR)/5_1_grt.odb
	$$(call run_openroad,flow/lib/estimate_spef.tcl,$(1),estimate_spef)
	$(PYTHON_EXE) scripts/wire_ratio.py $$($(1)_DIR)/5_1_grt_estimate.spef $$($(1)_DIR)/5_2_route.spef > $$($(1)_DIR)/reports/wire_ratio.txt
	@head -9 $$($(1)_DIR)/reports/wire_ratio.txt

# Show that the target check fails on a damaged floorplan. $(1)_DAMAGE is the
# script that damages the database of stage $(1)_DAMAGE_STAGE.
$(2)-check-bad: $$($(1)_DIR)/$$($(1)_DAMAGE_STAGE).odb
	$$(call run_openroad,$$($(1)_DAMAGE),$(1),damaged)
	@echo "run: flow/check_floorplan.tcl on the damaged floorplan, log in $$($(1)_DIR)/check_damaged.log"
	@if FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$(THREADS) FLOW_ODB=$$($(1)_DIR)/damaged.odb \
		FLOW_CHECK_STAGE=$$($(1)_DAMAGE_STAGE) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl > $$($(1)_DIR)/check_damaged.log 2>&1; then \
		echo "check-bad: the target check passed a damaged floorplan"; exit 1; fi
	@grep "^FAIL" $$($(1)_DIR)/check_damaged.log
	@echo "check-bad: the target check failed the damaged floorplan, as it must"

$(2)-ci: $(2)-check $(2)-check-bad
endef

# Partition
# The RTL list is the design description's, or else every file under the top
# module in rtl/.
ifndef hiz_partition_RTL
hiz_partition_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/hiz_partition.json 2>/dev/null)
endif
ifeq ($(strip $(hiz_partition_RTL)),)
hiz_partition_RTL := $(shell tclsh flow/lib/rtl_files.tcl hiz_partition rtl)
endif
hiz_partition_MACROS :=
hiz_partition_GDS :=
hiz_partition_DAMAGE := tests/cases/damage_floorplan.tcl
hiz_partition_DAMAGE_STAGE := 3_place
$(eval $(call block_rules,hiz_partition,partition))

# Top
# The partition and the sensor are read by their views.
ifndef hiz_RTL
hiz_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/hiz.json 2>/dev/null)
endif
ifeq ($(strip $(hiz_RTL)),)
hiz_RTL := $(shell tclsh flow/lib/rtl_files.tcl hiz rtl)
endif
hiz_MACROS := $(addprefix $(BUILD)/hiz_partition/views/hiz_partition,.lef _ss.lib _ff.lib _tt.lib) \
	$(wildcard views/droop_sensor*)
hiz_GDS := $(BUILD)/hiz_partition/6_final.gds
hiz_DAMAGE := tests/cases/damage_top_floorplan.tcl
hiz_DAMAGE_STAGE := 2_floorplan
ifneq ($(wildcard flow/hiz/setup.tcl),)
$(eval $(call block_rules,hiz,top))
endif

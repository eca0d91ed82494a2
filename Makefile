# Portlandite-HIZ

SHELL := /bin/bash
PYTHON_EXE ?= python3
.DEFAULT_GOAL := all

# Flow stages and views
include flow/flow.mk

# Protocol models
include model/model.mk

# Own checks beside the sign-off command
include flow/sim.mk
include flow/checks.mk
include flow/handoff.mk

.PHONY: all ci signoff signoff-partition signoff-top release-check own-checks

all: partition-final partition-views top-final

ci:
	bash scripts/ci.sh

# Sign-off: both levels from the committed files to GDS, the command at each
# level, then the project's own checks. Each run keeps its own folder. The
# own checks read the final files without depending on them, so they start
# only after the top's sign-off, also under make -j.
# SIGNOFF_FLAGS can add --record (to write runs/signoff.csv). The command
# refuses --record and --release in one run ("CI and releases compare figures
# with the record; write it in a run of your own"), so the release bars have a
# target of their own, run after a --record run of the same build, each level
# in a folder of its own.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: signoff-top
	$(MAKE) own-checks

signoff-partition: partition-final partition-views
	signoff run signoff/hiz_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/hiz_partition

signoff-top: top-final signoff-partition
	signoff run signoff/hiz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/hiz

release-check:
	signoff run signoff/hiz_partition.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/hiz_partition_release
	signoff run signoff/hiz.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/hiz_release

own-checks: partition-check-final top-check-final scan-sim reset-sim flat-timing sensor-timing ir-share vt-share budgets-final

# Partition budgets against the routed and extracted top
.PHONY: budgets-final
budgets-final:
	$(MAKE) budgets BUDGET_ODB=$(BUILD)/hiz/6_final.odb BUDGET_SPEF=$(BUILD)/hiz/6_final.spef

# The sensor check reads the flat runs' results, so under make -j it waits for them
ifneq ($(filter flat-timing own-checks,$(MAKECMDGOALS)),)
sensor-timing: flat-timing
endif

# Layout pictures of the placed levels, committed under runs/
.PHONY: pictures
pictures: runs/hiz_partition_place.png runs/hiz_place.png runs/hiz_partition_route.png runs/hiz_grt.png runs/hiz_route.png

runs/hiz_partition_place.png: build/hiz_partition/3_place.odb scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_DEF=build/hiz_partition/3_place.def openroad -no_init -no_splash -exit scripts/write_def.tcl > build/hiz_partition/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/hiz_partition/3_place.def $@

runs/hiz_place.png: build/hiz/3_place.odb build/hiz_partition/views/hiz_partition.lef scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_DEF=build/hiz/3_place.def openroad -no_init -no_splash -exit scripts/write_def.tcl > build/hiz/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/hiz/3_place.def $@ build/hiz_partition/views/hiz_partition.lef views/droop_sensor.lef

# Pictures of the routed levels, from the final stage's DEF, and of the top
# after global routing
runs/hiz_partition_route.png: build/hiz_partition/6_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/hiz_partition/6_final.def $@

runs/hiz_grt.png: build/hiz/5_1_grt.odb build/hiz_partition/views/hiz_partition.lef scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_DEF=build/hiz/5_1_grt.def openroad -no_init -no_splash -exit scripts/write_def.tcl > build/hiz/picture_grt.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/hiz/5_1_grt.def $@ build/hiz_partition/views/hiz_partition.lef views/droop_sensor.lef

runs/hiz_route.png: build/hiz/6_final.odb build/hiz_partition/views/hiz_partition.lef scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/hiz/6_final.def $@ build/hiz_partition/views/hiz_partition.lef views/droop_sensor.lef


# Dandelion-TOA implementation flow

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
STAGE := flow/lib/stage.sh
RUN := flow/lib/run.sh
OPENROAD := openroad -exit -no_init
PYTHON ?= python3

PARTITION := $(BUILD)/toa_partition
TOP := $(BUILD)/toa_top

PARTITION_RTL := $(shell flow/lib/rtl_files.tcl rtl toa_partition)
TOP_RTL := $(shell flow/lib/rtl_files.tcl rtl toa_top toa_partition)

FLOW_LIB := flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/report.tcl
PARTITION_SETUP := flow/toa_partition/setup.tcl constraints/toa_partition_func.sdc constraints/toa_partition_shift.sdc
TOP_SETUP := flow/toa_top/setup.tcl constraints/toa_top_func.sdc constraints/toa_top_shift.sdc

.PHONY: all synth synth-partition synth-top \
	floorplan-partition place-partition abstract-partition \
	floorplan-top place-top \
	check-floorplan check-floorplan-top test-check-floorplan ci-flow ci clean

all: place-top

synth: synth-partition synth-top

# Synthesis
synth-partition:
	@$(STAGE) $(PARTITION)/keys/1_synth.key $(PARTITION)/1_synth.v $(PARTITION_RTL) flow/synth.tcl -- \
	  env TOP=toa_partition OUT_DIR=$(PARTITION) BLACKBOXES= RTL_FILES="$(PARTITION_RTL)" \
	  $(RUN) $(PARTITION)/logs/1_synth.log yosys -c flow/synth.tcl

synth-top:
	@$(STAGE) $(TOP)/keys/1_synth.key $(TOP)/1_synth.v $(TOP_RTL) flow/synth.tcl -- \
	  env TOP=toa_top OUT_DIR=$(TOP) BLACKBOXES=toa_partition RTL_FILES="$(TOP_RTL)" \
	  $(RUN) $(TOP)/logs/1_synth.log yosys -c flow/synth.tcl

# Partition
floorplan-partition: synth-partition
	@$(STAGE) $(PARTITION)/keys/2_floorplan.key $(PARTITION)/2_floorplan.odb \
	  $(PARTITION)/keys/1_synth.key $(FLOW_LIB) $(PARTITION_SETUP) flow/toa_partition/floorplan.tcl -- \
	  $(RUN) $(PARTITION)/logs/2_floorplan.log $(OPENROAD) flow/toa_partition/floorplan.tcl

place-partition: floorplan-partition
	@$(STAGE) $(PARTITION)/keys/3_place.key $(PARTITION)/3_place.odb \
	  $(PARTITION)/keys/2_floorplan.key $(FLOW_LIB) $(PARTITION_SETUP) flow/place.tcl flow/place.sh flow/report.tcl flow/lib/layout_image.py -- \
	  env LEVEL=toa_partition flow/place.sh

abstract-partition: place-partition
	@$(STAGE) $(PARTITION)/keys/abstract.key $(PARTITION)/abstract/toa_partition_slow.lib \
	  $(PARTITION)/keys/3_place.key $(FLOW_LIB) $(PARTITION_SETUP) flow/abstract.tcl flow/abstract.sh -- \
	  env LEVEL=toa_partition flow/abstract.sh

# Top
floorplan-top: synth-top abstract-partition
	@$(STAGE) $(TOP)/keys/2_floorplan.key $(TOP)/2_floorplan.odb \
	  $(TOP)/keys/1_synth.key $(PARTITION)/keys/abstract.key $(FLOW_LIB) $(TOP_SETUP) flow/toa_top/floorplan.tcl -- \
	  $(RUN) $(TOP)/logs/2_floorplan.log $(OPENROAD) flow/toa_top/floorplan.tcl

place-top: floorplan-top
	@$(STAGE) $(TOP)/keys/3_place.key $(TOP)/3_place.odb \
	  $(TOP)/keys/2_floorplan.key $(FLOW_LIB) $(TOP_SETUP) flow/place.tcl flow/place.sh flow/report.tcl flow/lib/layout_image.py -- \
	  env LEVEL=toa_top flow/place.sh

# Floorplan and scan rules
check-floorplan: place-partition
	$(PYTHON) scripts/check_floorplan.py --level toa_partition

check-floorplan-top: place-top
	$(PYTHON) scripts/check_floorplan.py --level toa_top

# The check must reject each known bad floorplan by its rules, not by a read error
test-check-floorplan:
	@for case in tests/cases/floorplan_*.rpt; do \
	  echo "test-check-floorplan: $$case"; \
	  $(PYTHON) scripts/check_floorplan.py --level toa_partition --report $$case --pending /dev/null; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "test-check-floorplan: $$case gave status $$status, not the rule failure 1"; exit 1; \
	  fi; \
	done; \
	echo "test-check-floorplan: every bad case failed, as it must"

# Continuous integration: both syntheses and the partition through placement
ci-flow: synth-top place-partition check-floorplan test-check-floorplan

# The test command: function checks, flow, floorplan rules and early sign-off
ci:
	scripts/ci.sh

clean:
	rm -rf $(PARTITION) $(TOP)

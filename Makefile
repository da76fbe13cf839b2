# Dandelion-TOA implementation flow

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
STAGE := flow/lib/stage.sh
RUN := flow/lib/run.sh
OPENROAD := openroad -exit -no_init
PYTHON ?= python3

PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
# The stages read the cells' timing views from the platform (flow/lib/common.tcl)
export PLATFORM_DIR
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

PARTITION := $(BUILD)/toa_partition
TOP := $(BUILD)/toa_top

PARTITION_RTL := $(shell flow/lib/rtl_files.tcl rtl toa_partition)
TOP_RTL := $(shell flow/lib/rtl_files.tcl rtl toa_top toa_partition)

FLOW_LIB := flow/lib/common.tcl flow/lib/wire_fit.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/report.tcl
PARTITION_SETUP := flow/toa_partition/setup.tcl flow/toa_partition/routing.tcl constraints/toa_partition_func.sdc constraints/toa_partition_shift.sdc
TOP_SETUP := flow/toa_top/setup.tcl constraints/toa_top_func.sdc constraints/toa_top_shift.sdc

.PHONY: all synth synth-partition synth-top \
	floorplan-partition place-partition cts-partition grt-partition detail-route-partition route-partition gds-partition abstract-partition abstract-partition-final \
	floorplan-top place-top cts-top grt-top detail-route-top route-top gds-top abstract-top-final views \
	check-floorplan check-floorplan-top test-check-overflow test-check-floorplan ci-flow bench-cases ci signoff clean

all: views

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

cts-partition: place-partition
	@$(STAGE) $(PARTITION)/keys/4_cts.key $(PARTITION)/4_cts.odb \
	  $(PARTITION)/keys/3_place.key $(FLOW_LIB) $(PARTITION_SETUP) flow/toa_partition/clock.tcl \
	  flow/cts.tcl flow/cts_repair.tcl flow/timing.tcl flow/cts.sh -- \
	  env LEVEL=toa_partition flow/cts.sh

grt-partition: cts-partition
	@$(STAGE) $(PARTITION)/keys/5_1_grt.key $(PARTITION)/5_1_grt.odb \
	  $(PARTITION)/keys/4_cts.key $(FLOW_LIB) $(PARTITION_SETUP) flow/shift_hold.tcl flow/grt.tcl flow/grt.sh flow/lib/check_overflow.sh -- \
	  env LEVEL=toa_partition flow/grt.sh

detail-route-partition: grt-partition
	@$(STAGE) $(PARTITION)/keys/5_2_route.key $(PARTITION)/5_route.odb \
	  $(PARTITION)/keys/5_1_grt.key $(FLOW_LIB) $(PARTITION_SETUP) flow/route.tcl -- \
	  sh -c 'env LEVEL=toa_partition $(RUN) $(PARTITION)/logs/5_2_route.log $(OPENROAD) flow/route.tcl && flow/lib/check_log.sh $(PARTITION)/logs/5_2_route.log'

# ECO rounds in the partition: four. Built from empty at abfb52a, the second
# round's edits left clk_core's registers 0.21 ns early as extracted (2.490
# against 2.7 ns) and scan_in[0]'s first flop 0.025 ns short of hold at the
# fast corner; the third trimmed the chain back, and the fourth repaired setup
# on the extracted wires (setup +0.056, hold +0.029 ns).
PARTITION_ECO_ROUNDS := 4

route-partition: detail-route-partition
	@$(STAGE) $(PARTITION)/keys/6_final.key $(PARTITION)/6_final.odb \
	  $(PARTITION)/keys/5_2_route.key $(FLOW_LIB) $(PARTITION_SETUP) flow/eco.tcl flow/spef.tcl flow/toa_partition/eco_clock.tcl \
	  flow/lib/extract.tcl flow/finish.tcl flow/timing.tcl flow/route.sh -- \
	  env LEVEL=toa_partition RCX_RULES=$(RCX_RULES) ECO_ROUNDS=$(PARTITION_ECO_ROUNDS) flow/route.sh

gds-partition: route-partition
	@$(STAGE) $(PARTITION)/keys/6_gds.key $(PARTITION)/6_final.gds \
	  $(PARTITION)/keys/6_final.key flow/gds.py flow/gds.sh flow/lib/layout_image.py -- \
	  env LEVEL=toa_partition PLATFORM_DIR=$(PLATFORM_DIR) MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist BLOCK_GDS= flow/gds.sh

abstract-partition: place-partition
	@$(STAGE) $(PARTITION)/keys/abstract.key $(PARTITION)/abstract/toa_partition_slow.lib \
	  $(PARTITION)/keys/3_place.key $(FLOW_LIB) $(PARTITION_SETUP) flow/abstract.tcl flow/abstract.sh -- \
	  env LEVEL=toa_partition flow/abstract.sh

# Hand-off views from the routed database, with extracted wires
# write_timing_model leaves out the derates and the clock pins' slew, and
# takes each input's checks at one slew: the models are then rewritten with
# derated checks over the input slew and the clock pins driven as at the top.
abstract-partition-final: route-partition
	@$(STAGE) $(PARTITION)/keys/abstract_final.key $(PARTITION)/abstract_final/toa_partition_slow.lib \
	  $(PARTITION)/keys/6_final.key $(FLOW_LIB) $(PARTITION_SETUP) flow/abstract.tcl flow/lib/extract.tcl flow/abstract.sh \
	  flow/model_derate.tcl flow/model_derate.sh -- \
	  sh -c 'env LEVEL=toa_partition STAGE=6_final VIEWS=abstract_final RCX_RULES=$(RCX_RULES) flow/abstract.sh && \
	    env LEVEL=toa_partition STAGE=6_final VIEWS=abstract_final flow/model_derate.sh'

# Top
floorplan-top: synth-top abstract-partition
	@$(STAGE) $(TOP)/keys/2_floorplan.key $(TOP)/2_floorplan.odb \
	  $(TOP)/keys/1_synth.key $(PARTITION)/keys/abstract.key $(FLOW_LIB) $(TOP_SETUP) flow/toa_top/floorplan.tcl -- \
	  $(RUN) $(TOP)/logs/2_floorplan.log $(OPENROAD) flow/toa_top/floorplan.tcl

place-top: floorplan-top
	@$(STAGE) $(TOP)/keys/3_place.key $(TOP)/3_place.odb \
	  $(TOP)/keys/2_floorplan.key $(FLOW_LIB) $(TOP_SETUP) flow/place.tcl flow/place.sh flow/report.tcl flow/lib/layout_image.py -- \
	  env LEVEL=toa_top flow/place.sh

# From the clock tree on, the top reads the routed partition's views; the
# placed abstract's LEF, which the floorplan holds, must match the routed one.
TOP_FINAL_VIEWS := env BLOCK_VIEWS=abstract_final
# The top's stages follow the content of the routed partition's views
PARTITION_FINAL_VIEWS := $(foreach view,toa_partition.lef toa_partition_slow.lib toa_partition_typ.lib toa_partition_fast.lib,$(PARTITION)/abstract_final/$(view))

cts-top: place-top abstract-partition-final
	@cmp $(PARTITION)/abstract/toa_partition.lef $(PARTITION)/abstract_final/toa_partition.lef || \
	  { echo "cts-top: the placed and routed partition LEFs differ; place the top again on the routed one"; exit 1; }
	@$(STAGE) $(TOP)/keys/4_cts.key $(TOP)/4_cts.odb \
	  $(TOP)/keys/3_place.key $(PARTITION_FINAL_VIEWS) $(PARTITION)/reports/6_final_latency_slow.rpt \
	  $(FLOW_LIB) $(TOP_SETUP) flow/toa_top/clock.tcl \
	  flow/cts.tcl flow/cts_repair.tcl flow/timing.tcl flow/cts.sh -- \
	  $(TOP_FINAL_VIEWS) LEVEL=toa_top flow/cts.sh

grt-top: cts-top
	@$(STAGE) $(TOP)/keys/5_1_grt.key $(TOP)/5_1_grt.odb \
	  $(TOP)/keys/4_cts.key $(FLOW_LIB) $(TOP_SETUP) flow/shift_hold.tcl flow/grt.tcl flow/toa_top/pre_grt.tcl flow/toa_top/routing.tcl flow/grt.sh flow/lib/check_overflow.sh -- \
	  $(TOP_FINAL_VIEWS) LEVEL=toa_top flow/grt.sh

detail-route-top: grt-top
	@$(STAGE) $(TOP)/keys/5_2_route.key $(TOP)/5_route.odb \
	  $(TOP)/keys/5_1_grt.key $(FLOW_LIB) $(TOP_SETUP) flow/route.tcl -- \
	  sh -c '$(TOP_FINAL_VIEWS) LEVEL=toa_top $(RUN) $(TOP)/logs/5_2_route.log $(OPENROAD) flow/route.tcl && flow/lib/check_log.sh $(TOP)/logs/5_2_route.log'

# ECO rounds at the top: three. Each routes again only the nets whose pins
# changed or moved (about five minutes); where the new cells find no room
# among the locked ones, the cells near them are freed first (flow/eco.tcl).
# The third times the port registers alone on the second's extracted clock
# nets (flow/toa_top/eco_clock.tcl).
TOP_ECO_ROUNDS := 3

route-top: detail-route-top
	@$(STAGE) $(TOP)/keys/6_final.key $(TOP)/6_final.odb \
	  $(TOP)/keys/5_2_route.key $(FLOW_LIB) $(TOP_SETUP) flow/eco.tcl flow/spef.tcl flow/toa_top/eco_clock.tcl flow/toa_top/routing.tcl flow/lib/extract.tcl \
	  $(PARTITION)/reports/6_final_latency_slow.rpt flow/finish.tcl flow/timing.tcl flow/route.sh -- \
	  $(TOP_FINAL_VIEWS) LEVEL=toa_top RCX_RULES=$(RCX_RULES) ECO_ROUNDS=$(TOP_ECO_ROUNDS) flow/route.sh

# The partition's layout goes in whole, under its abstract's cell
gds-top: route-top gds-partition
	@$(STAGE) $(TOP)/keys/6_gds.key $(TOP)/6_final.gds \
	  $(TOP)/keys/6_final.key $(PARTITION)/keys/6_gds.key flow/gds.py flow/gds.sh flow/lib/layout_image.py -- \
	  env LEVEL=toa_top PLATFORM_DIR=$(PLATFORM_DIR) MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist BLOCK_GDS=$(PARTITION)/6_final.gds flow/gds.sh

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist,
# SPEF and SDC, gathered under build/views
abstract-top-final: route-top
	@$(STAGE) $(TOP)/keys/abstract_final.key $(TOP)/abstract_final/toa_top_slow.lib \
	  $(TOP)/keys/6_final.key $(FLOW_LIB) $(TOP_SETUP) flow/abstract.tcl flow/lib/extract.tcl flow/abstract.sh -- \
	  $(TOP_FINAL_VIEWS) LEVEL=toa_top STAGE=6_final VIEWS=abstract_final RCX_RULES=$(RCX_RULES) flow/abstract.sh

views: gds-partition gds-top abstract-partition-final abstract-top-final
	RCX_RULES=$(RCX_RULES) flow/views.sh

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

# The global route stage's overflow check must fail on a log whose last
# routes overflowed
test-check-overflow:
	@if flow/lib/check_overflow.sh tests/cases/grt_overflow.log; then \
	  echo "test-check-overflow: the overflowed log passed"; exit 1; \
	else \
	  echo "test-check-overflow: the overflowed log failed, as it must"; \
	fi

# Continuous integration: both syntheses and the partition through placement
ci-flow: synth-top place-partition check-floorplan test-check-floorplan test-check-overflow

# Every case in tests/cases through the testbench
bench-cases:
	scripts/bench_cases.sh

# The test command: function checks, flow, floorplan rules and early sign-off
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command at both
# levels and the project's own checks
signoff:
	scripts/signoff.sh

clean:
	rm -rf $(PARTITION) $(TOP)

# Own checks: scan shift, four-state reset, clock tree figures, flat timing
# and the hand-off SDC
.PHONY: integration-tables scan-shift-partition scan-shift-top test-scan-shift reset-x-partition reset-x-top test-reset-x \
	clock-report-partition clock-report-top port-paths test-clock-report flat-export flat-timing test-flat-timing compare-views test-compare-views \
	handoff-sdc test-handoff-sdc own-checks

CLOCK_REPORT := RCX_RULES=$(RCX_RULES) timeout 1800 openroad -exit -no_init scripts/clock_report.tcl
FLAT_TIMING := timeout 3600 sta -no_init -exit scripts/flat_timing.tcl

scan-shift-partition: place-partition
	scripts/scan_shift.sh toa_partition

# The top runs with the partition's netlist in its four instances
scan-shift-top: place-top
	scripts/scan_shift.sh toa_top

reset-x-partition: synth-partition
	scripts/reset_x.sh toa_partition

reset-x-top: synth-top synth-partition
	scripts/reset_x.sh toa_top

clock-report-partition:
	LEVEL=toa_partition $(CLOCK_REPORT)

clock-report-top:
	BLOCK_VIEWS=abstract_final LEVEL=toa_top PORT_TABLE=build/toa_top/reports/port_registers.csv $(CLOCK_REPORT)

# Worst slack of the top's port register paths at both corners, for the run record
port-paths:
	@for corner in slow fast; do \
	  BLOCK_VIEWS=abstract_final DATABASE=build/toa_top/6_final.odb CORNER=$$corner RCX_RULES=$(RCX_RULES) \
	    OUT=build/toa_top/reports/port_paths_$$corner.csv timeout 1800 openroad -exit -no_init scripts/port_path_slack.tcl || exit 1; \
	done

# The final netlists and parasitics come from the sign-off command's own
# export, in folders of their own
FLAT_DIR := build/flat
flat-export:
	signoff run signoff/toa_partition.toml --only parasitics --out $(FLAT_DIR)/toa_partition
	signoff run signoff/toa_top.toml --only parasitics --out $(FLAT_DIR)/toa_top

# Both modes run, and the func mode's clock figures again with the fast
# corner alone; the worst status counts (1 a miss, 2 a check that could not
# run)
flat-timing: flat-export
	@worst=0; for session in func/slow shift/slow func/fast; do \
	  MODE=$${session%/*} CLOCK_CORNER=$${session#*/} FLAT_DIR=$(FLAT_DIR) $(FLAT_TIMING); status=$$?; \
	  if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; exit $$worst

# Each own check must reject its known bad input by its targets (status 1),
# not by a failure to run (status 2)
test-scan-shift:
	@for case in tests/cases/scan_shift_*.tcl; do \
	  echo "test-scan-shift: $$case"; \
	  scripts/scan_shift.sh toa_partition --edit $$case; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "test-scan-shift: $$case gave status $$status, not the target failure 1"; exit 1; fi; \
	done; \
	echo "test-scan-shift: every bad case failed, as it must"

test-reset-x:
	@for case in tests/cases/reset_x_*.ys; do \
	  echo "test-reset-x: $$case"; \
	  scripts/reset_x.sh toa_partition --edit $$case; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "test-reset-x: $$case gave status $$status, not the target failure 1"; exit 1; fi; \
	done; \
	echo "test-reset-x: every bad case failed, as it must"

test-clock-report:
	@case=tests/cases/clock_report_late_bank.tcl; \
	echo "test-clock-report: $$case"; \
	LEVEL=toa_partition EDIT=$$case $(CLOCK_REPORT); status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-clock-report: $$case gave status $$status, not the target failure 1"; exit 1; fi; \
	echo "test-clock-report: the bad case failed, as it must"
	@case=tests/cases/clock_report_far_leaf.tcl; log=build/toa_partition/reports/test_clock_report_far_leaf.log; \
	echo "test-clock-report: $$case"; \
	LEVEL=toa_partition EDIT=$$case $(CLOCK_REPORT) > $$log 2>&1; status=$$?; grep -E 'far_leaf|leaf_reach' $$log; \
	if [ $$status -ne 1 ] || ! grep -q 'leaf_reach.*FAIL' $$log; then \
	  echo "test-clock-report: $$case gave status $$status without a leaf reach failure"; exit 1; fi; \
	echo "test-clock-report: the far leaf failed, as it must"
	@case=tests/cases/clock_report_unlisted_hold.tcl; log=build/toa_partition/reports/test_clock_report_unlisted_hold.log; \
	echo "test-clock-report: $$case"; \
	LEVEL=toa_partition EDIT=$$case $(CLOCK_REPORT) > $$log 2>&1; status=$$?; grep -E 'unlisted|hold list' $$log; \
	if [ $$status -ne 2 ] || ! grep -q 'named as a hold cell but in no hold list' $$log; then \
	  echo "test-clock-report: $$case gave status $$status without stopping on the unlisted hold cell"; exit 1; fi; \
	echo "test-clock-report: the unlisted hold cell stopped the report, as it must"

# The second case gives the partition parasitics of its first 1,000 nets
# alone: the check must stop on the drivers left without parasitics (status 2).
# The third drops the partition's port nets, so that every net across the
# partitions' edges keeps only its top part: the check must stop on the
# drivers only partly annotated (status 2).
test-flat-timing: flat-export
	@case=tests/cases/flat_timing_slow_copy.tcl; \
	echo "test-flat-timing: $$case"; \
	MODE=func FLAT_DIR=$(FLAT_DIR) EDIT=$$case $(FLAT_TIMING); status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-flat-timing: $$case gave status $$status, not the target failure 1"; exit 1; fi; \
	echo "test-flat-timing: the bad case failed, as it must"
	@flat=$(abspath $(FLAT_DIR)); bad=$$flat/bad_annotation; rm -rf $$bad; \
	for level in toa_top toa_partition; do mkdir -p $$bad/$$level/parasitics; ln -s $$flat/$$level/layout $$bad/$$level/layout; done; \
	for spef in $$flat/toa_top/parasitics/*.spef; do ln -s $$spef $$bad/toa_top/parasitics/; done; \
	for spef in $$flat/toa_partition/parasitics/*.spef; do \
	  awk '/^\*D_NET/ { nets++ } nets <= 1000' $$spef > $$bad/toa_partition/parasitics/$$(basename $$spef); \
	done; \
	echo "test-flat-timing: partition parasitics cut to 1,000 nets"; \
	MODE=func FLAT_DIR=$$bad $(FLAT_TIMING) > $$bad/log 2>&1; status=$$?; tail -3 $$bad/log; \
	if [ $$status -ne 2 ] || ! grep -q 'drivers with loads have no parasitics' $$bad/log; then \
	  echo "test-flat-timing: the cut parasitics gave status $$status, not the annotation failure 2"; exit 1; fi; \
	echo "test-flat-timing: the cut parasitics failed, as they must"
	@flat=$(abspath $(FLAT_DIR)); bad=$$flat/bad_edges; rm -rf $$bad; \
	for level in toa_top toa_partition; do mkdir -p $$bad/$$level/parasitics; ln -s $$flat/$$level/layout $$bad/$$level/layout; done; \
	for spef in $$flat/toa_top/parasitics/*.spef; do ln -s $$spef $$bad/toa_top/parasitics/; done; \
	for spef in $$flat/toa_partition/parasitics/*.spef; do \
	  awk -f tests/cases/flat_timing_drop_port_nets.awk $$spef > $$bad/toa_partition/parasitics/$$(basename $$spef) || exit 1; \
	done; \
	echo "test-flat-timing: partition parasitics without their port nets"; \
	MODE=func FLAT_DIR=$$bad $(FLAT_TIMING) > $$bad/log 2>&1; status=$$?; tail -3 $$bad/log; \
	if [ $$status -ne 2 ] || ! grep -q 'only partly annotated' $$bad/log; then \
	  echo "test-flat-timing: the parasitics without port nets gave status $$status, not the annotation failure 2"; exit 1; fi; \
	echo "test-flat-timing: the parasitics without port nets failed, as they must"

# The partition's timing models against flat timing at every boundary pin,
# setup and hold at slow and fast, within 20 ps
compare-views: flat-export
	FLAT_DIR=$(FLAT_DIR) timeout 3600 sta -no_init -exit scripts/compare_views.tcl

# The models' view with the partition's arcs 10% slow must fail the
# comparison by its limit (status 1); the flat slacks of the last good run
# are reused, so that make compare-views must have run
test-compare-views:
	@flat=$(abspath $(FLAT_DIR)); bad=$$flat/bad_model; rm -rf $$bad; mkdir -p $$bad/compare_func; \
	for level in toa_top toa_partition; do ln -s $$flat/$$level $$bad/$$level; done; \
	cp $$flat/compare_func/flat.slow.tsv $$flat/compare_func/flat.fast.tsv $$bad/compare_func/ || exit 1; \
	case=tests/cases/compare_views_slow_model.tcl; echo "test-compare-views: $$case"; \
	FLAT_DIR=$$bad REUSE=flat EDIT=$$case timeout 3600 sta -no_init -exit scripts/compare_views.tcl > $$bad/log 2>&1; status=$$?; tail -3 $$bad/log; \
	if [ $$status -ne 1 ]; then echo "test-compare-views: $$case gave status $$status, not the target failure 1"; exit 1; fi; \
	echo "test-compare-views: the bad case failed, as it must"

# The stand-alone hand-off SDC timed on the views alone against sign-off's own
# slack run of the same level, both modes at slow and fast: each port group's
# worst setup and hold slack, every output port and every register endpoint
# whose worst path starts at an input, within 5 ps. Sign-off's verdict does
# not matter here, only its slack rows, so its status is not checked; a run
# that wrote nothing stops the comparison (status 2).
HANDOFF_DIR := build/handoff_sdc
HANDOFF_LEVELS := toa_partition toa_top
CHECK_HANDOFF_SDC := timeout 1800 sta -no_init -exit scripts/check_handoff_sdc.tcl

handoff-sdc:
	@worst=0; for level in $(HANDOFF_LEVELS); do \
	  out=$(HANDOFF_DIR)/$$level; rm -rf $$out; mkdir -p $$out; \
	  echo "handoff-sdc: $$level sign-off slack run, log $$out/signoff.log"; \
	  signoff run signoff/$$level.toml -j 4 --only slack --out build/signoff/handoff_slack_$$level > $$out/signoff.log 2>&1; \
	  tail -1 $$out/signoff.log; \
	  for session in func/slow func/fast shift/slow shift/fast; do \
	    mode=$${session%/*}; corner=$${session#*/}; log=$$out/$${mode}_$$corner.log; \
	    echo "handoff-sdc: $$level $$mode $$corner session, log $$log"; \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner OUT_FILE=$$out/$${mode}_$$corner.tsv $(CHECK_HANDOFF_SDC) > $$log 2>&1 || \
	      { tail -1 $$log; worst=2; }; \
	  done; \
	  $(PYTHON) scripts/compare_handoff_sdc.py --level $$level --signoff build/signoff/handoff_slack_$$level --handoff $(HANDOFF_DIR); \
	  status=$$?; if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; exit $$worst

# A copy of the partition's func slow SDC with one output delay 0.1 ns too
# large must fail the comparison by its limit (status 1) and name that group;
# the sign-off slack rows of the last make handoff-sdc are reused
test-handoff-sdc:
	@bad=$(HANDOFF_DIR)/bad_delay; views=$(abspath build/views); rm -rf $$bad; mkdir -p $$bad/views/toa_partition; \
	for file in $$views/toa_partition/*; do ln -s $$file $$bad/views/toa_partition/; done; \
	sdc=toa_partition/toa_partition_func_slow.sdc; rm -f $$bad/views/$$sdc; \
	case=tests/cases/handoff_sdc_late_output.awk; echo "test-handoff-sdc: $$case"; \
	awk -f $$case $$views/$$sdc > $$bad/views/$$sdc || exit 1; \
	LEVEL=toa_partition MODE=func CORNER=slow VIEWS_DIR=$$bad/views OUT_FILE=$$bad/toa_partition/func_slow.tsv \
	  $(CHECK_HANDOFF_SDC) > $$bad/session.log 2>&1 || { tail -1 $$bad/session.log; exit 1; }; \
	$(PYTHON) scripts/compare_handoff_sdc.py --level toa_partition --modes func --corners slow \
	  --signoff build/signoff/handoff_slack_toa_partition --handoff $$bad > $$bad/log 2>&1; status=$$?; \
	grep '^miss: .*, output group [0-9]' $$bad/log; tail -1 $$bad/log; \
	if [ $$status -ne 1 ] || ! grep -q '^miss: toa_partition func slow setup, output group' $$bad/log; then \
	  echo "test-handoff-sdc: $$case gave status $$status, not the limit failure 1 on its output group"; exit 1; fi; \
	echo "test-handoff-sdc: the bad case failed, as it must"

# Pin, power and scan tables of the integration notes from the final databases
integration-tables:
	@for level in toa_partition toa_top; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD) OUT_DIR=$(BUILD)/integration timeout 1800 $(OPENROAD) -threads 2 scripts/integration_tables.tcl || exit 1; \
	done

# Run every own check and its bad-input test, and name the ones that fail
own-checks:
	@failed=""; \
	for target in scan-shift-partition scan-shift-top reset-x-partition reset-x-top \
	  clock-report-partition clock-report-top flat-timing compare-views handoff-sdc \
	  test-scan-shift test-reset-x test-clock-report test-flat-timing test-compare-views test-handoff-sdc; do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

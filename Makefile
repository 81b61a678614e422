SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
# Nothing built is removed as an intermediate file.
.SECONDARY:

BUILD ?= build/flow
NUM_THREADS ?= 8
NUM_STREAMS ?= 16
KEEP_UNITS ?= 0
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export BUILD_DIR := $(BUILD)
export NUM_THREADS NUM_STREAMS KEEP_UNITS RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
LEF_VIEWS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)
GDS_VIEWS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
PYTHON_EXE ?= python3
VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib $(BUILD)/views/$(sram).lef)
FLOW_TCL := flow/common.tcl

.PHONY: all synth floorplan pdn global place judge judge_detail ir unit_sizes unit_flows cts route final gds reports views resets resets_fails clockstop_netlist scan_check antenna_check antenna_fails final_checks signoff bench function unit floorplan_check floorplan_check_fails early ci clean FORCE
all: place

# Each stage depends on a stamp that holds checksums of its inputs and
# settings. The stamp is rewritten only when they change, so stages follow
# content rather than dates.
# A stage reads only its own sections of the settings. A section runs from
# its heading to the next heading; comment lines inside it belong to it.
SETTINGS_SECTIONS := kit views|synthesis|scan|floorplan|power grid|placement|checks|clock tree|routing|eco
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); awk -v want='$(3)' -v all='$(SETTINGS_SECTIONS)' \
	  'BEGIN { split(want, names, "|"); split(all, headings, "|") } \
	   /^# / { for (h in headings) if (substr($$0, 3) == headings[h]) { keep = 0; for (i in names) if (substr($$0, 3) == names[i]) keep = 1 } } keep' \
	  flow/settings.tcl; } > $@.new
	@headings=$$(printf '%s\n' '$(SETTINGS_SECTIONS)' | tr '|' '\n' | sed 's/^/# /'); \
	  test "$$(grep -cxF "$$headings" flow/settings.tcl)" -eq "$$(printf '%s\n' "$$headings" | wc -l)" \
	  || { echo "flow/settings.tcl: its section headings differ from SETTINGS_SECTIONS"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time views
# The SRAM Liberty sets a 0.04 ns transition limit on its inputs that no
# cell meets, so the flow reads a copy without it and the constraints give
# the limit instead.
$(BUILD)/views/%.lib:
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $(wildcard $(SRAM_DIR)/lib/$*_TT_*.lib) > $@

# The SRAM LEF gives no antenna figures, so a long wire into one of its
# inputs would pass the router's antenna check and break the rule in the GDS.
# The flow reads a copy in which every input has a gate area to protect.
$(BUILD)/views/%.lef:
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$*.lef > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,NUM_STREAMS=$(NUM_STREAMS) KEEP_UNITS=$(KEEP_UNITS),kit views|synthesis)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	cat $(BUILD)/synth_cells.txt

synth: $(BUILD)/synth.v

# floorplan: scan flops, outline, macros, keep-outs, pins, taps
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(VIEWS) FORCE
	$(call stamp,$(BUILD)/synth.v $(VIEWS) $(FLOW_TCL) flow/scan.tcl flow/floorplan.tcl,NUM_THREADS=$(NUM_THREADS),kit views|scan|floorplan)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(BUILD)/floorplan.odb

# power grid
$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(FLOW_TCL) flow/pdn.tcl,NUM_THREADS=$(NUM_THREADS),kit views|power grid)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl > /dev/null

pdn: $(BUILD)/pdn.odb

# global placement and scan stitching
$(BUILD)/global.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb $(FLOW_TCL) flow/scan.tcl flow/fanout.tcl flow/global.tcl constraints/func.sdc,NUM_THREADS=$(NUM_THREADS),kit views|scan|floorplan|placement)

$(BUILD)/global.odb: $(BUILD)/global.stamp
	$(OPENROAD) flow/global.tcl > $(BUILD)/global.log

global: $(BUILD)/global.odb

# repair, legalization and timing
$(BUILD)/place.stamp: $(BUILD)/global.odb FORCE
	$(call stamp,$(BUILD)/global.odb $(FLOW_TCL) flow/scan.tcl flow/place.tcl constraints/func.sdc,NUM_THREADS=$(NUM_THREADS),kit views|scan|floorplan|placement)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.py
	PICTURE_SOURCE=$(BUILD)/place.def PICTURE_FILE=$@ \
	  PICTURE_LEFS="$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" python3 flow/picture.py

place: $(BUILD)/place.odb $(BUILD)/place.png

# clock trees, repair at both corners in functional mode, then hold in shift mode
$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(FLOW_TCL) flow/scan.tcl flow/stages.tcl flow/cts.tcl flow/cts_repair.tcl flow/cts_shift.tcl constraints/func.sdc constraints/shift.sdc,NUM_THREADS=$(NUM_THREADS),kit views|placement|clock tree)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log
	$(OPENROAD) flow/cts_repair.tcl > $(BUILD)/cts_repair.log
	$(OPENROAD) flow/cts_shift.tcl > $(BUILD)/cts_shift.log

cts: $(BUILD)/cts.odb

# global route, repair on its wires and antenna diodes
$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(FLOW_TCL) flow/scan.tcl flow/stages.tcl flow/route.tcl constraints/func.sdc,NUM_THREADS=$(NUM_THREADS),kit views|placement|clock tree|routing)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(OPENROAD) flow/route.tcl > $(BUILD)/route.log
	grep -A14 'Final congestion report' $(BUILD)/route.log | tail -15

route: $(BUILD)/route.odb

# detailed route, antenna repair and fill
$(BUILD)/detail.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(FLOW_TCL) flow/scan.tcl flow/stages.tcl flow/detail.tcl,NUM_THREADS=$(NUM_THREADS),kit views|placement|routing)

$(BUILD)/detail.odb: $(BUILD)/detail.stamp
	$(OPENROAD) flow/detail.tcl > $(BUILD)/detail.log

# ECO on the routed database, in rounds: each reads the wires of the
# database before it, extracted at ss and ff, repairs on them and routes
# the nets that it touched again (flow/eco.tcl)
ECO_ROUNDS ?= 1
ECO_LAST := $(if $(filter 0,$(ECO_ROUNDS)),detail,eco$(ECO_ROUNDS))
$(BUILD)/%_slow.spef $(BUILD)/%_fast.spef: $(BUILD)/%.odb flow/extract.tcl
	EXTRACT_STAGE=$* EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl > $(BUILD)/extract_$*_slow.log & slow=$$!; \
	EXTRACT_STAGE=$* EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl > $(BUILD)/extract_$*_fast.log & fast=$$!; \
	wait $$slow && wait $$fast

$(BUILD)/eco1.stamp: $(BUILD)/detail.odb FORCE
	$(call stamp,$(BUILD)/detail.odb $(FLOW_TCL) flow/scan.tcl flow/stages.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc,NUM_THREADS=$(NUM_THREADS),kit views|placement|clock tree|routing|eco)

$(BUILD)/eco1_func.odb: $(BUILD)/eco1.stamp $(BUILD)/detail_slow.spef
	ECO_ROUND=1 ECO_PART=func $(OPENROAD) flow/eco.tcl > $(BUILD)/eco1_func.log

$(BUILD)/eco2_func.odb: $(BUILD)/eco1.odb $(BUILD)/eco1_slow.spef
	ECO_ROUND=2 ECO_PART=func $(OPENROAD) flow/eco.tcl > $(BUILD)/eco2_func.log

$(BUILD)/eco%.odb: $(BUILD)/eco%_func.odb
	ECO_ROUND=$* ECO_PART=shift $(OPENROAD) flow/eco.tcl > $(BUILD)/eco$*.log
	grep '^eco:' $(BUILD)/eco$*.log

$(BUILD)/final.stamp: FORCE
	@mkdir -p $(@D)
	@echo ECO_ROUNDS=$(ECO_ROUNDS) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final.odb: $(BUILD)/$(ECO_LAST).odb $(BUILD)/final.stamp flow/final.tcl
	FINAL_SOURCE=$(ECO_LAST) $(OPENROAD) flow/final.tcl > $(BUILD)/final.log

final: $(BUILD)/final.odb

# GDS
# The technology file's LEF paths count from the folder of the DEF.
$(BUILD)/klayout.lyt: $(LEF_VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $@ --lef-files $(LEF_VIEWS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt flow/pins.py
	klayout -zz -rd design_name=galeras_tsw -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_VIEWS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; rm -f $@; exit 1; }
	klayout -zz -rd gds=$@ -r flow/pins.py

gds: $(BUILD)/final.gds

# timing on extracted wires, one corner and mode a session
$(BUILD)/report_func_%.txt: $(BUILD)/final.odb flow/report.tcl constraints/func.sdc
	rm -f $(BUILD)/final_$*.spef
	REPORT_MODE=func REPORT_CORNER=$* $(OPENROAD) flow/report.tcl > $(BUILD)/report_func_$*.log

$(BUILD)/report_shift_%.txt: $(BUILD)/report_func_%.txt constraints/shift.sdc
	REPORT_MODE=shift REPORT_CORNER=$* $(OPENROAD) flow/report.tcl > $(BUILD)/report_shift_$*.log

reports: $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/report_$(mode)_$(corner).txt))

# hand-off views, one corner and mode a session, each view read back once
VIEW_DIR := $(BUILD)/views_out
views: $(BUILD)/final.odb $(BUILD)/final.gds $(VIEWS)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	for session in func_slow func_typical func_fast shift_slow; do \
	  log=$(BUILD)/views_$$session.log; \
	  VIEW_MODE=$${session%_*} VIEW_CORNER=$${session#*_} VIEW_DIR=$(VIEW_DIR) \
	    $(OPENROAD) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(VIEW_DIR)/galeras_tsw.gds
	klayout -zz -rd gds=$(VIEW_DIR)/galeras_tsw.gds -r flow/views_gds.py > $(BUILD)/views_gds.log 2>&1 \
	  || { cat $(BUILD)/views_gds.log; exit 1; }
	for part in models netlist supplies; do \
	  log=$(BUILD)/views_check_$$part.log; \
	  VIEW_CHECK=$$part VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views_check.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	grep -h '^views:' $(BUILD)/views_*.log
	ls -l $(VIEW_DIR)

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.py
	PICTURE_SOURCE=$(BUILD)/final.def PICTURE_FILE=$@ \
	  PICTURE_LEFS="$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" python3 flow/picture.py

# a global route of the placed database, to judge congestion before the
# clock-tree stage
judge: $(BUILD)/place.odb
	$(OPENROAD) -log $(BUILD)/judge.log flow/judge_route.tcl > /dev/null
	python3 flow/congestion.py $(BUILD)/judge_congestion.rpt

# the same global route, then the detailed router's first iteration: its
# count of violations judges a placement where the overflow says too little
judge_detail: $(BUILD)/place.odb
	$(OPENROAD) -log $(BUILD)/judge_detail.log flow/judge_detail.tcl > /dev/null
	python3 flow/congestion.py $(BUILD)/judge_congestion.rpt
	grep 'Number of violations' $(BUILD)/judge_detail.log | tail -1

# static drop on the clock-tree database, at the last sign-off's cell power
ir: $(BUILD)/cts.odb
	$(OPENROAD) flow/ir.tcl > $(BUILD)/ir.log || { tail -5 $(BUILD)/ir.log; exit 1; }
	grep -E '^(cell activity|VDD drop|VSS drop)' $(BUILD)/ir.log

# reports by unit, on a netlist of their own with the units kept as modules
# (KEEP_UNITS=1) in build/units
UNITS_BUILD := build/units
# cells, area and flops by unit, written into the specification
unit_sizes:
	$(MAKE) KEEP_UNITS=1 BUILD=$(UNITS_BUILD) $(UNITS_BUILD)/floorplan.odb
	BUILD_DIR=$(UNITS_BUILD) $(OPENROAD) -log $(UNITS_BUILD)/unit_sizes.log flow/unit_sizes.tcl > /dev/null

# wire of the long nets by the pair of units they join
unit_flows:
	$(MAKE) KEEP_UNITS=1 BUILD=$(UNITS_BUILD) $(UNITS_BUILD)/place.odb
	BUILD_DIR=$(UNITS_BUILD) $(OPENROAD) -log $(UNITS_BUILD)/unit_flows.log flow/unit_flows.tcl > /dev/null
	python3 flow/unit_flows.py $(UNITS_BUILD)/unit_flows.txt | tee $(UNITS_BUILD)/unit_flows_report.txt

# checks
# recovery and removal on every reset endpoint, on the wires of the reports
resets: $(BUILD)/report_func_slow.txt $(BUILD)/report_func_fast.txt
	tests/resets/run.sh $(BUILD)/final.odb

# The check must also reject a database with one reset pin left open.
resets_fails: $(BUILD)/report_func_slow.txt $(BUILD)/report_func_fast.txt
	mkdir -p build/resets
	RESET_BROKEN_DB=build/resets/disconnected.odb $(OPENROAD) tests/resets/disconnect.tcl
	if tests/resets/run.sh build/resets/disconnected.odb $(BUILD)/final > build/resets/disconnected.log; then \
	  echo "reset check passed a database with an open reset pin"; exit 1; fi
	grep -q '^fault: .*/RESET_B is untimed$$' build/resets/disconnected.log
	grep '^fault' build/resets/disconnected.log

# The clock-stop results on the final netlist, read from the sign-off's
# gatesim runs of the bench (cells without delay, three random starts and
# all ones). A missing log fails.
SIGNOFF_OUT ?= build/signoff/galeras_tsw
clockstop_netlist:
	status=0; \
	for start in seed1 seed2 seed3 ones; do \
	  python3 tests/clockstop/check.py $(SIGNOFF_OUT)/gatesim/final/run.test=clockstop.$$start.log || status=1; \
	done; \
	exit $$status

bench:
	signoff run signoff/galeras_tsw.toml --only lock,design,bench

floorplan_check: $(BUILD)/place.odb
	$(OPENROAD) tests/floorplan/check.tcl

# The check must also reject a block with one SRAM turned and one SRAM
# capture flop moved away from its pin.
floorplan_check_fails: $(BUILD)/place.odb
	$(OPENROAD) tests/floorplan/turned.tcl
	if FLOORPLAN_DB=$(BUILD)/turned.odb $(OPENROAD) tests/floorplan/check.tcl > $(BUILD)/turned.log; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi
	grep -q '^FAIL macro_FDB1: orientation R180' $(BUILD)/turned.log
	grep -q '^FAIL neighbours_BUF2: .* 1 of them more than' $(BUILD)/turned.log
	grep '^FAIL' $(BUILD)/turned.log

early: $(BUILD)/place.odb
	signoff run signoff/galeras_tsw.toml --early $(BUILD)/place.odb

# scan shift through every chain, on the placed database in CI and on the
# final one for sign-off
scan_check: $(BUILD)/place.odb
	tests/scan/run.sh $(BUILD)/place.odb

# antennas on the GDS, with the metal, gates and diffusion inside the cells
# and SRAMs, which the router's and the sign-off command's checks read from
# the LEF views; and the check itself failing on its bad test layouts
antenna_check: $(BUILD)/final.gds
	tests/antenna/run.sh $(BUILD)/final.gds

antenna_fails:
	tests/antenna/fails.sh

# function checks of the sign-off command, mutants and coverage included
function:
	signoff run signoff/galeras_tsw.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j 6

# unit tests, the reset crossings on the whole top, the cut-through latency
# (which must also fail at a limit of 5 cycles), the four-state run and the
# clock-stop results
unit:
	tests/unit/ports/run.sh
	tests/unit/relay/run.sh
	tests/unit/crossings/run.sh
	tests/unit/control/run.sh
	tests/unit/decision/run.sh
	tests/latency/run.sh
	if tests/latency/run.sh 5 > build/latency_limit5.log; then \
	  echo "latency test passed a limit of 5 cycles"; exit 1; fi
	tests/xstate/run.sh
	python3 tests/clockstop/check.py --build build/clockstop

ci: function unit floorplan_check floorplan_check_fails early scan_check antenna_fails

# the whole sign-off from a clean checkout: every stage to GDS, the timing
# reports, the project's own checks and the hand-off views on the final
# database, then the sign-off command and the clock-stop results of its
# netlist runs. The command runs even when one of the project's checks fails,
# the target fails if any part did, and the run time goes to
# signoff_time.txt.
final_checks: $(BUILD)/final.odb $(BUILD)/final.gds
	status=0; \
	tests/antenna/run.sh $(BUILD)/final.gds || status=1; \
	tests/scan/run.sh $(BUILD)/final.odb || status=1; \
	tests/clocks/run.sh $(BUILD)/final.odb || status=1; \
	tests/resets/run.sh $(BUILD)/final.odb || status=1; \
	FLOORPLAN_DB=$(BUILD)/final.odb $(OPENROAD) tests/floorplan/check.tcl || status=1; \
	exit $$status

signoff:
	start=$$(date +%s); status=0; \
	$(MAKE) -k gds reports $(BUILD)/final.png unit final_checks views || status=1; \
	signoff run signoff/galeras_tsw.toml -j 6 --record || status=1; \
	$(MAKE) clockstop_netlist || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit $$status" | tee $(BUILD)/signoff_time.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
NUM_THREADS ?= 8
NUM_STREAMS ?= 16
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export BUILD_DIR := $(BUILD)
export NUM_THREADS NUM_STREAMS RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib $(BUILD)/views/$(sram).lef)
FLOW_TCL := flow/common.tcl

.PHONY: all synth floorplan pdn global place bench function unit floorplan_check floorplan_check_fails early ci clean FORCE
all: place

# Each stage depends on a stamp that holds checksums of its inputs and
# settings. The stamp is rewritten only when they change, so stages follow
# content rather than dates.
# A stage reads only its own sections of the settings.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); awk -v want='$(3)' \
	  'BEGIN { split(want, names, "|") } /^# / { keep = 0; for (i in names) if (substr($$0, 3) == names[i]) keep = 1 } keep' \
	  flow/settings.tcl; } > $@.new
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
	$(call stamp,$(RTL_FILES) flow/synth.tcl,NUM_STREAMS=$(NUM_STREAMS),kit views|synthesis)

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

# checks
bench:
	signoff run signoff/galeras_tsw.toml --only lock,design,bench

floorplan_check: $(BUILD)/place.odb
	$(OPENROAD) tests/floorplan/check.tcl

# The check must also reject a block with one SRAM turned.
floorplan_check_fails: $(BUILD)/place.odb
	$(OPENROAD) tests/floorplan/turned.tcl
	if FLOORPLAN_DB=$(BUILD)/turned.odb $(OPENROAD) tests/floorplan/check.tcl > $(BUILD)/turned.log; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi
	grep -q '^FAIL macro_FDB1: orientation R180' $(BUILD)/turned.log
	grep '^FAIL' $(BUILD)/turned.log

early: $(BUILD)/place.odb
	signoff run signoff/galeras_tsw.toml --early $(BUILD)/place.odb

# function checks of the sign-off command, mutants included
function:
	signoff run signoff/galeras_tsw.toml --only lock,design,bench,mutants --out build/signoff/function -j 6

# unit tests and the cut-through latency, which must also fail at a limit of 5 cycles
unit:
	tests/unit/ports/run.sh
	tests/unit/relay/run.sh
	tests/unit/control/run.sh
	tests/unit/decision/run.sh
	tests/latency/run.sh
	if tests/latency/run.sh 5 > build/latency_limit5.log; then \
	  echo "latency test passed a limit of 5 cycles"; exit 1; fi

ci: function unit floorplan_check floorplan_check_fails early

clean:
	rm -rf $(BUILD)

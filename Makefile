SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
SYNTH_JOBS ?= 6
LANES ?=

# a lane-count trial builds in a folder of its own, from a copy of the package
ifeq ($(LANES),)
BUILD ?= build/flow
PACKAGE := rtl/chest_pkg.sv
else
BUILD ?= build/flow/lanes$(LANES)
PACKAGE := $(BUILD)/chest_pkg.sv
endif

RTL := $(PACKAGE) $(filter-out rtl/chest_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/chest_func.sdc constraints/chest_shift.sdc
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIMED := /usr/bin/time -f 'elapsed %e s, peak %M kB'

SYNTH := $(BUILD)/1_synth.v
FLOORPLAN := $(BUILD)/2_1_floorplan.odb
PDN := $(BUILD)/2_2_pdn.odb
GLOBAL_PLACE := $(BUILD)/3_1_global_place.odb
REPLICATE := $(BUILD)/3_2_replicate.odb
DETAIL_PLACE := $(BUILD)/3_3_detail_place.odb

# inputs by stage; a stage reruns only when the content of its inputs changes
synth_inputs := $(RTL) flow/setup.tcl flow/synth.tcl
floorplan_inputs := $(SYNTH) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl
pdn_inputs := $(FLOORPLAN) flow/setup.tcl flow/pdn.tcl
global_place_inputs := $(PDN) $(SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl
replicate_inputs := $(GLOBAL_PLACE) $(SDC) flow/setup.tcl flow/replicate.tcl
detail_place_inputs := $(REPLICATE) $(SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl

.PHONY: synth floorplan pdn global_place replicate place check early clean FORCE

synth: $(SYNTH)
floorplan: $(PDN)
pdn: $(PDN)
global_place: $(GLOBAL_PLACE)
replicate: $(REPLICATE)
place: $(DETAIL_PLACE)

$(BUILD):
	mkdir -p $@

$(BUILD)/chest_pkg.sv: rtl/chest_pkg.sv | $(BUILD)
	sed -E 's/(parameter int LANES = )[0-9]+/\1$(LANES)/' $< > $@
	grep -q 'LANES = $(LANES);' $@

# settings that change a stage's result count as inputs too
global_place_settings := GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) GPL_REPAIR=$(GPL_REPAIR)

$(BUILD)/%.sum: FORCE | $(BUILD)
	md5sum $($*_inputs) > $@.new
	echo 'THREADS=$(THREADS) $($*_settings)' >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: | $(PACKAGE)
$(BUILD)/floorplan.sum: | $(SYNTH)
$(BUILD)/pdn.sum: | $(FLOORPLAN)
$(BUILD)/global_place.sum: | $(PDN)
$(BUILD)/replicate.sum: | $(GLOBAL_PLACE)
$(BUILD)/detail_place.sum: | $(REPLICATE)

$(SYNTH): $(BUILD)/synth.sum
	OUT=$(BUILD) SYNTH_JOBS=$(SYNTH_JOBS) RTL_FILES="$(RTL)" $(TIMED) yosys -t -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	tail -1 $(BUILD)/1_synth.log

$(FLOORPLAN): $(BUILD)/floorplan.sum
	BUILD=$(BUILD) $(TIMED) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/2_1_floorplan.log; exit 1; }
	tail -1 $(BUILD)/2_1_floorplan.log

$(PDN): $(BUILD)/pdn.sum
	BUILD=$(BUILD) $(TIMED) $(OPENROAD) flow/pdn.tcl > $(BUILD)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(BUILD)/2_2_pdn.log; exit 1; }
	tail -1 $(BUILD)/2_2_pdn.log

$(GLOBAL_PLACE): $(BUILD)/global_place.sum
	BUILD=$(BUILD) STEP=global $(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD)/3_1_global_place.log 2>&1 \
	  || { tail -20 $(BUILD)/3_1_global_place.log; exit 1; }
	tail -1 $(BUILD)/3_1_global_place.log

$(REPLICATE): $(BUILD)/replicate.sum
	BUILD=$(BUILD) $(TIMED) $(OPENROAD) flow/replicate.tcl > $(BUILD)/3_2_replicate.log 2>&1 \
	  || { tail -20 $(BUILD)/3_2_replicate.log; exit 1; }
	tail -1 $(BUILD)/3_2_replicate.log

$(DETAIL_PLACE): $(BUILD)/detail_place.sum
	BUILD=$(BUILD) STEP=detail $(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD)/3_3_detail_place.log 2>&1 \
	  || { tail -20 $(BUILD)/3_3_detail_place.log; exit 1; }
	tail -1 $(BUILD)/3_3_detail_place.log

check: $(DETAIL_PLACE)
	ODB=$(DETAIL_PLACE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# gate-level simulation of the latest database; it is not a prerequisite, so that a check never
# starts the flow, and a missing database fails the check
GATE_INPUT ?= $(DETAIL_PLACE)

.PHONY: scan_sim xprop_sim

scan_sim:
	python3 -u scripts/gate_sim.py scan $(GATE_INPUT) --threads $(THREADS) --out $(BUILD)/scan_sim 2>&1 | tee $(BUILD)/scan_sim.log

xprop_sim:
	python3 -u scripts/gate_sim.py xprop $(GATE_INPUT) --threads $(THREADS) --out $(BUILD)/xprop_sim 2>&1 | tee $(BUILD)/xprop_sim.log

SIGNOFF_CONFIG ?= signoff/chest.toml

early: $(DETAIL_PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(DETAIL_PLACE) --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

# checks of the model, the cases and the bench; the test command of the readme
SIGNOFF_OUT ?= build/signoff

.PHONY: test ci

test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/check_float.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/test

# continuous integration: the tests beside the flow through global placement, and its
# checks on a legalized copy of the global placement
.PHONY: ci_flow

ci:
	$(MAKE) -j2 test ci_flow

ci_flow:
	GPL_TIMING_DRIVEN=0 GPL_REPAIR=0 $(MAKE) global_place
	BUILD=$(BUILD) STEP=legalize $(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD)/3_1_legal.log 2>&1 \
	  || { tail -20 $(BUILD)/3_1_legal.log; exit 1; }
	ODB=$(BUILD)/3_1_legal.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_1_legal.odb --out $(SIGNOFF_OUT)/early

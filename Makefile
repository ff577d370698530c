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
OPENROAD_PYTHON := openroad -no_init -no_splash -python

SYNTH := $(BUILD)/1_synth.v
FLOORPLAN := $(BUILD)/2_1_floorplan.odb
PDN := $(BUILD)/2_2_pdn.odb
GLOBAL_PLACE := $(BUILD)/3_1_global_place.odb
REPLICATE := $(BUILD)/3_2_replicate.odb
DETAIL_PLACE := $(BUILD)/3_3_detail_place.odb
CTS := $(BUILD)/4_1_cts.odb
GLOBAL_ROUTE := $(BUILD)/5_1_grt.odb
ROUTE := $(BUILD)/5_2_route.odb
ROUTE_ECO_REPAIR := $(BUILD)/5_3_route_eco_repair.odb
ROUTE_ECO := $(BUILD)/5_3_route_eco.odb
ECO := $(BUILD)/5_4_eco.odb
FINAL := $(BUILD)/6_final.odb
GDS := $(BUILD)/6_final.gds

# inputs by stage; a stage reruns only when the content of its inputs changes
synth_inputs := $(RTL) flow/setup.tcl flow/synth.tcl flow/abc_delay.script
floorplan_inputs := $(SYNTH) $(SDC) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl
pdn_inputs := $(FLOORPLAN) flow/setup.tcl flow/pdn.tcl
global_place_inputs := $(PDN) $(SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl
replicate_inputs := $(GLOBAL_PLACE) $(SDC) flow/setup.tcl flow/replicate.tcl
detail_place_inputs := $(REPLICATE) $(SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl
cts_inputs := $(DETAIL_PLACE) $(SDC) flow/setup.tcl flow/scan.tcl flow/clock.tcl
global_route_inputs := $(CTS) $(SDC) flow/setup.tcl flow/route.tcl flow/route_layers.tcl
route_inputs := $(GLOBAL_ROUTE) $(SDC) flow/setup.tcl flow/route.tcl flow/route_layers.tcl
route_eco_repair_inputs := $(ROUTE) $(SDC) flow/setup.tcl flow/route_eco.tcl flow/route_layers.tcl flow/port_reference.tcl
route_eco_inputs := $(ROUTE_ECO_REPAIR) $(SDC) flow/setup.tcl flow/route_eco_route.tcl flow/route_layers.tcl \
  flow/port_reference.tcl
eco_inputs := $(ROUTE_ECO) $(SDC) flow/setup.tcl flow/eco.tcl flow/port_reference.tcl
final_inputs := $(ECO) $(SDC) flow/setup.tcl flow/final.tcl flow/port_reference.tcl

.PHONY: synth floorplan pdn global_place replicate place cts grt route route_eco_repair route_eco eco final check clock_check early clean FORCE

synth: $(SYNTH)
floorplan: $(PDN)
pdn: $(PDN)
global_place: $(GLOBAL_PLACE)
replicate: $(REPLICATE)
place: $(DETAIL_PLACE)
cts: $(CTS)
grt: $(GLOBAL_ROUTE)
route: $(ROUTE)
route_eco_repair: $(ROUTE_ECO_REPAIR)
route_eco: $(ROUTE_ECO)
eco: $(ECO)
final: $(GDS)

$(BUILD):
	mkdir -p $@

$(BUILD)/chest_pkg.sv: rtl/chest_pkg.sv | $(BUILD)
	sed -E 's/(parameter int LANES = )[0-9]+/\1$(LANES)/' $< > $@
	grep -q 'LANES = $(LANES);' $@

# settings that change a stage's result count as inputs too
global_place_settings := GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) GPL_REPAIR=$(GPL_REPAIR)
detail_place_settings := PLACE_SIZING=$(PLACE_SIZING)
cts_settings := SETUP_REPAIR=$(SETUP_REPAIR) HOLD_MARGIN=$(HOLD_MARGIN)
global_route_settings := SETUP_REPAIR=$(SETUP_REPAIR) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  ROUTE_HOLD_REPAIR=$(ROUTE_HOLD_REPAIR)
route_settings := ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
route_eco_repair_settings := ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_PORT_TOLERANCE=$(ECO_PORT_TOLERANCE) \
  ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) ROUTE_ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN)
route_eco_settings := ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
eco_settings := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS)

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
$(BUILD)/cts.sum: | $(DETAIL_PLACE)
$(BUILD)/global_route.sum: | $(CTS)
$(BUILD)/route.sum: | $(GLOBAL_ROUTE)
$(BUILD)/route_eco_repair.sum: | $(ROUTE)
$(BUILD)/route_eco.sum: | $(ROUTE_ECO_REPAIR)
$(BUILD)/eco.sum: | $(ROUTE_ECO)
$(BUILD)/final.sum: | $(ECO)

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
	BUILD=$(BUILD) STEP=detail PLACE_SIZING=$(PLACE_SIZING) $(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD)/3_3_detail_place.log 2>&1 \
	  || { tail -20 $(BUILD)/3_3_detail_place.log; exit 1; }
	tail -1 $(BUILD)/3_3_detail_place.log

# SETUP_REPAIR=0 leaves setup to the netlist, for a trial of a netlist that misses it by far; hold is
# repaired in the clock stage always, and after global routing unless ROUTE_HOLD_REPAIR=0
$(CTS): $(BUILD)/cts.sum
	BUILD=$(BUILD) SETUP_REPAIR=$(SETUP_REPAIR) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(TIMED) $(OPENROAD) flow/clock.tcl > $(BUILD)/4_1_cts.log 2>&1 \
	  || { tail -20 $(BUILD)/4_1_cts.log; exit 1; }
	tail -1 $(BUILD)/4_1_cts.log

$(GLOBAL_ROUTE): $(BUILD)/global_route.sum
	BUILD=$(BUILD) STEP=global SETUP_REPAIR=$(SETUP_REPAIR) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  ROUTE_HOLD_REPAIR=$(ROUTE_HOLD_REPAIR) $(TIMED) $(OPENROAD) flow/route.tcl > $(BUILD)/5_1_grt.log 2>&1 \
	  || { tail -20 $(BUILD)/5_1_grt.log; exit 1; }
	tail -1 $(BUILD)/5_1_grt.log

$(ROUTE): $(BUILD)/route.sum
	BUILD=$(BUILD) STEP=detail ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(TIMED) $(OPENROAD) flow/route.tcl > $(BUILD)/5_2_route.log 2>&1 \
	  || { tail -20 $(BUILD)/5_2_route.log; exit 1; }
	tail -1 $(BUILD)/5_2_route.log

# buffers and sizes on the routed database, and global routes for the cells that they touch; then the
# block routed in detail again, in a stage of its own
$(ROUTE_ECO_REPAIR): $(BUILD)/route_eco_repair.sum
	BUILD=$(BUILD) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_PORT_TOLERANCE=$(ECO_PORT_TOLERANCE) \
	  ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) ROUTE_ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) \
	  $(TIMED) $(OPENROAD) flow/route_eco.tcl > $(BUILD)/5_3_route_eco_repair.log 2>&1 \
	  || { tail -20 $(BUILD)/5_3_route_eco_repair.log; exit 1; }
	tail -1 $(BUILD)/5_3_route_eco_repair.log

$(ROUTE_ECO): $(BUILD)/route_eco.sum
	BUILD=$(BUILD) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(TIMED) $(OPENROAD) flow/route_eco_route.tcl > $(BUILD)/5_3_route_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/5_3_route_eco.log; exit 1; }
	tail -1 $(BUILD)/5_3_route_eco.log

# timing repair by flavour swaps, which move no cell and no wire
$(ECO): $(BUILD)/eco.sum
	BUILD=$(BUILD) ECO_STEP=setup $(TIMED) $(OPENROAD) flow/eco.tcl > $(BUILD)/5_4_eco_setup.log 2>&1 \
	  || { tail -20 $(BUILD)/5_4_eco_setup.log; exit 1; }
	BUILD=$(BUILD) ECO_STEP=apply $(TIMED) $(OPENROAD) flow/eco.tcl > $(BUILD)/5_4_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/5_4_eco.log; exit 1; }
	tail -1 $(BUILD)/5_4_eco.log

$(FINAL): $(BUILD)/final.sum
	BUILD=$(BUILD) $(TIMED) $(OPENROAD) flow/final.tcl > $(BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(BUILD)/6_final.log; exit 1; }
	tail -1 $(BUILD)/6_final.log
	$(OPENROAD_PYTHON) scripts/layout_picture.py $(FINAL) $(BUILD)/6_final.png

# the gds is streamed as the platform's flow streams it, with its layer map and merge script; the lef paths
# in the technology file count from the def's folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(GDS): $(FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/6_final.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=chest -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/6_final.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_gds.log; exit 1; }
	tail -1 $(BUILD)/6_gds.log

# hand-off views of the final database. The flow is no prerequisite, so that views never start it, and a
# missing database stops them here; every session runs on two threads, at most two at once
VIEWS ?= $(BUILD)/views
VIEW_THREADS ?= 2
VIEW_CORNERS := SS TT FF
VIEW_OPENROAD := openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_INPUTS := $(FINAL) $(GDS) $(BUILD)/6_final.spef $(BUILD)/reports/scan_chains.tsv
MODEL_SDC := $(VIEWS)/logs/chest_func_model.sdc

.PHONY: views views_check view_files view_lef view_netlist $(VIEW_CORNERS:%=view_liberty_%)

views:
	for file in $(VIEW_INPUTS); do \
	  [ -f $$file ] || { echo "views: $$file is missing; build the flow with make final first" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS)/logs
	$(MAKE) -j2 view_files view_lef view_netlist $(VIEW_CORNERS:%=view_liberty_%)
	$(MAKE) views_check

view_files:
	cp $(GDS) $(VIEWS)/chest.gds
	cp $(BUILD)/6_final.spef $(VIEWS)/chest.spef
	cp constraints/chest_func.sdc constraints/chest_shift.sdc $(VIEWS)/
	cp flow/views_readme.txt $(VIEWS)/README.txt
	echo "Written by make views from $(BUILD), scripts at commit $$(git describe --always --dirty)." >> $(VIEWS)/README.txt

view_lef view_netlist: view_%:
	BUILD=$(BUILD) VIEWS=$(VIEWS) VIEW=$* $(TIMED) $(VIEW_OPENROAD) flow/views.tcl > $(VIEWS)/logs/$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/$*.log; exit 1; }
	grep -E '^(lef|chains):' $(VIEWS)/logs/$*.log

# the timing models leave out the ports' driving cell, which write_timing_model would add to every arc
# from the clock port; the copy must lose exactly the set_driving_cell lines of the functional sdc
$(MODEL_SDC): constraints/chest_func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEW_CORNERS:%=view_liberty_%): view_liberty_%: $(MODEL_SDC)
	BUILD=$(BUILD) VIEWS=$(VIEWS) VIEW=liberty CORNER=$* MODEL_SDC=$(MODEL_SDC) $(TIMED) $(VIEW_OPENROAD) \
	  flow/views.tcl > $(VIEWS)/logs/liberty_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/liberty_$*.log; exit 1; }
	tail -1 $(VIEWS)/logs/liberty_$*.log

# the views read back: abstract and netlist in openroad, the gds in klayout, and each timing model in
# opensta against the block's own slack at the worst input and output of each interface, as the model's
# session had it and as the hand-off netlist gives it with only that corner's libraries loaded
views_check:
	failed=""; \
	VIEWS=$(VIEWS) $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEWS)/logs/check_views.log 2>&1 || failed="$$failed abstract"; \
	grep -E '^(views|FAIL)' $(VIEWS)/logs/check_views.log || true; \
	VIEWS=$(VIEWS) klayout -b -r scripts/check_gds.py > $(VIEWS)/logs/check_gds.log 2>&1 || failed="$$failed gds"; \
	grep -E '^(gds|FAIL)' $(VIEWS)/logs/check_gds.log || true; \
	for corner in $(VIEW_CORNERS); do \
	  VIEWS=$(VIEWS) CORNER=$$corner $(TIMED) sta -no_init -no_splash -exit scripts/block_ports.tcl \
	    > $(VIEWS)/logs/block_ports_$$corner.log 2>&1 || failed="$$failed block_$$corner"; \
	  grep -E '^(block|Error)' $(VIEWS)/logs/block_ports_$$corner.log || true; \
	  VIEWS=$(VIEWS) CORNER=$$corner sta -no_init -no_splash -exit scripts/check_model.tcl \
	    > $(VIEWS)/logs/check_model_$$corner.log 2>&1 || failed="$$failed model_$$corner"; \
	  grep -q 'worse: yes$$' $(VIEWS)/logs/check_model_$$corner.log || failed="$$failed model_$$corner"; \
	  grep -E '^(model|FAIL)' $(VIEWS)/logs/check_model_$$corner.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "views check failed:$$failed"; exit 1; fi; \
	echo "views check passes"

# insertion delay and skew of both trees at ss and ff; fails on a port register more than 20 ps off the
# mean, an insertion delay at ss over 300 ps (core_clk) or 220 ps (fabric_clk), or a tree that can't be measured
clock_check: $(CTS)
	ODB=$(CTS) REPORT=$(BUILD)/reports/4_1_clock_figures.tsv $(OPENROAD) scripts/clock_skew.tcl 2>&1 \
	  | tee $(BUILD)/clock_check.log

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

# the rtl check on the synthesized netlist, which stands in for the check on the final netlist: the command
# leaves the register copies of replication unpaired there, and equiv carries the proof on from this netlist.
# This netlist has no scan flops yet, so only scan_en is held
.PHONY: rtl_synth

rtl_synth:
	[ -f $(SYNTH) ] || { echo "rtl_synth: no $(SYNTH); run make synth first" >&2; exit 1; }
	NETLIST=$(SYNTH) ODB=$(BUILD)/1_synth.odb $(OPENROAD) scripts/synth_odb.tcl > $(BUILD)/1_synth_odb.log 2>&1 \
	  || { tail -20 $(BUILD)/1_synth_odb.log; exit 1; }
	{ echo 'name = "chest_synth"'; sed -e 's#^odb = .*#odb = "$(BUILD)/1_synth.odb"#' -e 's#, "SDFH\*/SI" = 0##' \
	  $(SIGNOFF_CONFIG); } > $(BUILD)/chest_rtl_synth.toml
	grep -q '^odb = "$(BUILD)/1_synth.odb"$$' $(BUILD)/chest_rtl_synth.toml
	grep -q '^hold = { scan_en = 0 }$$' $(BUILD)/chest_rtl_synth.toml
	signoff run $(BUILD)/chest_rtl_synth.toml --only rtl --out $(SIGNOFF_OUT)/rtl_synth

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

# the whole sign-off from a clean checkout: the flow to the gds, the project's own checks on the final
# database, then the command itself. Every own check runs even when an earlier one fails, and the
# target fails at the end if any did
.PHONY: signoff signoff_run own_checks

# the own checks and the command run side by side; SIGNOFF_FLAGS passes options such as --record or -j
SIGNOFF_FLAGS ?=

signoff: $(GDS)
	$(MAKE) -j2 own_checks signoff_run

signoff_run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full

own_checks:
	failed=""; \
	ODB=$(FINAL) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_final.log 2>&1 || failed="$$failed floorplan"; \
	ODB=$(FINAL) SPEF=$(BUILD)/6_final.spef REPORT=$(BUILD)/reports/6_clock_figures.tsv \
	  $(OPENROAD) scripts/clock_skew.tcl > $(BUILD)/clock_final.log 2>&1 || failed="$$failed clocks"; \
	python3 scripts/check_replicated.py $(BUILD)/reports/3_2_replicated.tsv $(BUILD)/reports/3_2_replication_undone.tsv || failed="$$failed replicated"; \
	$(MAKE) scan_sim GATE_INPUT=$(FINAL) > /dev/null || failed="$$failed scan_sim"; \
	$(MAKE) xprop_sim GATE_INPUT=$(FINAL) > /dev/null || failed="$$failed xprop_sim"; \
	grep -h -E '^(FAIL|utilization|slvt|clock_skew|check_floorplan)' $(BUILD)/check_final.log $(BUILD)/clock_final.log || true; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks pass"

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

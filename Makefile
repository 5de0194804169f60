PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
STAGES = $(FLOW_BUILD)/anc
# Runs repeat exactly only at a fixed thread count: stages run on NUM_CORES
# threads and detailed routing on ROUTE_CORES.
NUM_CORES ?= 6
ROUTE_CORES ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

# synthesis
ORFS_HOME = $(FLOW_BUILD)/orfs
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(ORFS_HOME) PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)
NETLIST = $(ORFS_HOME)/results/sky130hd/anc/base/1_2_yosys.v
CONSTRAINTS = $(wildcard constraints/*.sdc)

.PHONY: synth
synth: $(NETLIST)

$(KIT_COPY)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT_COPY)/%.lef: $(SRAM_DIR)/lef/%.lef flow/sram_lef.py
	mkdir -p $(@D)
	python3 flow/sram_lef.py $< $@

$(NETLIST): $(VERILOG_FILES) flow/config.mk $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
	$(ORFS) $@

# openroad stages
export FLOW_BUILD NETLIST
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
STAGE_SCRIPTS = flow/load.tcl flow/settings.tcl

# Stages depend on the content of their sources, not on their dates: each
# source has a hash file that is rewritten only when the hash changes, so a
# fresh checkout or a touched file rebuilds nothing that is still valid.
HASH = $(FLOW_BUILD)/hash
hashed = $(patsubst %,$(HASH)/%.sha256,$(1))
$(HASH)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@
.PHONY: FORCE
FORCE:

$(STAGES)/floorplan.odb: $(NETLIST) $(call hashed,flow/floorplan.tcl $(STAGE_SCRIPTS))
	mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGES)/floorplan.log

$(STAGES)/pdn.odb: $(STAGES)/floorplan.odb $(call hashed,flow/pdn.tcl)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGES)/pdn.log

$(STAGES)/global.odb: $(STAGES)/pdn.odb $(call hashed,flow/place.tcl flow/scan.tcl flow/domains.tcl $(CONSTRAINTS))
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGES)/global.log

$(STAGES)/place.odb: $(STAGES)/global.odb $(call hashed,flow/detail_place.tcl flow/sram_loads.tcl flow/fanout_tree.tcl flow/stitch.tcl flow/domains.tcl $(CONSTRAINTS))
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(STAGES)/place.log

$(STAGES)/cts.odb: $(STAGES)/place.odb $(call hashed,flow/cts.tcl flow/clock_tree.tcl flow/domains.tcl)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(STAGES)/cts.log

$(STAGES)/repair.odb: $(STAGES)/cts.odb $(call hashed,flow/repair.tcl flow/clock_tree.tcl $(CONSTRAINTS))
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(STAGES)/repair.log

$(STAGES)/shift.odb: $(STAGES)/repair.odb $(call hashed,flow/shift_repair.tcl $(CONSTRAINTS))
	$(OPENROAD) flow/shift_repair.tcl 2>&1 | tee $(STAGES)/shift.log

$(STAGES)/groute.odb: $(STAGES)/shift.odb $(call hashed,flow/groute.tcl $(CONSTRAINTS))
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(STAGES)/groute.log

$(STAGES)/route.odb: $(STAGES)/groute.odb $(call hashed,flow/route.tcl flow/reroute.tcl flow/extract.tcl flow/sram_loads.tcl flow/domains.tcl flow/sram_caps.tcl flow/clock_tree.tcl flow/spef_pin_rename.py $(CONSTRAINTS))
	openroad -no_init -exit -threads $(ROUTE_CORES) flow/route.tcl 2>&1 | tee $(STAGES)/route.log

$(STAGES)/final.odb: $(STAGES)/route.odb $(call hashed,flow/finish.tcl)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(STAGES)/final.log

# The flow's own KLayout merge streams the DEF with the cells' and SRAMs' GDS.
ORFS_RESULTS = $(ORFS_HOME)/results/sky130hd/anc/base
$(STAGES)/final.gds: $(STAGES)/final.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(STAGES)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds 2>&1 | tee $(STAGES)/gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# hand-off views: GDS, LEF and netlists, with Liberty, SPEF and constraints at
# each corner, every one read back by its own reader
VIEWS = $(FLOW_BUILD)/views
READBACK = $(VIEWS)/readback
VIEW_CORNERS = slow typical fast
VIEW_SDC = $(foreach mode,func shift capture,$(VIEWS)/sdc/anc_$(mode).sdc)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/anc_$(corner).lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/anc_$(corner).spef)
# The SRAMs have a typical view only, which every corner reads.
VIEW_ENV = VIEWS=$(VIEWS) TYPICAL_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)"

$(VIEWS)/anc.lef $(VIEWS)/anc.v $(VIEWS)/anc_pg.v &: $(STAGES)/final.odb $(call hashed,flow/views.tcl $(STAGE_SCRIPTS))
	mkdir -p $(VIEWS)/logs
	$(VIEW_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/views.log

$(VIEWS)/anc.gds: $(STAGES)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/anc_%.spef: $(STAGES)/final.odb $(call hashed,flow/parasitics.tcl flow/extract.tcl $(STAGE_SCRIPTS))
	mkdir -p $(VIEWS)/logs
	CORNER=$* $(VIEW_ENV) $(OPENROAD) flow/parasitics.tcl 2>&1 | tee $(VIEWS)/logs/parasitics_$*.log

# mean clock arrival at the port registers, in the modes whose budgets use it
measure_arrival = MODE=$(1) CORNER=$(2) $(VIEW_ENV) $(OPENROAD) flow/arrival.tcl 2>&1 | tee $(VIEWS)/logs/arrival_$(1)_$(2).log
ARRIVALS = $(foreach mode,func capture,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/work/arrival_$(mode)_$(corner).txt))
$(VIEWS)/work/arrival_func_%.txt: $(VIEWS)/anc_%.spef $(call hashed,flow/arrival.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS))
	mkdir -p $(VIEWS)/logs
	$(call measure_arrival,func,$*)
$(VIEWS)/work/arrival_capture_%.txt: $(VIEWS)/anc_%.spef $(call hashed,flow/arrival.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS))
	mkdir -p $(VIEWS)/logs
	$(call measure_arrival,capture,$*)

$(VIEW_SDC) $(VIEWS)/work/model_func.sdc &: $(ARRIVALS) $(call hashed,flow/handoff_sdc.tcl $(CONSTRAINTS))
	COMMIT=$$(git -C $(PROJECT_DIR) rev-parse HEAD) $(VIEW_ENV) tclsh flow/handoff_sdc.tcl

$(VIEWS)/anc_%.lib: $(VIEWS)/anc_%.spef $(VIEWS)/work/model_func.sdc $(call hashed,flow/timing_model.tcl $(STAGE_SCRIPTS))
	mkdir -p $(VIEWS)/logs
	CORNER=$* $(VIEW_ENV) $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(VIEWS)/logs/timing_model_$*.log

# read-back
$(READBACK)/layout.txt: $(VIEWS)/anc.lef $(VIEW_LIBERTY) $(VIEWS)/anc_pg.v $(call hashed,scripts/read_views.tcl $(STAGE_SCRIPTS))
	mkdir -p $(@D)
	rm -f $@
	$(VIEW_ENV) $(OPENROAD) scripts/read_views.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(READBACK)/netlist_%.txt: $(VIEWS)/anc.v $(VIEWS)/anc_%.spef $(VIEW_SDC) $(call hashed,scripts/read_netlist.tcl)
	mkdir -p $(@D)
	rm -f $@
	CORNER=$* $(VIEW_ENV) sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/read_netlist.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(READBACK)/gds.txt: $(VIEWS)/anc.gds $(VIEWS)/anc.lef $(VIEWS)/anc.v $(call hashed,scripts/read_gds.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -r scripts/read_gds.py -rd gds=$(VIEWS)/anc.gds -rd lef=$(VIEWS)/anc.lef -rd netlist=$(VIEWS)/anc.v -rd macro_lefs="$(ADDITIONAL_LEFS)" 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: views
views: $(VIEWS)/anc.gds $(VIEWS)/anc.lef $(VIEWS)/anc.v $(VIEWS)/anc_pg.v $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC) \
  $(READBACK)/layout.txt $(foreach corner,$(VIEW_CORNERS),$(READBACK)/netlist_$(corner).txt) $(READBACK)/gds.txt
	@grep -h "^read-back" $(READBACK)/*.txt
	@ls -l $(VIEWS) $(VIEWS)/sdc

.PHONY: floorplan pdn place cts repair shift groute route final gds
repair: $(STAGES)/repair.odb
shift: $(STAGES)/shift.odb
groute: $(STAGES)/groute.odb
route: $(STAGES)/route.odb
final: $(STAGES)/final.odb
gds: $(STAGES)/final.gds
floorplan: $(STAGES)/floorplan.odb
pdn: $(STAGES)/pdn.odb
place: $(STAGES)/place.odb
cts: $(STAGES)/cts.odb $(foreach mode,func shift capture,$(foreach corner,slow fast,$(STAGES)/clock_$(mode)_$(corner).txt))

# checks
$(STAGES)/constraints_%.txt: $(STAGES)/place.odb flow/check_constraints.tcl $(CONSTRAINTS)
	MODE=$* STAGE=place $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(STAGES)/floorplan_check.txt: $(STAGES)/place.odb scripts/check_floorplan.py flow/settings.tcl
	openroad -python scripts/check_floorplan.py flow/settings.tcl $(STAGES)/floorplan.odb $(STAGES)/place.odb 2>&1 | tee $@.log
	mv $@.log $@

clock_mode = $(word 2,$(subst _, ,$(notdir $(basename $1))))
clock_corner = $(word 3,$(subst _, ,$(notdir $(basename $1))))
$(STAGES)/clock_%.txt: $(STAGES)/cts.odb scripts/clock_report.tcl $(CONSTRAINTS)
	ODB=$< MODE=$(call clock_mode,$@) CORNER=$(call clock_corner,$@) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $@.log
	mv $@.log $@

SLACK_MODES = func shift capture
$(foreach m,$(SLACK_MODES),$(STAGES)/slack_place_$(m).txt): $(STAGES)/slack_place_%.txt: $(STAGES)/place.odb flow/report_slack.tcl $(CONSTRAINTS)
	MODE=$* STAGE=place $(OPENROAD) flow/report_slack.tcl 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: slack picture placement-picture
slack: $(foreach m,$(SLACK_MODES),$(STAGES)/slack_place_$(m).txt)

# The README's picture of the routed layout, from the final GDS, and a
# picture of the placed cells coloured by unit.
picture: $(STAGES)/final.gds scripts/routed_picture.py
	klayout -zz -r scripts/routed_picture.py -rd gds=$(STAGES)/final.gds -rd out=doc/layout.png

placement-picture: $(STAGES)/place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	ODB=$(STAGES)/place.odb OUT=$(STAGES)/boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(STAGES)/boxes.txt -rd out=$(STAGES)/placement.png

# ci
.PHONY: ci-flow
ci-flow: $(foreach mode,func shift capture,$(STAGES)/constraints_$(mode).txt) $(STAGES)/floorplan_check.txt
	@echo "ci-flow: constraints, macros, supplies and floorplan targets hold through global placement"

# sign-off: the whole flow to GDS, then signoff's every check and the
# project's own scripts, each run to its verdict whatever the others find
OWN = build/signoff/own
FINAL_CLOCKS = $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: signoff signoff-run own-checks
signoff: views
	$(MAKE) --no-print-directory -k -j 2 signoff-run own-checks

signoff-run: views
	$(SIGNOFF) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out build/signoff/anc

own-checks: $(STAGES)/final.odb $(VIEWS)/anc_slow.lib $(VIEWS)/anc_fast.lib
	rm -rf $(OWN) && mkdir -p $(OWN)
	-$(MAKE) --no-print-directory test > $(OWN)/test.txt 2>&1 || echo "FAIL  OCC, four-state, gating and RAM-init tests" >> $(OWN)/summary.txt
	-python3 tests/scan/run_shift.py --odb $(STAGES)/final.odb --chains $(STAGES)/chains.txt --build $(OWN)/shift > $(OWN)/shift.txt 2>&1 || echo "FAIL  scan shift through every chain" >> $(OWN)/summary.txt
	-openroad -python scripts/check_chains.py $(STAGES)/final.odb $(STAGES)/chains.txt > $(OWN)/chains.txt 2>&1 || echo "FAIL  chain balance and lockups" >> $(OWN)/summary.txt
	-openroad -python scripts/check_floorplan.py flow/settings.tcl $(STAGES)/floorplan.odb $(STAGES)/final.odb > $(OWN)/floorplan.txt 2>&1 || echo "FAIL  starting utilization, aspect and floorplan" >> $(OWN)/summary.txt
	-for clock in $(FINAL_CLOCKS); do \
	  ODB=$(STAGES)/final.odb MODE=$${clock%_*} CORNER=$${clock#*_} SPEF=$(VIEWS)/anc_$${clock#*_}.spef $(OPENROAD) scripts/clock_report.tcl > $(OWN)/clock_$$clock.txt 2>&1 \
	    || echo "FAIL  insertion and skew, $$clock" >> $(OWN)/summary.txt; \
	done
	-$(MAKE) --no-print-directory idle-ratio > $(OWN)/idle_ratio.txt 2>&1 || echo "FAIL  idle ratio" >> $(OWN)/summary.txt
	@touch $(OWN)/summary.txt
	@if [ -s $(OWN)/summary.txt ]; then cat $(OWN)/summary.txt; echo "own checks: FAIL (reports in $(OWN))"; exit 1; fi
	@echo "own checks: PASS (reports in $(OWN))"

# function and own checks
SIGNOFF = signoff run signoff/anc.toml -D flow=$(FLOW_BUILD)
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, which the record check compares with
SIGNOFF_RECORD ?=

.PHONY: bench function test units ci early signoff vectors
vectors:
	python3 model/gen_vectors.py

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

test:
	python3 model/fbank_coeffs.py --check
	python3 tests/occ/run_occ.py
	python3 tests/xprop/run_xprop.py
	python3 tests/gating/run_gating.py
	python3 tests/raminit/run_raminit.py
	python3 tests/blocks/run_blocks.py
	bash tests/make/run_signoff_status.sh

units:
	bash tests/unit/run.sh

early: $(STAGES)/place.odb
	$(SIGNOFF) --early $(STAGES)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# idle ratio
.PHONY: idle-ratio
idle-ratio: $(STAGES)/final.odb
	$(SIGNOFF) --only power -j $(SIGNOFF_JOBS) --out build/signoff/power_workload
	$(SIGNOFF) --only power -D power_test=idle -D power_from=idle_from_ns -j $(SIGNOFF_JOBS) --out build/signoff/power_idle
	$(SIGNOFF) --only power -D power_test=idle_block -D power_from=idle_from_ns -j $(SIGNOFF_JOBS) --out build/signoff/power_idle_block
	python3 scripts/idle_ratio.py build/signoff/power_workload build/signoff/power_idle; first=$$?; \
	python3 scripts/idle_ratio.py build/signoff/power_workload build/signoff/power_idle_block --idle-run test=idle_block; \
	second=$$?; test $$first -eq 0 -a $$second -eq 0

ci: function test units ci-flow early
	@echo "ci: function, own checks, flow through placement and early sign-off done"

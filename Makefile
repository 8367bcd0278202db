# Dottyback-SLNR

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL = $(sort $(wildcard rtl/*.sv))
SDC = $(wildcard constraints/*.sdc)
FLOW = build/flow
LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF = $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
           $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF)/fakeram_256x64.lef
STAGE_SCRIPTS = flow/common.tcl flow/checks.tcl

.PHONY: synth floorplan grid place equivalence early check-floorplan test-flow test-model study sim bench mutants report picture router ci FORCE

# A stage is redone when the content of its inputs changes, not their dates. Each stage's inputs are hashed into a
# .sum file, which is rewritten only when the hash differs, and the stage depends on that file alone.
define inputs_sum
	@mkdir -p $$(readlink -m $(@D))
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

$(FLOW)/synth.sum: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(inputs_sum)
$(FLOW)/size.sum: $(FLOW)/synth/dottyback.v flow/size_floorplan.py FORCE
	$(inputs_sum)
$(FLOW)/grid_size.sum: $(FLOW)/size.tcl flow/size_grid.py FORCE
	$(inputs_sum)
$(FLOW)/setup.sum: $(FLOW)/synth/dottyback.v $(SDC) flow/setup.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/floorplan.sum: $(FLOW)/setup.odb $(FLOW)/size.tcl flow/floorplan.tcl flow/scan.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/grid.sum: $(FLOW)/floorplan.odb $(FLOW)/grid_size.tcl flow/grid.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/place.sum: $(FLOW)/grid.odb $(SDC) flow/place.tcl flow/pins.tcl flow/scan.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)

# Synthesis
synth: $(FLOW)/synth/dottyback.v

$(FLOW)/synth/dottyback.v: $(FLOW)/synth.sum
	mkdir -p $$(readlink -m $(FLOW)/synth)
	$(SYNTHESIS) $(FLOW)/synth constraints/func.sdc $(RTL) 2>&1 | tee $(FLOW)/synth/synth.log

# Sizes of the die and of the power grid
$(FLOW)/size.tcl: $(FLOW)/size.sum
	python3 flow/size_floorplan.py $(FLOW)/synth/dottyback.v $@ $(CELL_LEF)

$(FLOW)/grid_size.tcl: $(FLOW)/grid_size.sum
	python3 flow/size_grid.py $(FLOW)/size.tcl $@ | tee $(FLOW)/grid_size.txt

# Layout stages, each from the database of the one before
$(FLOW)/setup.odb: $(FLOW)/setup.sum
	$(ROUTER) flow/setup.tcl 2>&1 | tee $(FLOW)/setup.log

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sum
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(FLOW)/floorplan.log

$(FLOW)/grid.odb: $(FLOW)/grid.sum
	$(ROUTER) flow/grid.tcl 2>&1 | tee $(FLOW)/grid.log

$(FLOW)/place.odb: $(FLOW)/place.sum
	$(ROUTER) flow/place.tcl 2>&1 | tee $(FLOW)/place.log

floorplan: $(FLOW)/floorplan.odb
grid: $(FLOW)/grid.odb
place: $(FLOW)/place.odb

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW)/place.odb
	$(EQUIVALENCE_JOB) $(FLOW)/place.v $(FLOW)/synth/hints $(FLOW)/equivalence $(RTL)
	cd $$(realpath $(FLOW)/equivalence) && $(EQUIVALENCE)

# Constraints and taps of the placed design
early: $(FLOW)/place.odb
	signoff run signoff/dottyback.toml --early $(FLOW)/place.def --out build/signoff/dottyback.early

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW)/place.odb
	python3 flow/check_floorplan.py $(FLOW)/place.def $(FLOW)/scan_chains.tsv $(FLOW)/size.tcl

# Checks that the flow and the floorplan check stop on faults
test-flow: $(FLOW)/place.odb
	python3 tests/test_check_floorplan.py
	python3 tests/test_flow_checks.py

# Reference model, cycle model and case files
test-model:
	python3 -m pytest -q model

# Precision study, which sets the default iteration count and diagonal floor
study:
	python3 model/study.py --jobs 4 --out build/model/study.txt

# Testbench runs in the four-state simulator, and one with a faulty memory that must fail
sim:
	python3 tests/run_bench.py --simulator "$(SIMULATOR)" --out build/sim

# Design description, testbench and mutants on the RTL
bench:
	signoff run signoff/dottyback.toml --only lock,design,bench --out build/signoff/dottyback.bench

mutants:
	signoff run signoff/dottyback.toml --only mutants --out build/signoff/dottyback.mutants

# Timing, hold, area and threshold mix of the placed design
report: $(FLOW)/place.odb
	STAGE=place $(ROUTER) flow/report.tcl 2>&1 | tee $(FLOW)/place_report.txt

# Picture of the placed layout, drawn by OpenROAD's viewer
picture: $(FLOW)/place.odb
	STAGE=place IMAGE=doc/img/place.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl

# Run any OpenROAD Tcl script in the router, for tests
router:
	$(ROUTER) $(SCRIPT)

ci: test-model bench mutants place equivalence early check-floorplan test-flow

FORCE:

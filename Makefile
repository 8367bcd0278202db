# Dottyback-SLNR

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL = $(sort $(wildcard rtl/*.sv))
SDC = $(filter-out constraints/handoff.sdc,$(wildcard constraints/*.sdc))
FLOW = build/flow
HANDOFF = build/handoff
LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF = $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
           $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF)/fakeram_256x64.lef
STAGE_SCRIPTS = flow/common.tcl flow/checks.tcl

.PHONY: signoff-paths timer-correlation test-correlate base-check synth synth-measure floorplan grid place cts grt route eco final gds bumps signoff clock-report gate-scan gate-mbist control-x test-gate-checks reset-audit reset-one-edge test-reset-audit handoff final-layout test-final-layout test-handoff-checks test-tap-checks test-scan-order readback test-handoff-readback workload-power test-workload-power own-checks equivalence early check-floorplan test-flow test-model study sim lanes count-runs sim-mbist reset-runs reset-runs-netlist test-reset-runs-netlist test-reset-runs issue-trace bench mutants report picture router ci FORCE reset-runs-overwrite test-reset-runs-overwrite recover final-equivalence eco-metal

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
$(FLOW)/place.sum: $(FLOW)/grid.odb $(SDC) flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl flow/spares.tsv $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/cts.sum: $(FLOW)/place.odb $(SDC) flow/cts.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/grt.sum: $(FLOW)/cts.odb $(SDC) flow/grt.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/route.sum: $(FLOW)/grt.odb flow/route.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/eco.sum: $(FLOW)/route.odb $(SDC) flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/recover.sum: $(FLOW)/eco.odb $(SDC) flow/recover.tcl flow/spares.tsv $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)
$(FLOW)/final.sum: $(FLOW)/recover.odb $(SDC) flow/final.tcl $(STAGE_SCRIPTS) FORCE
	$(inputs_sum)

# Synthesis
synth: $(FLOW)/synth/dottyback.v

$(FLOW)/synth/dottyback.v: $(FLOW)/synth.sum
	mkdir -p $$(readlink -m $(FLOW)/synth)
	$(SYNTHESIS) $(FLOW)/synth constraints/func.sdc $(RTL) 2>&1 | tee $(FLOW)/synth/synth.log

# Measurement builds of the sequencer against release 1.0 at the core clock's period: cells by module, by function
# (in a copy that keeps the nets at the borders of the request generator and the resolver) and in copies that step
# each context once, step the first context alone or place every wave at lane 0. Beside them, the worst paths of one
# try at the core clock. The copies are written under build/measure and never into rtl/. The builds measure release
# 1.2's RTL (commit a9d4ded), release 1.0's where they end in -1.0, and this tree's in core-1.3.
MEASURE = build/measure
MEASURE_OLD = $(MEASURE)/release-1.0/rtl
MEASURE_12 = $(MEASURE)/release-1.2/rtl
# Period of the core clock in the functional constraints
MEASURE_PERIOD = 1017.2
MEASURE_BUILDS = flow hier fixed clock fixed-1.0 core core-flat core-1.0 marked marked-1.0 fixed_order first_only \
                 plain_fit core-1.3

$(MEASURE)/flow/dottyback.v: MEASURE_KIND = flat
$(MEASURE)/hier/dottyback.v: MEASURE_KIND = hier
$(MEASURE)/fixed/dottyback.v $(MEASURE)/fixed-1.0/dottyback.v: MEASURE_KIND = fixed
$(MEASURE)/clock/dottyback.v: MEASURE_KIND = clock
$(MEASURE)/core-flat/dottyback.v: MEASURE_KIND = flat:$(MEASURE_PERIOD)
MEASURE_KIND = hier:$(MEASURE_PERIOD)

$(MEASURE)/marked/dottyback.v $(MEASURE)/marked-1.0/dottyback.v: MEASURE_VARIANT = marked
$(MEASURE)/fixed_order/dottyback.v: MEASURE_VARIANT = fixed_order
$(MEASURE)/first_only/dottyback.v: MEASURE_VARIANT = first_only
$(MEASURE)/plain_fit/dottyback.v: MEASURE_VARIANT = plain_fit

MEASURE_SOURCE = $(MEASURE_12)
$(MEASURE)/%-1.0/dottyback.v: MEASURE_SOURCE = $(MEASURE_OLD)
$(MEASURE)/core-1.3/dottyback.v: MEASURE_SOURCE = rtl

# Release 1.0's RTL
$(MEASURE_OLD):
	mkdir -p $(@D)
	git archive aa0485d rtl | tar -x -C $(@D)

# Release 1.2's RTL
$(MEASURE_12):
	mkdir -p $(@D)
	git archive a9d4ded rtl | tar -x -C $(@D)

# Build, with a copy of the sequencer in the place of its source where the build names one
$(MEASURE)/%/dottyback.v: tools/synth_measure.tcl flow/measure_variants.py $(RTL) $(SDC) | $(MEASURE_OLD) $(MEASURE_12)
	mkdir -p $(@D)
	$(if $(MEASURE_VARIANT),python3 flow/measure_variants.py $(MEASURE_VARIANT) $(MEASURE_SOURCE)/seq_ctrl.sv $(@D)/seq_ctrl.sv)
	start=$$(date +%s) && \
	$(SYNTHESIS_MEASURE) $(@D) constraints/func.sdc $(MEASURE_KIND) \
	    $$(ls $(MEASURE_SOURCE)/*.sv $(if $(MEASURE_VARIANT),| sed 's|.*/seq_ctrl.sv$$|$(@D)/seq_ctrl.sv|')) \
	    2>&1 | tee $(@D)/synth.log && \
	echo "$* took $$(( $$(date +%s) - start )) s" | tee $(@D)/wall.txt

$(MEASURE)/summary.txt: $(MEASURE_BUILDS:%=$(MEASURE)/%/dottyback.v) flow/measure_cells.py
	{ echo "Builds"; \
	  python3 flow/measure_cells.py builds $(MEASURE_BUILDS:%=$(MEASURE)/%); \
	  cat $(MEASURE_BUILDS:%=$(MEASURE)/%/wall.txt); \
	  echo; echo "Cells by module, release 1.0 against release 1.2"; \
	  python3 flow/measure_cells.py modules $(MEASURE)/core-1.0/cells.rpt $(MEASURE)/core/cells.rpt; \
	  echo; echo "Cells by module, release 1.2 against this tree"; \
	  python3 flow/measure_cells.py modules $(MEASURE)/core/cells.rpt $(MEASURE)/core-1.3/cells.rpt; \
	  echo; echo "Sequencer by function, release 1.0"; \
	  python3 flow/measure_cells.py functions $(MEASURE)/marked-1.0/dottyback.v; \
	  echo; echo "Sequencer by function, release 1.2"; \
	  python3 flow/measure_cells.py functions $(MEASURE)/marked/dottyback.v --detail; \
	  echo; echo "Worst endpoints of one try at the core clock"; \
	  python3 flow/measure_cells.py paths $(MEASURE)/fixed/timing.rpt; \
	  echo; echo "Worst paths by register pair"; \
	  python3 flow/measure_cells.py paths $(MEASURE)/fixed/timing.rpt --distinct; } 2>&1 | tee $@

synth-measure: $(MEASURE)/summary.txt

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

$(FLOW)/cts.odb: $(FLOW)/cts.sum
	$(ROUTER) flow/cts.tcl 2>&1 | tee $(FLOW)/cts.log

$(FLOW)/grt.odb: $(FLOW)/grt.sum
	$(ROUTER) flow/grt.tcl 2>&1 | tee $(FLOW)/grt.log

$(FLOW)/route.odb: $(FLOW)/route.sum
	$(ROUTER) flow/route.tcl 2>&1 | tee $(FLOW)/route.log

$(FLOW)/eco.odb: $(FLOW)/eco.sum
	$(ROUTER) flow/eco.tcl 2>&1 | tee $(FLOW)/eco.log

$(FLOW)/recover.odb: $(FLOW)/recover.sum
	$(ROUTER) flow/recover.tcl 2>&1 | tee $(FLOW)/recover.log

$(FLOW)/final.odb: $(FLOW)/final.sum
	$(ROUTER) flow/final.tcl 2>&1 | tee $(FLOW)/final.log

# GDS, streamed by KLayout with the platform's layer map
PYTHON_EXE ?= python3
$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $@

floorplan: $(FLOW)/floorplan.odb
grid: $(FLOW)/grid.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
recover: $(FLOW)/recover.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# The layout that the views, the own checks and the sign-off judge
LAYOUT = $(FLOW)
LAYOUT_CONFIG = dottyback
LAYOUT_DESIGN = design.json

# The rebuilt final DEF against the SHA-256 of release 1.6's, which the next metal-only ECO starts from
base-check: $(FLOW)/final.odb
	sha256sum -c eco/release-1.6.sha256

# Metal-only ECO on the released layout, which must equal release 1.6's: ECO_EDITS names a Tcl file of netlist
# edits that take spares (flow/eco_metal.tcl), and the stage writes into build/eco
ECO = build/eco
ECO_EDITS ?=

eco-metal: $(FLOW)/final.odb flow/eco_metal.tcl
	sha256sum -c eco/release-1.6.sha256
	mkdir -p $(ECO)
	ECO_DIR=$(ECO) ECO_EDITS=$(ECO_EDITS) $(ROUTER) flow/eco_metal.tcl 2>&1 | tee $(ECO)/eco.log

# Equivalence of the final netlist with the RTL
final-equivalence: $(FLOW)/final.odb
	$(EQUIVALENCE_JOB) $(FLOW)/final.v $(FLOW)/synth/hints $(FLOW)/final_equivalence $(RTL)
	cd $$(realpath $(FLOW)/final_equivalence) && $(EQUIVALENCE)

# Bump feed points for the sign-off's drop analysis, from the grid stage; make bumps renews the committed copy
$(FLOW)/bumps.toml: $(FLOW)/grid.odb
	{ echo "# Generated by make bumps from the grid stage (flow/grid.tcl); do not edit"; \
	  echo "[power]"; cat $(FLOW)/bump_sources.toml; } > $@

bumps: $(FLOW)/bumps.toml
	cp $< signoff/bumps.toml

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

# Weights of the lane-count cases in builds at LANES 3, 4 and 5, with a check that every second round of a solve
# row reads its result slots unchanged; about a minute at four jobs
lanes:
	python3 tests/lanes_runs.py --simulator "$(SIMULATOR)" --out build/lanes --jobs 4

# Counter events in the four-state simulator: one beat that discards two packets, the short count across its top, and
# CLEAR_COUNTS swept across the count of each kind of event; about 20 s
count-runs:
	python3 tests/count_runs.py --simulator "$(SIMULATOR)" --out build/count_runs

# MBIST_RUN left while the hold waits for a stalled weight packet, and status captures that meet rst_n, in the
# four-state simulator; about 20 s
sim-mbist:
	python3 tests/mbist_runs.py --simulator "$(SIMULATOR)" --out build/sim_mbist

# Core resets of 2 to 8 clk edges from random starts and in mid-run, in Verilator; outside CI, about 75 s
reset-runs:
	python3 tests/reset_runs.py --out build/reset_runs --jobs 4

# Core resets of one and two clk edges on the final netlist in the four-state simulator, from an unknown start, with
# the bench's reset checks on the netlist's flops: the start, and one pulse of each window with a diagonal request
# in flight; about a minute. A copy of the netlist whose crossbar diag_valid copies the sequencer's request with no
# reset, as in release 1.3, must fail every run.
NETLIST = $(LAYOUT)/final.v

reset-runs-netlist:
	python3 tests/reset_runs.py --netlist $(NETLIST) --simulator "$(SIMULATOR_NETLIST)" --lengths 1,2 \
	    --out build/reset_runs_netlist --jobs 4

test-reset-runs-netlist:
	mkdir -p build/reset_runs_netlist_spoiled
	python3 tests/spoil_reset.py $(NETLIST) 'u_xbar.diag_valid$$' 'u_seq.take_diag[3]$$' \
	    build/reset_runs_netlist_spoiled/final.v
	python3 tests/reset_runs.py --netlist build/reset_runs_netlist_spoiled/final.v --simulator "$(SIMULATOR_NETLIST)" \
	    --lengths 1,2 --expect-failure --out build/reset_runs_netlist_spoiled --jobs 4

# Checks that the reset runs stop on a patch that they can't read or apply, and fail a run whose rst_n count
# is wrong
test-reset-runs:
	python3 tests/test_reset_runs.py

# Core resets of 2 to 8 clk edges and the four-state runs on a copy of the RTL whose sequencer overwrites each of its
# registers without a reset of its own on every cycle of the core's reset, from a seed of each run; then a trace of
# two seeds in both simulators. The count is the plan's table of the sequencer's registers without reset. Outside CI,
# about two minutes at four jobs.
OVERWRITE = build/overwrite
OVERWRITE_REGISTERS = 129

reset-runs-overwrite:
	python3 tests/overwrite_copy.py --out $(OVERWRITE) --expect $(OVERWRITE_REGISTERS)
	failed=0; \
	python3 tests/reset_runs.py --rtl $(OVERWRITE)/rtl --out $(OVERWRITE)/reset_runs --jobs 4 || failed=1; \
	python3 tests/run_bench.py --simulator "$(SIMULATOR)" --rtl $(OVERWRITE)/rtl --seed-plusarg overwrite_seed \
	    --out $(OVERWRITE)/sim || failed=1; \
	python3 tests/overwrite_trace.py --bench $(OVERWRITE)/reset_runs/obj/bench --files $(OVERWRITE)/sim/files.f \
	    --simulator "$(SIMULATOR)" --out $(OVERWRITE)/trace || failed=1; \
	exit $$failed

# Checks that the overwrite copy stops on a source that it can't read, and that a copy which also overwrites the
# sequencer's state, with its reset taken out, fails the reset and four-state runs; about 90 s
test-reset-runs-overwrite:
	python3 tests/test_overwrite_copy.py --simulator "$(SIMULATOR)" --out build/test_overwrite --jobs 4

# Issue state of every cycle of every four-state run, against the sequencer before the rework of its issue logic
# (commit 3cdb1ed, the schedule of release 1.2); outside CI, about a minute at five jobs. It passes at commit 7d11f72.
# From release 1.6 a solve row holds its result slot three cycles longer, and release 1.2 fails full_scale_tb, so
# most runs differ.
TRACE_BASE = build/trace/base
issue-trace:
	rm -rf $(TRACE_BASE) && mkdir -p $(TRACE_BASE)
	git archive 3cdb1ed rtl | tar -x -C $(TRACE_BASE)
	python3 tests/trace_compare.py --simulator "$(SIMULATOR)" --rtl-a $(TRACE_BASE)/rtl --rtl-b rtl --out build/trace --jobs 5

# Design description, testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/dottyback.toml --only lock,design,bench,coverage --out build/signoff/dottyback.bench

mutants:
	signoff run signoff/dottyback.toml --only mutants --out build/signoff/dottyback.mutants

# Timing, hold, area and threshold mix of the placed design
report: $(FLOW)/place.odb
	STAGE=place $(ROUTER) flow/report.tcl 2>&1 | tee $(FLOW)/place_report.txt

# Pictures of the placed and the routed layout, drawn by OpenROAD's viewer. The routed one carries a detail of the
# area PICTURE_DETAIL (um), enlarged over the empty notch, where the rows and cells can be told apart, and a frame
# round each spare cluster.
PICTURE_DETAIL = 20 35 35 45

picture: $(FLOW)/place.odb $(LAYOUT)/final.odb $(HANDOFF)/dottyback_spares.tsv flow/picture.tcl flow/inset.py
	mkdir -p build/pictures
	STAGE=place RESOLUTION=0.25 IMAGE=doc/img/place.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl
	STAGE=final DEF=$(LAYOUT)/final.def VIEW=overview RESOLUTION=0.3 IMAGE=build/pictures/overview.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/picture.tcl
	STAGE=final DEF=$(LAYOUT)/final.def VIEW=detail AREA="$(PICTURE_DETAIL)" RESOLUTION=0.0375 IMAGE=build/pictures/detail.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl
	python3 flow/inset.py build/pictures/overview.png build/pictures/detail.png doc/img/layout.png --resolution 0.3 \
	    --height 176.04 --area $(PICTURE_DETAIL) --at 462 14 --spares $(HANDOFF)/dottyback_spares.tsv

# Clock insertion delay and skew per branch and at the port registers, one corner a session
$(LAYOUT)/clock_report_%.txt: $(LAYOUT)/final.odb flow/clock_report.tcl flow/common.tcl
	CORNER=$* MODE=func LAYOUT_DIR=$(LAYOUT) $(ROUTER) flow/clock_report.tcl 2>&1 | tee $(LAYOUT)/clock_report_$*.log
	sed -n '/^clock arrival/,$$p' $(LAYOUT)/clock_report_$*.log > $@

clock-report: $(LAYOUT)/clock_report_SS.txt $(LAYOUT)/clock_report_FF.txt

# Scan shift through every chain of the final netlist
gate-scan: $(HANDOFF)/dottyback_scan_chains.tsv
	python3 checks/scan_shift.py $(LAYOUT)/final.v $(HANDOFF)/dottyback_scan_chains.tsv --simulator "$(SIMULATOR_NETLIST)" --out build/gate/scan

# MBIST through the TAP on the final netlist, with good memories and with each macro failing in turn; the status
# word of each run is a hand-off view
gate-mbist: $(HANDOFF)/dottyback_mbist_status.tsv

# Control outputs after reset from an unknown start, on the RTL and on the final netlist
control-x:
	python3 checks/control_x.py --rtl --design $(LAYOUT_DESIGN) --simulator "$(SIMULATOR)" --out build/gate/control_x
	python3 checks/control_x.py $(LAYOUT)/final.v --simulator "$(SIMULATOR_NETLIST)" --out build/gate/control_x

# Checks that the gate-level checks fail on bad inputs
test-gate-checks:
	python3 tests/test_gate_checks.py $(LAYOUT)/final.v $(FLOW)/scan_chains.tsv --simulator "$(SIMULATOR_NETLIST)" --out build/gate/tests

# Flip-flops that a held reset leaves unknown, by three-valued simulation of the final netlist; about 10 s.
# RESET_NETLIST picks another netlist, and RESET_CHECK names a file of registers that must have a reset.
RESET_NETLIST = $(LAYOUT)/final.v
RESET_CHECK = eco/control_registers.txt

reset-audit:
	python3 checks/reset_audit.py $(RESET_NETLIST) --out build/reset_audit $(if $(RESET_CHECK),--check $(RESET_CHECK))

# Flip-flops that one reset edge defines and a later edge leaves unknown, and unknown outputs, with every reset
# released after that edge and the inputs idle for RESET_EDGES edges; about 30 s. The register reset is held alone
# for RESET_REGISTER_EDGES reg_clk edges first, as the power-up sequence of the integration notes holds it, so that
# the configuration has cleared before the core's one reset edge.
RESET_EDGES = 30
RESET_REGISTER_EDGES = 6

reset-one-edge:
	python3 checks/reset_audit.py $(RESET_NETLIST) --out build/reset_one_edge --one-edge $(RESET_EDGES) \
	    --register-reset $(RESET_REGISTER_EDGES)

# Checks that the reset audit stops on spoiled copies of the netlist and the Liberty; about a minute
test-reset-audit:
	python3 tests/test_reset_audit.py $(RESET_NETLIST) --out build/reset_audit/tests

# Outline, utilization, threshold mix and scan chains of the routed design
final-layout:
	python3 checks/final_layout.py $(LAYOUT)/final.def $(FLOW)/size.tcl --chains $(FLOW)/scan_chains.tsv

# Checks that the final layout check stops on faults
test-final-layout:
	python3 tests/test_final_layout.py $(LAYOUT)/final.def $(FLOW)/size.tcl $(FLOW)/scan_chains.tsv build/final_layout

# Hand-off views of the routed layout: one router session for each corner and for each mode
HANDOFF_CORNERS = SS FF
HANDOFF_MODES = func shift capture mbist
HANDOFF_VIEWS = $(HANDOFF)/dottyback.gds $(HANDOFF)/dottyback.v $(HANDOFF)/dottyback.lef \
                $(HANDOFF_CORNERS:%=$(HANDOFF)/dottyback_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/dottyback_%.spef) \
                $(HANDOFF_MODES:%=$(HANDOFF)/dottyback_%.sdc) \
                $(HANDOFF)/dottyback_scan_chains.tsv $(HANDOFF)/dottyback_scan_chains.rst \
                $(HANDOFF)/dottyback_tap.tsv $(HANDOFF)/dottyback_tap.rst \
                $(HANDOFF)/dottyback_mbist_status.tsv $(HANDOFF)/dottyback_mbist_status.rst \
                $(HANDOFF)/dottyback_spares.tsv
HANDOFF_INPUTS = $(LAYOUT)/final.odb flow/handoff.tcl flow/common.tcl constraints/dottyback.sdc
HANDOFF_ROUTER = DATABASE=$(LAYOUT)/final.odb PARASITICS=$(HANDOFF)/dottyback_SS.spef SIZE=$(FLOW)/size.tcl \
                 HANDOFF_DIR=$(HANDOFF) $(ROUTER) flow/handoff.tcl

# Parasitics of the views: the sign-off command's own extraction of the final layout, from the folder of a sign-off
# run (make signoff, or signoff run --only timing with SIGNOFF_PARASITICS set to its parasitics folder). The router's
# extractor gives about 9% more capacitance with the same rules, and the block then read 10 ps less setup slack.
SIGNOFF_PARASITICS = build/signoff/$(LAYOUT_CONFIG)/parasitics

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "handoff: $@ is missing; run the sign-off command's timing on the final layout first"; exit 1

$(HANDOFF)/dottyback_%.spef: $(SIGNOFF_PARASITICS)/%.spef $(LAYOUT)/final.def
	@test $< -nt $(LAYOUT)/final.def || { echo "handoff: $< is older than the layout"; exit 1; }
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dottyback.lef $(HANDOFF)/dottyback_SS.lib &: $(HANDOFF_INPUTS) constraints/handoff.sdc $(HANDOFF)/dottyback_SS.spef
	mkdir -p $(HANDOFF)/logs
	CORNER=SS $(HANDOFF_ROUTER) 2>&1 | tee $(HANDOFF)/logs/SS.log

$(HANDOFF)/dottyback_FF.lib: $(HANDOFF_INPUTS) constraints/handoff.sdc $(HANDOFF)/dottyback_FF.spef
	mkdir -p $(HANDOFF)/logs
	CORNER=FF $(HANDOFF_ROUTER) 2>&1 | tee $(HANDOFF)/logs/FF.log

$(HANDOFF)/dottyback_%.sdc: constraints/%.sdc $(HANDOFF_INPUTS) $(HANDOFF)/dottyback_SS.spef
	mkdir -p $(HANDOFF)/logs
	MODE=$* $(HANDOFF_ROUTER) 2>&1 | tee $(HANDOFF)/logs/$*.log

$(HANDOFF)/dottyback.gds: $(LAYOUT)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dottyback.v: $(LAYOUT)/final.odb
	mkdir -p $(HANDOFF)
	cp $(LAYOUT)/final.v $@

# Scan chain order traced through the routed netlist, then held to the stitching list and the interface document
$(HANDOFF)/dottyback_scan_chains.tsv $(LAYOUT)/scan_order_summary.tsv &: $(LAYOUT)/final.odb $(FLOW)/size.tcl \
        flow/scan_order.tcl flow/common.tcl
	mkdir -p $(HANDOFF)/logs
	DATABASE=$(LAYOUT)/final.odb SIZE=$(FLOW)/size.tcl CHAIN_ORDER=$(HANDOFF)/dottyback_scan_chains.tsv \
	    CHAIN_SUMMARY=$(LAYOUT)/scan_order_summary.tsv $(ROUTER) flow/scan_order.tcl 2>&1 | tee $(HANDOFF)/logs/scan_order.log

$(HANDOFF)/dottyback_scan_chains.rst: $(HANDOFF)/dottyback_scan_chains.tsv $(LAYOUT)/scan_order_summary.tsv \
        $(FLOW)/scan_chains.tsv checks/scan_order.py doc/interface.rst $(RTL)
	python3 checks/scan_order.py $(HANDOFF)/dottyback_scan_chains.tsv $(LAYOUT)/scan_order_summary.tsv \
	    --stitched $(FLOW)/scan_chains.tsv --interface doc/interface.rst --rtl rtl --rst $@

# Checks that the scan order check stops on spoiled copies of the trace
test-scan-order: $(HANDOFF)/dottyback_scan_chains.tsv $(LAYOUT)/scan_order_summary.tsv
	python3 tests/test_scan_order.py $(HANDOFF)/dottyback_scan_chains.tsv $(LAYOUT)/scan_order_summary.tsv \
	    $(FLOW)/scan_chains.tsv --out build/scan_order/tests

# TAP instructions measured on the final netlist, and the MBIST status bits, both held to the interface document
$(HANDOFF)/dottyback_tap.tsv $(HANDOFF)/dottyback_tap.rst &: $(LAYOUT)/final.odb rtl/jtag_tap.sv doc/interface.rst \
        tb/tap_probe_tb.sv checks/tap_probe.py checks/tap_table.py checks/gatelib.py
	mkdir -p $(HANDOFF)
	python3 checks/tap_probe.py $(LAYOUT)/final.v --simulator "$(SIMULATOR_NETLIST)" --rtl rtl/jtag_tap.sv \
	    --interface doc/interface.rst --out build/gate/tap --tsv $(HANDOFF)/dottyback_tap.tsv --rst $(HANDOFF)/dottyback_tap.rst

$(HANDOFF)/dottyback_mbist_status.tsv $(HANDOFF)/dottyback_mbist_status.rst &: $(LAYOUT)/final.odb doc/interface.rst \
        tb/mbist_tap_tb.sv tb/fakeram_256x64.sv checks/mbist_tap.py checks/tap_table.py checks/gatelib.py
	mkdir -p $(HANDOFF)
	python3 checks/mbist_tap.py $(LAYOUT)/final.v --simulator "$(SIMULATOR_NETLIST)" --out build/gate/mbist \
	    --status-table $(HANDOFF)/dottyback_mbist_status.tsv $(HANDOFF)/dottyback_mbist_status.rst

# Checks that the TAP and MBIST tables stop on a spoiled interface document or log
test-tap-checks: $(HANDOFF)/dottyback_tap.tsv $(HANDOFF)/dottyback_mbist_status.tsv
	python3 tests/test_tap_checks.py --probe-log build/gate/tap/tap_probe.log --mbist-logs build/gate/mbist

handoff: $(HANDOFF_VIEWS) checks/handoff_manifest.py
	python3 checks/handoff_manifest.py $(HANDOFF)/manifest.tsv $(HANDOFF_VIEWS)

# Hand-off views read back in fresh sessions of the router and the timer, as chip integration reads them: a top with
# one instance of the block, and the block itself in every mode and corner
TIMER = sta -no_splash -exit

readback: $(HANDOFF_VIEWS) flow/readback.tcl checks/handoff_readback.py
	python3 checks/handoff_readback.py --router "$(ROUTER)" --timer "$(TIMER)" --views $(HANDOFF) \
	    --spef-ss $(HANDOFF)/dottyback_SS.spef --spef-ff $(HANDOFF)/dottyback_FF.spef --out build/readback

# Checks that the read-back stops on spoiled views
test-handoff-readback: $(HANDOFF_VIEWS) flow/readback.tcl checks/handoff_readback.py
	python3 tests/test_handoff_readback.py --router "$(ROUTER)" --timer "$(TIMER)" --views $(HANDOFF) \
	    --out build/readback_test

# Power of both workloads on the final netlist, and the static drop at 1.25 times the worse
workload-power:
	python3 checks/workload_power.py --simulator "$(SIMULATOR_NETLIST)" --router "$(ROUTER)" --netlist $(LAYOUT)/final.v \
	    --odb $(LAYOUT)/final.odb --spef $(LAYOUT)/final.spef --out build/power

# Checks that the power check stops on spoiled bump files, on the activity of the last workload-power run
test-workload-power: build/power/activity.json
	python3 tests/test_workload_power.py --router "$(ROUTER)" --netlist $(LAYOUT)/final.v --odb $(LAYOUT)/final.odb \
	    --spef $(LAYOUT)/final.spef --activity build/power --out build/power/tests

# Checks that the TAP table and the hand-off manifest stop on faults
test-handoff-checks:
	python3 tests/test_handoff_checks.py

# Spare cell clusters: the mix, the ties and open outputs, and every register within reach of a full cluster
.PHONY: spares spares-placed pin-hashes test-spares test-pin-hashes
SPARE_REACH = 40

spares: $(HANDOFF)/dottyback_spares.tsv

$(HANDOFF)/dottyback_spares.tsv: $(LAYOUT)/final.odb flow/spares.tsv checks/spares.py
	mkdir -p $(HANDOFF)
	python3 checks/spares.py $(LAYOUT)/final.def $(CELL_LEF) --mix flow/spares.tsv --reach $(SPARE_REACH) \
	    --list $@

spares-placed: $(FLOW)/place.odb
	mkdir -p build/spares
	python3 checks/spares.py $(FLOW)/place.def $(CELL_LEF) --mix flow/spares.tsv --reach $(SPARE_REACH) \
	    --list build/spares/place_spares.tsv

test-spares:
	python3 tests/test_spares.py $(CELL_LEF) --out build/spares/tests

# Pins, pin order and outline of the abstract and the final DEF against release 1.6's
pin-hashes: $(HANDOFF)/dottyback.lef
	python3 checks/pin_hashes.py $(HANDOFF)/dottyback.lef $(LAYOUT)/final.def --hashes eco/release-1.6-pins.sha256

test-pin-hashes:
	python3 tests/test_pin_hashes.py --out build/pin_hashes/tests

# The project's own checks of the routed layout, each run even when another fails
OWN_CHECKS = base-check final-equivalence gate-scan gate-mbist control-x reset-audit reset-one-edge final-layout \
             workload-power clock-report handoff spares pin-hashes timer-correlation \
             test-gate-checks test-reset-audit test-final-layout test-workload-power test-handoff-checks \
             test-tap-checks test-scan-order readback test-handoff-readback reset-runs-netlist test-reset-runs-netlist \
             test-spares test-pin-hashes test-correlate

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# Full sign-off of the routed layout in every mode, then the project's own checks; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff: $(LAYOUT)/final.gds $(FLOW)/bumps.toml
	status=0; signoff run signoff/$(LAYOUT_CONFIG).toml $(SIGNOFF_FLAGS) --out build/signoff/$(LAYOUT_CONFIG) || status=1; \
	$(MAKE) own-checks || status=1; $(MAKE) signoff-paths || status=1; exit $$status

# The ten worst setup and five worst hold endpoints of the sign-off run over every mode and corner, with the logic
# depth of each path from the router's timer on the run's own parasitics
SIGNOFF_RUN = build/signoff/$(LAYOUT_CONFIG)

signoff-paths:
	python3 flow/path_table.py $(SIGNOFF_RUN) --layout $(LAYOUT) --router "$(ROUTER)" --out build/paths

# Slack of the 200 worst setup (SS) and hold (FF) endpoints of a sign-off run in the func and shift modes, from the
# router's timer on the layout's own extraction and on the run's parasitics, one session per mode, corner and
# parasitics; about half a minute at four sessions
CORRELATION_LAYOUT = $(LAYOUT)
CORRELATION_RUN = $(SIGNOFF_RUN)

timer-correlation:
	python3 flow/correlate.py $(CORRELATION_RUN) --layout $(CORRELATION_LAYOUT) --router "$(ROUTER)" --jobs 4 \
	    --out build/correlation

# Checks that the correlation stops on a missing or spoiled sign-off table and on unmatched endpoints
test-correlate:
	python3 tests/test_correlate.py --out build/correlation/tests

# Run any OpenROAD Tcl script in the router, for tests
router:
	$(ROUTER) $(SCRIPT)

ci: test-model test-reset-runs sim lanes count-runs sim-mbist bench mutants place equivalence early check-floorplan spares-placed test-flow \
    test-handoff-checks test-spares test-pin-hashes test-correlate

FORCE:

# Sarnen-ME build

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS := 4

# sources
RTL := rtl/sme_pkg.sv $(filter-out rtl/sme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SDC := $(sort $(wildcard flow/constraints/*.sdc))
SIGNOFF := signoff/sarnen_me.toml

# build folders
FLOW := build/flow
export FLOW_DIR = $(abspath $(FLOW))
STAMPS := build/stamps
SYNTH := build/synth
VIEWS := build/views

.PHONY: all lint cases bench bench-z-scan synth synth-units floorplan pdn place cts grt route clock_eco eco finish views \
        check-floorplan check-floorplan-bad check-scan check-scan-bad check-slvt check-slvt-bad check-xprop check-xprop-bad check-mutant-equivalence check-mutant-equivalence-bad \
        check-clocks check-clocks-bad ci signoff clean FORCE

all: finish

# RTL checks
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps flow/lint.vlt \
	  --top-module sarnen_me $(addprefix -v ,$(KIT_MODELS)) $(addprefix -v ,$(SRAM_MODELS)) $(RTL)
	@echo "lint clean"

cases:
	python3 model/gen_cases.py

bench:
	python3 scripts/run_bench.py --out build/bench $(addprefix --kit ,$(KIT_MODELS)) --threads $(THREADS)

# The workload test on the z_scan case: the workload's sixteen blocks in z-scan order, each
# on a load. It fails on its cycles a block, a listed miss that CI does not run.
bench-z-scan:
	python3 scripts/run_bench.py --out build/bench_z_scan $(addprefix --kit ,$(KIT_MODELS)) --threads $(THREADS) \
	  --plusargs "+test=workload +case=z_scan"

# Rewrite a stamp only when the hash of its inputs changes. The checkout is laid anew each
# session, so file dates say nothing and every stage waits on its stamp alone.
define stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
ORFS_RESULTS := $(SYNTH)/results/asap7/sarnen_me/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/synth/config.mk WORK_HOME=$(CURDIR)/$(SYNTH) NUM_CORES=$(THREADS) \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) 'DONT_USE_CELLS=$$(SCAN_DONT_USE_CELLS)'

$(STAMPS)/synth.sha: $(RTL) $(SDC) flow/synth/config.mk FORCE
	$(call stamp,yosys -V; openroad -version)

$(FLOW)/1_synth.odb: $(STAMPS)/synth.sha
	rm -rf $(SYNTH)/results $(SYNTH)/objects $(SYNTH)/logs $(SYNTH)/reports
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_synth.v
	mkdir -p $(FLOW)
	cp $(ORFS_RESULTS)/1_synth.v $(FLOW)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW)/1_synth.odb
	python3 scripts/synth_report.py $(SYNTH)/reports/asap7/sarnen_me/base/synth_stat.txt

# Count cells per unit in a second, hierarchical run. The flat run above is the one the flow uses.
synth-units: $(STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(CURDIR)/$(SYNTH)/results/asap7/sarnen_me/units/1_2_yosys.v
	python3 scripts/synth_report.py $(SYNTH)/reports/asap7/sarnen_me/units/synth_stat.txt

# physical stages
STAGES := floorplan pdn place cts grt route clock_eco eco finish
STAGE_SCRIPTS := $(addprefix flow/scripts/,$(addsuffix .tcl,$(STAGES)))

# Helpers that the stage scripts source. Name each one here, so that a change to a script
# that no stage reads (an ECO, say) leaves the stages as they are.
SHARED_SCRIPTS := $(addprefix flow/scripts/,setup.tcl stage.tcl stage_procs.tcl pins.tcl supplies.tcl scan_chains.tcl routing_layers.tcl)

define stage
$(STAMPS)/$(1).sha: $(FLOW)/$(2) flow/scripts/$(1).tcl $$(SHARED_SCRIPTS) $(addprefix flow/scripts/,$(4)) $(SDC) FORCE
	$$(call stamp,openroad -version)

$(FLOW)/$(3): $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW)/logs
	openroad -threads $(THREADS) -exit flow/scripts/$(1).tcl 2>&1 | tee $(FLOW)/logs/$(1).log
	@test -f $$@ || { echo "$(1): $$@ was not written"; exit 1; }
	@touch $$@

$(1): $(FLOW)/$(3)
endef

$(eval $(call stage,floorplan,1_synth.odb,2_floorplan.odb))
$(eval $(call stage,pdn,2_floorplan.odb,3_pdn.odb))
$(eval $(call stage,place,3_pdn.odb,4_place.odb,spares.tcl))
$(eval $(call stage,cts,4_place.odb,5_cts.odb,clock_reach.tcl))
$(eval $(call stage,grt,5_cts.odb,5_grt.odb,hold_buffers.tcl scan_order.tcl))
$(eval $(call stage,route,5_grt.odb,6_route.odb))
$(eval $(call stage,clock_eco,6_route.odb,6_clock.odb,routed_stage.tcl clock_reach.tcl))
$(eval $(call stage,eco,6_clock.odb,6_eco.odb,routed_stage.tcl))
$(eval $(call stage,finish,6_eco.odb,7_final.odb,routed_stage.tcl stream_gds.tcl))

# side outputs of the place and finish stages
$(FLOW)/4_gpl.odb: $(FLOW)/4_place.odb ;
$(FLOW)/7_final.gds: $(FLOW)/7_final.odb ;

# Global placement alone, for CI. The place stage's own script runs and stops once it has
# written 4_gpl.odb, so make place still does the full stage.
.PHONY: global-place
global-place: $(STAMPS)/place.sha
	@mkdir -p $(FLOW)/logs
	rm -f $(FLOW)/4_gpl.odb
	openroad -threads $(THREADS) -exit flow/scripts/global_place.tcl 2>&1 | tee $(FLOW)/logs/global_place.log
	@test -f $(FLOW)/4_gpl.odb || { echo "global-place: $(FLOW)/4_gpl.odb was not written"; exit 1; }

# Hand-off views, each in a session of its own. A timing model's session loads its corner
# alone, because a session with several corners mixes their timing. The constraint
# sessions read every corner's parasitics, so they come last.
VIEW_SESSIONS := gds layout SS TT FF func shift

$(STAMPS)/views.sha: $(FLOW)/7_final.odb flow/views/write_views.tcl flow/scripts/stream_gds.tcl $(SDC) FORCE
	$(call stamp,openroad -version; klayout -v)

$(VIEWS)/sarnen_me.gds: $(STAMPS)/views.sha
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for view in $(VIEW_SESSIONS); do \
	  VIEW=$$view VIEWS_DIR=$(VIEWS) openroad -threads $(THREADS) -exit flow/views/write_views.tcl \
	    > $(VIEWS)/logs/$$view.log 2>&1 || { tail -n 20 $(VIEWS)/logs/$$view.log; exit 1; }; \
	  grep -h '^views' $(VIEWS)/logs/$$view.log; \
	done

views: $(VIEWS)/sarnen_me.gds
	@ls $(VIEWS)

# Load every view in the tool that reads it, and show the check failing on a truncated LEF
.PHONY: check-views check-views-bad

check-views: views
	bash scripts/check_views.sh --views $(VIEWS) --out build/checks/views

check-views-bad: views
	rm -rf build/checks/views_bad
	mkdir -p build/checks/views_bad/input
	for file in $(VIEWS)/sarnen_me*; do ln -s $(abspath $$file) build/checks/views_bad/input/; done
	cp -f --remove-destination tests/cases/check_views/truncated.lef build/checks/views_bad/input/sarnen_me.lef
	if bash scripts/check_views.sh --views build/checks/views_bad/input --out build/checks/views_bad \
	  > build/checks/views_bad.log 2>&1; then \
	  cat build/checks/views_bad.log; echo "check-views-bad: the check passed a truncated LEF"; exit 1; \
	fi
	tail -n 3 build/checks/views_bad.log
	@echo "check-views-bad: the check failed on the truncated LEF, as it must"

# Floorplan and scan targets. The placement items are judged on the placed design and the
# chain items on the final one, because the global route stage orders the chains anew.
CHECK_FLOORPLAN := scripts/check_floorplan.tcl
CHECK_FLOORPLAN_CASES := tests/cases/check_floorplan

check-floorplan: $(FLOW)/4_place.odb $(FLOW)/7_final.odb
	@mkdir -p $(FLOW)/logs
	status=0; \
	ITEMS=placement ODB=$(FLOW)/4_place.odb FLOORPLAN_ODB=$(FLOW)/2_floorplan.odb \
	  openroad -threads $(THREADS) -exit $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW)/logs/check_floorplan.log || status=1; \
	ITEMS=chains ODB=$(FLOW)/7_final.odb \
	  openroad -threads $(THREADS) -exit $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW)/logs/check_floorplan_chains.log || status=1; \
	exit $$status

# Show the check failing on two broken copies: the placed design with one macro flipped, one
# flop in the keep-out, the die stretched and one clock gate hung behind another, and the
# final design with a reset-delay flop at the end of one chain, two flops of different leaf
# clock nets swapped in another, the inverter spares around one register removed and one
# revision strap's partner moved away
check-floorplan-bad: $(FLOW)/4_place.odb $(FLOW)/7_final.odb
	@mkdir -p $(FLOW)/logs
	ODB=$(FLOW)/4_place.odb OUT=$(FLOW)/check_floorplan_bad.odb \
	  openroad -threads $(THREADS) -exit $(CHECK_FLOORPLAN_CASES)/break_floorplan.tcl
	if ITEMS=placement ODB=$(FLOW)/check_floorplan_bad.odb FLOORPLAN_ODB=$(FLOW)/2_floorplan.odb \
	  openroad -threads $(THREADS) -exit $(CHECK_FLOORPLAN) > $(FLOW)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; \
	fi
	grep -E "MISS|FLOORPLAN" $(FLOW)/logs/check_floorplan_bad.log
	grep -q "MISS  .* behind another gate" $(FLOW)/logs/check_floorplan_bad.log \
	  || { echo "check-floorplan-bad: no miss for the clock gate hung behind another"; exit 1; }
	ODB=$(FLOW)/7_final.odb OUT=$(FLOW)/check_chains_bad.odb \
	  openroad -threads $(THREADS) -exit $(CHECK_FLOORPLAN_CASES)/break_chains.tcl
	if ITEMS=chains ODB=$(FLOW)/check_chains_bad.odb \
	  openroad -threads $(THREADS) -exit $(CHECK_FLOORPLAN) > $(FLOW)/logs/check_chains_bad.log 2>&1; then \
	  cat $(FLOW)/logs/check_chains_bad.log; echo "check-floorplan-bad: the check passed broken chains"; exit 1; \
	fi
	grep -E "MISS|FLOORPLAN" $(FLOW)/logs/check_chains_bad.log
	grep -q "MISS  chain .* a reset-delay flop or synchronizer" $(FLOW)/logs/check_chains_bad.log \
	  || { echo "check-floorplan-bad: no miss for the chain that ends on a reset-delay flop"; exit 1; }
	grep -q "MISS  .* out of tree order" $(FLOW)/logs/check_chains_bad.log \
	  || { echo "check-floorplan-bad: no miss for the chain with a leaf run split"; exit 1; }
	grep -q "MISS  .* beyond 20 um of a spare" $(FLOW)/logs/check_chains_bad.log \
	  || { echo "check-floorplan-bad: no miss for the register without a spare inverter nearby"; exit 1; }
	grep -q "MISS  revision straps: 3 apart" $(FLOW)/logs/check_chains_bad.log \
	  || { echo "check-floorplan-bad: no miss for the strap moved off its partner"; exit 1; }
	@echo "check-floorplan-bad: the check failed on both broken copies, as it must"

# the project's own checks on the final netlist
FINAL_NETLIST := $(VIEWS)/sarnen_me.v

check-scan: views
	bash scripts/check_scan.sh $(FINAL_NETLIST)

# Show the scan check failing on a netlist with one chain cut
check-scan-bad:
	mkdir -p build/checks
	bash scripts/check_scan.sh --top scan_pair --out build/checks/scan_good tests/cases/check_scan/scan_pair.v
	if bash scripts/check_scan.sh --top scan_pair --out build/checks/scan_bad \
	  tests/cases/check_scan/scan_pair_broken.v > build/checks/scan_bad.log 2>&1; then \
	  cat build/checks/scan_bad.log; echo "check-scan-bad: the check passed a broken chain"; exit 1; \
	fi
	tail -n 3 build/checks/scan_bad.log
	@echo "check-scan-bad: the check failed on the broken chain, as it must"

check-slvt: views
	python3 scripts/check_slvt.py $(FINAL_NETLIST)

# Show the SLVT check failing on a netlist with half its cells SLVT
check-slvt-bad:
	python3 scripts/check_slvt.py tests/cases/check_slvt/slvt_within.v
	if python3 scripts/check_slvt.py tests/cases/check_slvt/slvt_over.v; then \
	  echo "check-slvt-bad: the check passed an SLVT share above 25%"; exit 1; \
	fi
	@echo "check-slvt-bad: the check failed on the bad netlist, as it must"

check-xprop:
	bash scripts/check_xprop.sh

# Show the four-state check failing on a result queue whose outputs are never reset
check-xprop-bad:
	mkdir -p build/checks
	if bash scripts/check_xprop.sh --replace tests/cases/check_xprop/sme_result_queue.sv \
	  --out build/checks/xprop_bad > build/checks/xprop_bad.log 2>&1; then \
	  cat build/checks/xprop_bad.log; echo "check-xprop-bad: the check passed a broken design"; exit 1; \
	fi
	tail -n 2 build/checks/xprop_bad.log
	@echo "check-xprop-bad: the check failed on the broken design, as it must"

# Prove that mutant 11 of the sign-off draw changes no output of its filter
MUTANT_CASES := tests/cases/mutant_equivalence
MUTANT_PROOF := yosys -q -c scripts/check_mutant_equivalence.tcl

check-mutant-equivalence:
	@mkdir -p build/checks
	PATCH=$(MUTANT_CASES)/mutant_11.patch OUT=build/checks/mutant_equivalence $(MUTANT_PROOF)

# Show the proof failing on the same inversion moved to bit 8, the lowest bit that reaches result
check-mutant-equivalence-bad:
	@mkdir -p build/checks
	if PATCH=$(MUTANT_CASES)/mutant_11_bit8.patch OUT=build/checks/mutant_equivalence_bad $(MUTANT_PROOF) \
	  > build/checks/mutant_equivalence_bad.log 2>&1; then \
	  cat build/checks/mutant_equivalence_bad.log; echo "check-mutant-equivalence-bad: the proof passed an observable mutant"; exit 1; \
	fi
	cat build/checks/mutant_equivalence_bad.log
	grep -q '^MUTANT OBSERVABLE' build/checks/mutant_equivalence_bad.log \
	  || { echo "check-mutant-equivalence-bad: the proof stopped before its verdict"; exit 1; }
	@echo "check-mutant-equivalence-bad: the proof failed on the mutant at bit 8, as it must"

# Judge the tree at SS, TT and FF. CLOCKS_ODB may name another finished database.
CLOCKS_ODB ?= $(FLOW)/7_final.odb

check-clocks: $(CLOCKS_ODB)
	@mkdir -p build/checks
	ODB=$(CLOCKS_ODB) SDC=flow/constraints/sarnen_me_func.sdc \
	  openroad -threads $(THREADS) -exit scripts/check_clocks.tcl 2>&1 | tee build/checks/clocks.log

# Show the clock check failing on the same tree judged against limits that no tree meets
check-clocks-bad: $(CLOCKS_ODB)
	@mkdir -p build/checks
	if LIMITS=tests/cases/check_clocks/tight_limits.tcl ODB=$(CLOCKS_ODB) SDC=flow/constraints/sarnen_me_func.sdc \
	  openroad -threads $(THREADS) -exit scripts/check_clocks.tcl > build/checks/clocks_bad.log 2>&1; then \
	  cat build/checks/clocks_bad.log; echo "check-clocks-bad: the check passed limits that no tree meets"; exit 1; \
	fi
	grep -E "MISS|CLOCKS" build/checks/clocks_bad.log
	for corner in slow typical fast; do \
	  grep -q "MISS  clk $$corner " build/checks/clocks_bad.log \
	    || { echo "check-clocks-bad: no miss at the $$corner corner"; exit 1; }; \
	done
	@echo "check-clocks-bad: the check failed on the tight limits at every corner, as it must"

# The hold-cell floor counter on its cases: seven checks excerpted from the clock tree
# stage's database of run m11 give 11 cells, and a line cut short must stop it.
.PHONY: hold-floor-cases
hold-floor-cases:
	mkdir -p build
	python3 scripts/hold_floor.py --checks tests/cases/hold_floor/checks.txt \
	  --cells flow/scripts/hold_buffers.tcl | tee build/hold_floor_cases.log
	grep -q '^hold_floor: floor 11 cells on 7 endpoints$$' build/hold_floor_cases.log \
	  || { echo "hold-floor-cases: the counter did not give 11 cells on 7 endpoints"; exit 1; }
	if python3 scripts/hold_floor.py --checks tests/cases/hold_floor/truncated.txt \
	  --cells flow/scripts/hold_buffers.tcl > build/hold_floor_bad.log 2>&1; then \
	  cat build/hold_floor_bad.log; echo "hold-floor-cases: the counter read a line cut short"; exit 1; \
	fi
	cat build/hold_floor_bad.log
	@echo "hold-floor-cases: the counter stopped on the line cut short, as it must"

PROJECT_CHECKS := check-floorplan check-floorplan-bad check-scan check-slvt check-xprop check-mutant-equivalence check-clocks check-views

# Continuous integration, with the function checks beside the flow on threads of their own
CI_FUNCTION_JOBS ?= 4
CI_FLOW_THREADS ?= 10

ci:
	bash scripts/ci_steps.sh --function-jobs $(CI_FUNCTION_JOBS) --flow-threads $(CI_FLOW_THREADS)

# Build every stage from the sources, then run sign-off and every one of the project's own
# checks, so that one run lists all that is still open. Sign-off reads the finished database
# and the views are written beside it, so the views and the project's checks run at two
# threads while sign-off takes twelve. RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_CORES := 12
SIGNOFF_ARGS := -j $(SIGNOFF_CORES) $(if $(RECORD),--record)
SIGNOFF_LOG := build/signoff.log

signoff: $(FLOW)/7_final.odb
	status=0; \
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF) > $(SIGNOFF_LOG) 2>&1 & signoff_run=$$!; \
	$(MAKE) -k THREADS=2 $(PROJECT_CHECKS) || status=1; \
	wait $$signoff_run || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# Write the spare map from the final database, naming the run that built it
SPARE_MAP_RUN ?= unnamed

.PHONY: spare-map nearest-spares
spare-map: $(FLOW)/7_final.odb
	ODB=$(FLOW)/7_final.odb OUT=doc/spare_map.rst RUN=$(SPARE_MAP_RUN) openroad -threads 1 -exit scripts/spare_map.tcl

# List the unused spares nearest to the instance NEAR
nearest-spares: $(FLOW)/7_final.odb
	ODB=$(FLOW)/7_final.odb openroad -threads 1 -exit scripts/nearest_spares.tcl

# Metal-only fix drill. A copy with the fault of eco/drill/fault.patch is built through the
# whole flow, and its final database stands for the masks. A second copy carries the
# revision and test patches, and its synthesis is the reference of the fix. The fix stage
# then applies eco/drill/changes.txt to the faulty database, and the drill's own sign-off
# judges the result. Nothing of the drill is released, so make signoff and CI leave it out.
DRILL := build/drill
DRILL_BASE := $(DRILL)/base
DRILL_FIXED := $(DRILL)/fixed
DRILL_FIX := $(DRILL_FIXED)/build/fix
DRILL_THREADS ?= 6

.PHONY: drill-base drill-fixed drill-fix eco-drill
drill-base:
	mkdir -p $(DRILL_BASE)
	git archive HEAD | tar -x -C $(DRILL_BASE)
	patch -d $(DRILL_BASE) -p1 < eco/drill/fault.patch
	$(MAKE) -C $(DRILL_BASE) finish THREADS=$(DRILL_THREADS)

drill-fixed:
	mkdir -p $(DRILL_FIXED)
	git archive HEAD | tar -x -C $(DRILL_FIXED)
	patch -d $(DRILL_FIXED) -p1 < eco/drill/revision.patch
	patch -d $(DRILL_FIXED) -p1 < eco/drill/test.patch
	$(MAKE) -C $(DRILL_FIXED) synth THREADS=$(DRILL_THREADS)
	sed -e 's#"rtl/#"$(DRILL_FIXED)/rtl/#' -e 's#"tb/sarnen_me_tb.sv"#"$(DRILL_FIXED)/tb/sarnen_me_tb.sv"#' \
	  design.json > $(DRILL)/design.json

drill-fix: drill-base drill-fixed
	@mkdir -p $(DRILL_FIX)
	FIX_BASE=$(abspath $(DRILL_BASE))/build/flow/7_final.odb FIX_CHANGES=eco/drill/changes.txt \
	  FIX_DIR=$(abspath $(DRILL_FIX)) openroad -threads $(DRILL_THREADS) -exit flow/scripts/metal_fix.tcl \
	  2>&1 | tee $(DRILL_FIX)/metal_fix.log
	@test -f $(DRILL_FIX)/8_fix.gds || { echo "drill-fix: no GDS was written"; exit 1; }

# Show the bench failing on the faulty copy, then sign off the fixed layout
eco-drill: drill-fix
	if $(MAKE) -C $(DRILL_BASE) bench THREADS=$(DRILL_THREADS) > $(DRILL)/bench_faulty.log 2>&1; then \
	  tail -n 5 $(DRILL)/bench_faulty.log; echo "eco-drill: the bench passed the faulty copy"; exit 1; \
	fi
	grep -h "BENCH FAIL" $(DRILL_BASE)/build/bench/*.log | head -n 3
	signoff run $(SIGNOFF_ARGS) eco/drill/sarnen_me_drill.toml

clean:
	rm -rf $(FLOW) $(STAMPS) $(SYNTH) $(VIEWS) build/bench build/ci

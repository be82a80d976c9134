TOP := pleat_umq
THREADS := 4
ROUTE_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# a Python with the klayout module, for the placement picture
PYTHON_EXE ?= $(PYTHON)
comma := ,
space := $(eval) $(eval)

include tools/tools.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)
BUILD ?= build/flow
BUILD_DIR := $(abspath $(BUILD))
SYNTH_DIR := $(BUILD_DIR)/synth
RESULTS := $(BUILD_DIR)/results/asap7/$(TOP)/base
REPORTS := $(BUILD_DIR)/reports/asap7/$(TOP)/base
NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) WORK_HOME=$(BUILD_DIR) \
    SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS)
# the netlist is made here, so the flow must not remake its copies
FLOW_KEEP := -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.DEFAULT_GOAL := all

.PHONY: all views views-base views-eco views-commit-base views-commit-eco pictures signoff synth floorplan place cts route finish eco export timing flow-check ci-flow equivalence early check-floorplan check-floorplan-bad macro-wires clean

synth:
	rm -rf $(SYNTH_DIR) $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/$(TOP)_func.sdc,$(RTL_FILES))
	$(PYTHON) scripts/cell_count.py $(NETLIST) > $(SYNTH_DIR)/cells_by_module.txt
	$(PYTHON) scripts/area_report.py $(NETLIST) $(SYNTH_LIBS) > $(SYNTH_DIR)/area.txt
	$(FLOW) synth

floorplan:
	$(FLOW) $(FLOW_KEEP) floorplan

place: floorplan
	$(FLOW) $(FLOW_KEEP) place

cts: place
	$(FLOW) $(FLOW_KEEP) cts

route: cts
	$(FLOW) $(FLOW_KEEP) NUM_CORES=$(ROUTE_THREADS) route

finish: route
	$(FLOW) $(FLOW_KEEP) finish

EXPORT_STAGE ?= 3_place
export:
	cd $(RESULTS) && RESULTS_DIR=$(RESULTS) EXPORT_STAGE=$(EXPORT_STAGE) $(call pnr_script,$(CURDIR)/flow/export.tcl) > $(BUILD_DIR)/export.log 2>&1

timing:
	RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) REPORT_STAGE=3_place REPORT_SDC=constraints/$(TOP)_func.sdc \
	    $(call pnr_script,$(CURDIR)/flow/report_timing.tcl) > $(BUILD_DIR)/timing_place.log 2>&1
	grep -A3 '^tns\|^wns' $(BUILD_DIR)/timing_place.log | head -8

flow-check:
	for mode in func shift; do \
	    RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) CHECK_SDC=constraints/$(TOP)_$$mode.sdc \
	        $(call pnr_script,$(CURDIR)/flow/check_flow.tcl) > $(BUILD_DIR)/flow_check_$$mode.log 2>&1 || exit 1; \
	    grep '^FAIL\|^flow check' $(BUILD_DIR)/flow_check_$$mode.log; \
	    ! grep -q '^FAIL' $(BUILD_DIR)/flow_check_$$mode.log || exit 1; \
	done

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS)/2_1_floorplan.def \
	    --placed $(RESULTS)/3_place.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending

# the check must reject a floorplan whose log bank 2 is turned
check-floorplan-bad:
	sed -f tests/cases/turned_macro.sed $(RESULTS)/3_place.def > $(BUILD_DIR)/turned_macro.def
	! $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS)/2_1_floorplan.def \
	    --placed $(BUILD_DIR)/turned_macro.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(BUILD_DIR)/turned_macro.log
	grep '^FAIL macro orientation: turned: u_bank2.u_log_ram.u_macro R180' $(BUILD_DIR)/turned_macro.log

ci-flow: synth place export flow-check check-floorplan check-floorplan-bad

equivalence:
	rm -rf $(BUILD_DIR)/equivalence
	mkdir -p $(BUILD_DIR)/equivalence/reference $(BUILD_DIR)/equivalence/netlist
	$(call reference,$(BUILD_DIR)/equivalence/reference/$(TOP).v,$(RTL_FILES))
	$(PYTHON) scripts/strip_port.py scan_out < $(RESULTS)/3_place.v > $(BUILD_DIR)/equivalence/netlist/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(BUILD_DIR)/equivalence/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIV_JOB) > $(BUILD_DIR)/equivalence/job.yaml
	$(call equivalence,$(realpath $(BUILD_DIR))/equivalence)

early:
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(RESULTS)/3_place.def --out build/signoff/$(TOP).early

# wire length and delay from the driving units to the bank SRAM pins, placed and routed
WIRES = WIRES_SDC=constraints/$(TOP)_func.sdc FLOW_HOME=$(FLOW_HOME)
macro-wires:
	WIRES_STAGE=placed WIRES_DB=$(RESULTS)/3_place.odb $(WIRES) \
	    $(call pnr_script,$(CURDIR)/flow/macro_wires.tcl) > $(REPORTS)/macro_wires_placed.log 2>&1
	WIRES_STAGE=routed WIRES_DB=$(RESULTS)/6_final.odb WIRES_SPEF=$(REPORTS)/macro_wires.spef $(WIRES) \
	    $(call pnr_script,$(CURDIR)/flow/macro_wires.tcl) > $(REPORTS)/macro_wires_routed.log 2>&1
	for stage in placed routed; do \
	    echo "== $$stage"; grep -E '^(wires|cells|nets|block) ' $(REPORTS)/macro_wires_$$stage.log; \
	done

clean:
	rm -rf $(BUILD_DIR)

# Both ECOs extract with sign-off's extractor and via resistances, whose
# hold at the SRAM inputs reads about 4 ps under the router's own extraction.
EXTRACT = openroad -no_splash -threads 1 -exit $(CURDIR)/flow/extract.tcl

# hold buffers at the SRAM pins on the routed block, then the GDS again
# The flow's finish step is kept as 6_final_pre_eco.* and the stage always
# starts from it, so a second run adds no buffers on top of the first.
LOGS := $(BUILD_DIR)/logs/asap7/$(TOP)/base
ECO_LOG := $(BUILD_DIR)/eco.log
ECO = ECO_DB=$(RESULTS)/6_final_pre_eco.odb ECO_RESULTS=$(RESULTS) ECO_REPORTS=$(REPORTS) \
    ECO_SDC=constraints/$(TOP)_flow.sdc ECO_HOLD_MARGIN=11 ECO_ROUNDS=4 ECO_BUFFER=BUFx2_ASAP7_75t_R \
    ECO_EXTRACT="$(EXTRACT)" FLOW_HOME=$(FLOW_HOME)

eco: finish
	$(MAKE) --no-print-directory $(ECO_LOG)

$(ECO_LOG): $(LOGS)/6_report.log flow/eco_hold.tcl flow/route_markers.tcl flow/extract.tcl
	if [ ! $(RESULTS)/6_final_pre_eco.odb -nt $(LOGS)/6_report.log ]; then \
	    for kind in odb def v gds; do cp $(RESULTS)/6_final.$$kind $(RESULTS)/6_final_pre_eco.$$kind; done; \
	fi
	$(ECO) $(call pnr_script,flow/eco_hold.tcl) > $@.part 2>&1
	$(FLOW) $(FLOW_KEEP) do-gds > $(BUILD_DIR)/eco_gds.log 2>&1
	grep '^eco' $@.part
	mv $@.part $@

# ECO revision on the routed block of the base revision
# It starts from the base revision's 6_final after make eco, and leaves the
# base build as it is. Round 1 only moves the result pins and is routed and
# extracted, so that round 2 repairs on extracted wires. The last round is
# finished by the flow as its own variant, so its GDS is merged the way the
# base one is.
ECO_DIR := build/eco
ECO_START := $(RESULTS)/6_final
ECO_ROUNDS := 3
ECO_RESULTS := $(BUILD_DIR)/results/asap7/$(TOP)/eco
ECO_FINAL := $(ECO_DIR)/round$(ECO_ROUNDS)
ECO_ROUND = ECO_OUT=$(abspath $(ECO_DIR)) ECO_SDC=eco/$(TOP)_eco_flow.sdc ECO_EXTRACT="$(EXTRACT)" FLOW_HOME=$(FLOW_HOME)
ECO_TIMING = TIMING_REPORTS=$(ECO_DIR)/reports FLOW_HOME=$(FLOW_HOME)
ECO_DERATES = DERATE_DB=$(ECO_FINAL).odb DERATE_SPEF=$(ECO_FINAL).spef DERATE_SDC=eco/$(TOP)_eco_func.sdc \
    DERATE_REPORTS=$(ECO_DIR)/reports FLOW_HOME=$(FLOW_HOME)

.PHONY: eco-revision eco-derates eco-derates-bad
eco-revision: $(ECO_START).odb $(ECO_START).spef
	rm -rf $(ECO_DIR) $(ECO_RESULTS)
	mkdir -p $(ECO_DIR)/reports $(ECO_RESULTS)
	db=$(ECO_START).odb; spef=$(ECO_START).spef; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(ECO_ROUND) ECO_ROUND=$$round ECO_DB=$$db ECO_SPEF=$$spef \
	        $(call pnr_script,eco/eco_round.tcl) > $(ECO_DIR)/round$$round.log 2>&1 || exit 1; \
	    grep '^eco' $(ECO_DIR)/round$$round.log; \
	    db=$(ECO_DIR)/round$$round.odb; spef=$(ECO_DIR)/round$$round.spef; \
	    for mode in func shift; do \
	        $(ECO_TIMING) TIMING_DB=$$db TIMING_SPEF=$$spef TIMING_SDC=eco/$(TOP)_eco_$$mode.sdc \
	            TIMING_LABEL=round$${round}_$$mode TIMING_SDC_OUT=$(ECO_DIR)/$(TOP)_$$mode.sdc \
	            $(call pnr_script,eco/eco_timing.tcl) > $(ECO_DIR)/round$${round}_timing_$$mode.log 2>&1 || exit 1; \
	        grep '^eco timing' $(ECO_DIR)/round$${round}_timing_$$mode.log; \
	    done; \
	done
	cp $(ECO_FINAL).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_FINAL).sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW) $(FLOW_KEEP) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1
	for kind in odb def v gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/$(TOP).$$kind; done
	$(MAKE) --no-print-directory eco-derates

# the derates on the worst setup path at SS, the worst hold path at FF and
# the worst setup path from an SRAM
eco-derates:
	for path in setup hold sram; do \
	    $(ECO_DERATES) DERATE_PATH=$$path $(call pnr_script,eco/derate_evidence.tcl) > $(ECO_DIR)/derates_$$path.log 2>&1 \
	        || { tail -n 3 $(ECO_DIR)/derates_$$path.log; exit 1; }; \
	    grep '^derate .*:' $(ECO_DIR)/derates_$$path.log; \
	done

# the derate tables must fail on constraints whose derates are all 1.0
eco-derates-bad:
	! $(ECO_DERATES) DERATE_SDC=tests/cases/no_derates.sdc DERATE_PATH=setup \
	    $(call pnr_script,eco/derate_evidence.tcl) > $(ECO_DIR)/no_derates.log 2>&1
	grep 'setup_ss: .* arcs off their derate' $(ECO_DIR)/no_derates.log


# hand-off views of each revision, from its routed database and its
# constraints by mode, into a folder of its own
REVISIONS := base eco
VIEW_MODES := func shift
HANDOFF ?= build/handoff
ROUTED_base := $(RESULTS)
ROUTED_eco = $(ECO_RESULTS)
SDC_base_func := constraints/$(TOP)_func.sdc
SDC_base_shift := constraints/$(TOP)_shift.sdc
SDC_eco_func ?= eco/$(TOP)_eco_func.sdc
SDC_eco_shift ?= eco/$(TOP)_eco_shift.sdc
VIEW = VIEW_DB=$(abspath $(ROUTED_$*))/6_final.odb VIEW_DIR=$(abspath $(HANDOFF)/$*) VIEW_TOP=$(TOP) FLOW_HOME=$(FLOW_HOME)
VIEW_LOGS = $(HANDOFF)/$*/logs

all: views

views: eco
	$(MAKE) --no-print-directory views-base

# The timing views are written from the functional constraints, each in a
# session with its own corner only. The SPEF is written once, in the layout
# session, because the kit's extraction rules have a single corner.
$(addprefix views-,$(REVISIONS)): views-%:
	for file in $(addprefix $(ROUTED_$*)/6_final.,odb def v gds) $(foreach mode,$(VIEW_MODES),$(SDC_$*_$(mode))); do \
	    [ -f $$file ] || { echo "views-$*: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$*
	mkdir -p $(VIEW_LOGS)
	cp $(ROUTED_$*)/6_final.gds $(HANDOFF)/$*/$(TOP).gds
	cp $(ROUTED_$*)/6_final.v $(HANDOFF)/$*/$(TOP).v
	for corner in slow typical fast; do \
	    $(VIEW) VIEW_KIND=timing VIEW_CORNER=$$corner VIEW_SDC=$(SDC_$*_func) \
	        $(call pnr_script,flow/views.tcl) > $(VIEW_LOGS)/timing_$$corner.log 2>&1 || exit 1; \
	done
	$(VIEW) VIEW_KIND=layout VIEW_CORNER=slow VIEW_SDC=$(SDC_$*_func) \
	    $(call pnr_script,flow/views.tcl) > $(VIEW_LOGS)/layout.log 2>&1
	$(foreach mode,$(VIEW_MODES),\
	    $(VIEW) VIEW_KIND=constraints VIEW_CORNER=slow VIEW_MODE=$(mode) VIEW_SDC=$(SDC_$*_$(mode)) \
	        $(call pnr_script,flow/views.tcl) > $(VIEW_LOGS)/constraints_$(mode).log 2>&1 &&) true
	$(PYTHON) scripts/pin_order.py $(ROUTED_$*)/6_final.def -o $(HANDOFF)/$*/$(TOP).pins
	$(call unstamp,$(HANDOFF)/$*/$(TOP).lef $(HANDOFF)/$*/$(TOP)_*.lib $(HANDOFF)/$*/$(TOP)_*.sdc)
	ls $(HANDOFF)/$*

# the committed views of a revision, rebuilt from its routed database and
# compared with build/handoff by [[rebuilt]] in its sign-off configuration
COMMITTED ?= views
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(addprefix $(TOP)_,$(addsuffix .sdc,$(VIEW_MODES))) $(TOP).pins
$(addprefix views-commit-,$(REVISIONS)): views-commit-%: views-%
	mkdir -p $(COMMITTED)/$*
	cp $(addprefix $(HANDOFF)/$*/,$(COMMITTED_VIEWS)) $(COMMITTED)/$*/

# pictures of the routed layout and of its congestion, for the run records
PICTURES ?= $(BUILD_DIR)/pictures
PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/pictures.tcl
pictures:
	mkdir -p $(PICTURES)
	PICTURE_KIND=layout PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_FILE=$(abspath $(PICTURES))/layout.png \
	    $(PICTURE) > $(PICTURES)/layout.log 2>&1
	PICTURE_KIND=congestion PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_FILE=$(abspath $(PICTURES))/congestion.png \
	    PICTURE_MARKERS=$(REPORTS)/congestion.rpt $(PICTURE) > $(PICTURES)/congestion.log 2>&1
	$(PYTHON_EXE) scripts/placement_picture.py --def $(RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	    --out $(PICTURES)/placement.png

# both revisions from a clean build, then sign-off and the project's own
# checks on each; any failure fails the target, after every step has run.
# The two sign-off runs go side by side, at THREADS each.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := $(TOP) $(TOP)_eco
signoff:
	$(MAKE) clean
	rm -rf build/eco build/handoff
	$(MAKE) synth
	$(MAKE) views
	$(MAKE) eco-revision
	$(MAKE) views-eco
	mkdir -p build/signoff
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config \
	        > build/signoff/$$config.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "== $$config"; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff/$$config.log; \
	    tail -n 1 build/signoff/$$config.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) -k checks checks-bad || status=1; \
	$(MAKE) -k eco-checks eco-checks-bad eco-derates-bad || status=1; \
	exit $$status

.PHONY: test
test:
	scripts/run_tests.sh

-include scripts/checks.mk

# testbench in the simulator: every sign-off run and the splice run, then the long sequence wrap
BENCH_RUNS := workload latency order append compact pending full reset_core reset_csr backpressure registers random splice
BENCH_DIR := build/bench

.PHONY: bench bench-wrap bench-walkers splice-figures model
bench:
	mkdir -p $(BENCH_DIR)
	status=0; \
	for run in $(BENCH_RUNS); do \
	    $(call bench_run,$(BENCH_DIR)/$$run.log,+test=$$run) || status=1; \
	    echo "$$run: $$(tail -n 1 $(BENCH_DIR)/$$run.log)"; \
	    tail -n 1 $(BENCH_DIR)/$$run.log | grep -q '^BENCH PASS' || status=1; \
	done; \
	exit $$status

# the splicer under traffic: dropped claims and tombstones stepped, seeds 1 to 8
splice-figures:
	SIMULATE="$(SIM_EXE) sim" scripts/splice_figures.sh $(BENCH_DIR)/splice_figures

bench-wrap:
	mkdir -p $(BENCH_DIR)
	$(call bench_run,$(BENCH_DIR)/wrap.log,+test=wrap)
	tail -n 1 $(BENCH_DIR)/wrap.log | grep -q '^BENCH PASS'

# the workload run at other walker counts
BENCH_WALKERS := 8 16 24
bench-walkers:
	mkdir -p $(BENCH_DIR)
	status=0; \
	for walkers in $(BENCH_WALKERS); do \
	    log=$(BENCH_DIR)/workload_walkers$$walkers.log; \
	    $(call bench_run,$$log,+define+UMQ_WALKERS=$$walkers +test=workload) || status=1; \
	    echo "workload, $$walkers walkers: $$(tail -n 1 $$log)"; \
	    tail -n 1 $$log | grep -q '^BENCH PASS' || status=1; \
	done; \
	exit $$status

model:
	$(MAKE) -C model model

# proof that a pending link always has a valid link-table entry
.PHONY: proof-link-pending
proof-link-pending:
	mkdir -p build/formal
	cd tests/cases && sby -f link_pending.sby -d ../../build/formal/link_pending

CHECKS := $(BUILD_DIR)/checks
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_NETLIST := $(RESULTS)/6_final.v
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(CHECKS)/cells
SIM_FILES = $(wildcard $(SIM_CELLS)/*.v) sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/ICGx1_ASAP7_75t_R.v
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS)/2_1_floorplan.def \
    --lef-dir $(FLOW_HOME)/platforms/asap7/lef
CLOCK_CHECK = CHECK_SDC=constraints/$(TOP)_func.sdc CHECK_PARASITICS=extract FLOW_HOME=$(FLOW_HOME) \
    $(call pnr_script,scripts/check_clock_tree.tcl)

.PHONY: checks checks-bad check-layout check-clock check-vt check-scan check-reset check-wrap check-splice check-splice-bad \
    check-utilization-bad check-pins-bad check-layers-bad check-clock-bad check-vt-bad check-scan-bad check-reset-bad check-wrap-bad \
    eco-checks eco-checks-bad check-eco-layout check-eco-clock check-eco-pins-bad

checks: check-layout check-clock check-vt check-scan check-reset check-wrap check-splice

checks-bad: check-utilization-bad check-pins-bad check-layers-bad check-clock-bad check-vt-bad check-scan-bad check-reset-bad \
    check-wrap-bad check-splice-bad

$(CHECKS):
	mkdir -p $@

# outline, utilization, macros, pin sides and order, routing layers and chains of the routed layout
check-layout: | $(CHECKS)
	$(FLOORPLAN_CHECK) --placed $(FINAL_DEF) --pin-order $(CHECKS)/$(TOP).pins --pending signoff/pending \
	    | tee $(CHECKS)/layout.log
	! grep '^FAIL' $(CHECKS)/layout.log | grep -qv '(open, listed as '

check-clock: | $(CHECKS)
	CHECK_DB=$(FINAL_ODB) $(CLOCK_CHECK) > $(CHECKS)/clock.log 2>&1 || true
	grep '^sram\|^clock pins\|^earliest\|^latest\|clock insertion\|clock skew' $(CHECKS)/clock.log
	! grep -q '^FAIL' $(CHECKS)/clock.log

check-vt: | $(CHECKS)
	$(PYTHON) scripts/check_vt.py $(FINAL_DEF) | tee $(CHECKS)/vt.log

# the kit's models cover RVT only, so the LVT set is made from them
$(SIM_CELLS)/.done: | $(CHECKS)
	mkdir -p $(SIM_CELLS)
	for model in $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v)); do \
	    cp $$model $(SIM_CELLS)/; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SIM_CELLS)/$$(basename $$model | sed 's/RVT/LVT/'); \
	done
	touch $@

# a chain holds at most its clock's flops, so twice the flop count shifts every chain through
check-scan: $(SIM_CELLS)/.done
	cycles=$$(( $$(grep -c '^ *SDFH' $(FINAL_NETLIST)) * 2 + 64 )); \
	$(call simulate,$(CHECKS)/scan.log,scan_shift_tb,sim/scan_shift_tb.sv $(FINAL_NETLIST) $(SIM_FILES),+cycles=$$cycles) || true
	grep '^chain\|PASS\|FAIL' $(CHECKS)/scan.log
	grep -q '^PASS scan shift' $(CHECKS)/scan.log

check-reset: $(SIM_CELLS)/.done
	$(call simulate,$(CHECKS)/reset.log,reset_tb,sim/reset_tb.sv $(FINAL_NETLIST) $(SIM_FILES)) || true
	grep 'unknown\|PASS\|FAIL' $(CHECKS)/reset.log | head -8
	grep -q '^PASS reset' $(CHECKS)/reset.log

# the 20-bit sequence wrap, which is too long for the sign-off runs
WRAP_PLUSARGS ?=
check-wrap: | $(CHECKS)
	$(call bench_run,$(CHECKS)/wrap.log,+test=wrap $(WRAP_PLUSARGS)) || true
	grep '^CHECK R8-wrap\|R8-wrap failed\|^BENCH' $(CHECKS)/wrap.log
	tail -n 1 $(CHECKS)/wrap.log | grep -q '^BENCH PASS'

# the splice and workload runs at seeds 1 to 8, with no claim dropped at the claim queue
check-splice: | $(CHECKS)
	SIMULATE="$(SIM_EXE) sim" scripts/splice_figures.sh $(CHECKS)/splice > $(CHECKS)/splice.log; \
	    status=$$?; cat $(CHECKS)/splice.log; exit $$status

# each check must reject a bad input
check-utilization-bad: | $(CHECKS)
	awk -f tests/cases/wide_rows.awk $(RESULTS)/2_1_floorplan.def > $(CHECKS)/wide_rows.def
	! $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --floorplan $(CHECKS)/wide_rows.def \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --placed $(FINAL_DEF) > $(CHECKS)/wide_rows.log
	grep '^FAIL utilization' $(CHECKS)/wide_rows.log

check-pins-bad: | $(CHECKS)
	awk -f tests/cases/header_pin_east.awk $(FINAL_DEF) > $(CHECKS)/header_pin_east.def
	! $(FLOORPLAN_CHECK) --placed $(CHECKS)/header_pin_east.def > $(CHECKS)/header_pin_east.log
	grep '^FAIL pins header ingress' $(CHECKS)/header_pin_east.log
	awk -f tests/cases/scan_pins_swapped.awk $(FINAL_DEF) > $(CHECKS)/scan_pins_swapped.def
	! $(FLOORPLAN_CHECK) --placed $(CHECKS)/scan_pins_swapped.def > $(CHECKS)/scan_pins_swapped.log
	grep '^FAIL pin order' $(CHECKS)/scan_pins_swapped.log

check-layers-bad: | $(CHECKS)
	awk -f tests/cases/wire_on_m8.awk $(FINAL_DEF) > $(CHECKS)/wire_on_m8.def
	! $(FLOORPLAN_CHECK) --placed $(CHECKS)/wire_on_m8.def > $(CHECKS)/wire_on_m8.log
	grep '^FAIL routing layers' $(CHECKS)/wire_on_m8.log

check-clock-bad: | $(CHECKS)
	! CHECK_DB=$(FINAL_ODB) CHECK_EDIT=tests/cases/late_sram_clock.tcl $(CLOCK_CHECK) > $(CHECKS)/late_sram_clock.log 2>&1
	grep '^FAIL clock skew' $(CHECKS)/late_sram_clock.log

check-vt-bad: | $(CHECKS)
	sed -f tests/cases/all_slvt.sed $(FINAL_DEF) > $(CHECKS)/all_slvt.def
	! $(PYTHON) scripts/check_vt.py $(CHECKS)/all_slvt.def > $(CHECKS)/all_slvt.log
	grep '^FAIL slvt share' $(CHECKS)/all_slvt.log

check-scan-bad: $(SIM_CELLS)/.done
	sed -f tests/cases/scan_in_tied.sed $(FINAL_NETLIST) > $(CHECKS)/scan_in_tied.v
	cycles=$$(( $$(grep -c '^ *SDFH' $(FINAL_NETLIST)) * 2 + 64 )); \
	$(call simulate,$(CHECKS)/scan_in_tied.log,scan_shift_tb,sim/scan_shift_tb.sv $(CHECKS)/scan_in_tied.v $(SIM_FILES),+cycles=$$cycles) || true
	grep '^FAIL chain 3' $(CHECKS)/scan_in_tied.log

check-reset-bad: $(SIM_CELLS)/.done
	sed -f tests/cases/reset_cut.sed $(FINAL_NETLIST) > $(CHECKS)/reset_cut.v
	$(call simulate,$(CHECKS)/reset_cut.log,reset_tb,sim/reset_tb.sv $(CHECKS)/reset_cut.v $(SIM_FILES)) || true
	grep '^FAIL reset\|FAIL reset' $(CHECKS)/reset_cut.log

check-wrap-bad: | $(CHECKS)
	$(call bench_run,$(CHECKS)/wrap_wrong_key.log,+test=wrap +wrap_wrong_key) || true
	grep 'CHECK R8-wrap failed' $(CHECKS)/wrap_wrong_key.log
	tail -n 1 $(CHECKS)/wrap_wrong_key.log | grep -q '^BENCH FAIL'

# the ECO revision: result pins on the north edge, every other pin as frozen
ECO_CHECKS := $(abspath build/eco/checks)
ECO_DEF := build/eco/$(TOP).def
ECO_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --revision eco --frozen $(FINAL_DEF)

eco-checks: check-eco-layout check-eco-clock

eco-checks-bad: check-eco-pins-bad

$(ECO_CHECKS):
	mkdir -p $@

check-eco-layout: | $(ECO_CHECKS)
	$(ECO_FLOORPLAN_CHECK) --placed $(ECO_DEF) --pin-order $(ECO_CHECKS)/$(TOP).pins --pending signoff/pending \
	    | tee $(ECO_CHECKS)/layout.log
	! grep '^FAIL' $(ECO_CHECKS)/layout.log | grep -qv '(open, listed as '

check-eco-clock: | $(ECO_CHECKS)
	CHECK_DB=$(abspath build/eco/$(TOP).odb) CHECK_SDC=eco/$(TOP)_eco_func.sdc CHECK_PARASITICS=extract FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,scripts/check_clock_tree.tcl) > $(ECO_CHECKS)/clock.log 2>&1 || true
	grep '^sram\|^clock pins\|^earliest\|^latest\|clock insertion\|clock skew' $(ECO_CHECKS)/clock.log
	! grep -q '^FAIL' $(ECO_CHECKS)/clock.log

# the base layout given as the ECO revision, and result pins out of order
check-eco-pins-bad: | $(ECO_CHECKS)
	! $(ECO_FLOORPLAN_CHECK) --placed $(FINAL_DEF) > $(ECO_CHECKS)/base_as_eco.log
	grep '^FAIL pins match result' $(ECO_CHECKS)/base_as_eco.log
	grep '^FAIL result pin order' $(ECO_CHECKS)/base_as_eco.log
	awk -f tests/cases/result_pins_swapped.awk $(ECO_DEF) > $(ECO_CHECKS)/result_pins_swapped.def
	! $(ECO_FLOORPLAN_CHECK) --placed $(ECO_CHECKS)/result_pins_swapped.def > $(ECO_CHECKS)/result_pins_swapped.log
	grep '^FAIL result pin order: res_data\[1\] not east of res_data\[0\]' $(ECO_CHECKS)/result_pins_swapped.log

check-splice-bad: | $(CHECKS)
	! SIMULATE=false scripts/splice_figures.sh $(CHECKS)/splice_silent 1 > $(CHECKS)/splice_silent.log
	grep -q 'figures missing' $(CHECKS)/splice_silent.log

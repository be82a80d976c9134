# synthesis, place and route, equivalence
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
EQUIV_JOB := tools/eqcheck.yaml.in

# synthesis at the slow corner, LVT and RVT, macros' views last
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT,\
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib
# The fractional-drive cells (*xp*) are free here: the compound AOI and OAI
# forms exist only in them, and they take 12% off the cell area. The flow's
# repairs still size with whole-drive cells only.
SYNTH_DONT_USE := *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_SDC=$(2) $(SYNTH_EXE) tools/synth.tcl $(TOP) $(1) $(3) > $(1)/synth.log 2>&1

# $(call reference,OUT_FILE,SOURCES): the RTL as the equivalence reference, scan outputs off
reference = $(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out -o $(1) $(2) \
    > $(dir $(1))reference.log 2>&1

# $(call equivalence,JOB_DIR): runs inside the job's own folder
equivalence = cd $(1) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1

# the flow's steps run in the place and route tool
FLOW_TOOL_ARGS := OPENROAD_EXE=$(PNR_EXE)
pnr_script = $(PNR_EXE) -exit -threads $(THREADS) $(1)

# four-state simulation of a netlist with the kit's cell models, timing off
SIM_EXE := poppy
# $(call simulate,LOG,TOP,FILES,PLUSARGS)
simulate = $(SIM_EXE) sim --top $(2) -nospecify $(4) $(3) > $(1) 2>&1

# the testbench in the simulator, one run: $(call bench_run,LOG,PLUSARGS)
bench_run = $(SIM_EXE) sim -f tb/bench.f --timescale 1ns/1ps --top pleat_umq_tb --seed 1 $(2) > $(1) 2>&1

# The place and route tool puts its name and version on the first line of
# every view it writes. The line is taken off the hand-off views, so that a
# committed view equals a rebuild and names no tool.
# $(call unstamp,FILES)
unstamp = sed -i '1{/ generated-by: /d}' $(1)

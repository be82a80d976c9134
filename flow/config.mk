export DESIGN_NAME = pleat_umq
export DESIGN_NICKNAME = pleat_umq
export PLATFORM = asap7

# synthesis
# The netlist comes from the project's own synthesis step.
export SDC_FILE = $(PROJECT_DIR)/constraints/pleat_umq_flow.sdc
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
# The platform sets this list after the design does, so override holds it.
# Scan flops and clock gates stay free for sizing, DFFHQx4 has no scan twin.
# The fractional-drive cells stay free as in synthesis, because several
# compound cells have no other drive to be sized to.
override export DONT_USE_CELLS = *x1p*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.48
export FLOORPLAN_ASPECT = 1.8
# core width and height that 48% gave on the netlist of the RTL freeze
export FLOORPLAN_CORE_SIZE = 240.138 133.92
export FLOORPLAN_MARGIN = 2.16
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_CHANNEL = 20
export MACRO_STACK_GAP = 0.096
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Fences that hold each bank controller below its channel cost setup and left
# router violations, so the controllers are left to the placer.
export BANK_REGIONS ?= 0
export BANK_REGION_HEIGHT = 24
export BANK_REGION_WIDENING = 3
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export SCAN_CHAINS = core_clk 7 csr_clk 1

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10

# clock tree
# The skew bound keeps the builder from spending skew on timing, and leaves
# room for the SRAM clock pins that are hung on the tree afterwards.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# routing
# Clock nets that reach no register run on M5 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# finishing
# Decap cells placed after routing can break spacing to wires, so the rows
# are filled with plain fillers.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final.tcl

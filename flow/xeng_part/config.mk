# ----------------------------------------------------------------------
# config.mk
# Flow settings of the correlator partition
# ----------------------------------------------------------------------

PART_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
SRAM_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = xeng_part
export DESIGN_NICKNAME = xeng_part
export VERILOG_FILES   = $(PART_BUILD)/synth.v
export SDC_FILE        = $(PART_SDC)

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_REF)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_REF)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib)

# Both corners are loaded in every step, so repair sees setup at the
# slow corner and hold at the fast one together.
export CORNERS = slow fast

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

include $(PART_BUILD)/floorplan.mk

# Estimates take wire and via resistance from the technology LEF
export LAYER_PARASITICS_FILE = $(PART_FLOW)/../common/wire_rc.tcl

export MAKE_TRACKS        = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(PART_FLOW)/layers.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export POST_FLOORPLAN_TCL = $(PART_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS     = $(PART_FLOW)/pins.tcl

export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(PART_FLOW)/rows.tcl
export PDN_TCL             = $(PART_FLOW)/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Scan chains and port buffers follow the first global placement
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/scan_stitch.tcl

# Spare groups join after the chains are stitched, so scan leaves them
# out. 32 groups of ten are 1 % of the 31,296 cells of release 1.0.1.
export SPARE_GROUP   = sg13g2_sdfrbp_1 sg13g2_sdfrbp_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
                       sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_1
export SPARE_REGIONS = operands:u_operands:10 cells:g_cell:6 banks:g_bank:6 writer:u_writer:3 export:u_export:7

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# Hold into the SRAM inputs needs this margin at the fast corner, and the
# kit's fanout limit of 8 binds the leaves of the clock tree too.
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE  = 8

# Repair keeps 20 % of each capacitance and slew limit in hand. Sign-off
# raises the extracted wire capacitance by 12 % at the slow corner, and a
# net repaired to 80 % of its limit ends below 90 % there.
export CAP_MARGIN        = 20
export SLEW_MARGIN       = 20

# CTS_ARGS replaces the flow's own tree options, so the cluster size is
# repeated here. Without a skew bound the tree builder spends skew on
# timing, and port budgets count from the mean arrival.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -repair_clock_nets -max_skew 0.15

# Timing is repaired in the hook, after the constraints are read again
# on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PART_FLOW)/cts_repair.tcl

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

# Decap cells break rule M1.b next to some cells, so only plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The final report's extraction takes the technology LEF's via
# resistance, not the RC script's tenth of it
export PRE_FINAL_REPORT_TCL = $(PART_FLOW)/../common/kit_vias.tcl

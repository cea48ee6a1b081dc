# ----------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ----------------------------------------------------------------------

XENG_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW       := $(XENG_ROOT)/flow/xeng_top
PART_FLOW      := $(XENG_ROOT)/flow/xeng_part
TOP_BUILD      ?= $(XENG_ROOT)/build/xeng_top
PARTITION_VIEW ?= $(XENG_ROOT)/build/xeng_part
SRAM_HOME      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TRACKER_SRAM   := RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME     = xeng_top
export DESIGN_NICKNAME = xeng_top
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(SRAM_HOME)/lef/$(TRACKER_SRAM).lef \
                              $(PARTITION_VIEW)/xeng_part.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(TRACKER_SRAM)_slow_1p08V_125C.lib \
                              $(PARTITION_VIEW)/xeng_part_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(TRACKER_SRAM)_fast_1p32V_m55C.lib \
                              $(PARTITION_VIEW)/xeng_part_fast_1p32V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_HOME)/lib/$(TRACKER_SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE           ?= $(XENG_ROOT)/constraints/xeng_top.func.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline, macro places and pin ranges come from floorplan.py
include $(TOP_BUILD)/floorplan.mk
export TOP_FLOORPLAN_TCL    = $(TOP_BUILD)/floorplan.tcl

export MAKE_TRACKS          = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL        = $(PART_FLOW)/layers.tcl
export POST_FLOORPLAN_TCL   = $(PART_FLOW)/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = 10 10
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TAPCELL_TCL          = $(TOP_FLOW)/rows.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

# Synthesis buffers go at the floorplan, and repair rebuilds them on placed wires
export REMOVE_ABC_BUFFERS   = 1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2 Metal4
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# Every port is registered, and a port buffer could not join the merger's
# region, so it would land outside it, away from the output pins.
export DONT_BUFFER_PORTS      = 1

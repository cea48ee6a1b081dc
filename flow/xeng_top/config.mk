# ----------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ----------------------------------------------------------------------

XENG_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW       := $(XENG_ROOT)/flow/xeng_top
PART_FLOW      := $(XENG_ROOT)/flow/xeng_part
TOP_BUILD      ?= $(XENG_ROOT)/build/xeng_top$(if $(filter 8,$(CELLS)),8)
PARTITION_VIEW ?= $(XENG_ROOT)/build/xeng_part$(if $(filter 8,$(CELLS)),8)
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
export ADDITIONAL_TYP_LIBS  = $(SRAM_HOME)/lib/$(TRACKER_SRAM)_typ_1p20V_25C.lib \
                              $(PARTITION_VIEW)/xeng_part_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(SRAM_HOME)/gds/$(TRACKER_SRAM).gds \
                              $(PARTITION_VIEW)/final.gds

# Both corners are loaded in every step, so repair sees setup at the
# slow corner and hold at the fast one together.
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

# Estimates take wire and via resistance from the technology LEF
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/../common/wire_rc.tcl

export MAKE_TRACKS          = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL        = $(TOP_FLOW)/layers.tcl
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
export PLACE_PINS_ARGS        = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = Metal2

# TopMetal2 is left to the supply straps. Signal wires routed beside a
# strap broke the wide-line spacing rule TM2.bR, which the router's own
# rules do not hold.
export MAX_ROUTING_LAYER      = TopMetal1

# Scan chains follow the first global placement. The hook also frees the
# channel and puts a kept buffer on every port, those of the output
# inside the merger's region, so the flow's own port buffers are left out.
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/global_place_done.tcl
export DONT_BUFFER_PORTS      = 1

# Spare groups join after the chains are stitched, so scan leaves them
# out. 22 groups of ten are 1 % of the 22,026 cells of release 1.0.1.
# The register file's group is clocked by the AXI clock.
export SPARE_GROUP            = sg13g2_sdfrbp_1 sg13g2_sdfrbp_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
                                sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_1
export SPARE_REGIONS          = tracker:u_tracker,u_auto_queue:7 requantizer:u_requant,u_ingress:7 \
                                registers:u_regs:1:s_axi_aclk distributor:u_distrib:4 merger:u_merger:3

# The eight-cell top places the distributor's and the queue's handshake
# registers on the strip above the top tracker SRAM, where the nearest
# spares lie round the SRAM. One more group is anchored among them.
SPARE_REGIONS_8               = junction:u_distrib.part_idle,u_distrib.chain_valid,u_auto_queue.credits:1
export SPARE_REGIONS         += $(SPARE_REGIONS_$(CELLS))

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

# The tree builder balances the registers against the partitions' clock
# insertion delay, which their timing views give. CTS_ARGS replaces the
# flow's own tree options, so the cluster size is repeated here.
# A leaf cluster is held to 100 um across: one sink placed 268 um from the
# other five of its leaf left a clock slew of 164 ps at a clock pin.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 100 \
                  -repair_clock_nets -max_skew 0.15

# Timing is repaired in the hook, after the constraints are read again
# on the built trees
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# Setup is repaired once more on the routed top's extraction, aiming
# above zero, and hold only where it would fall under the margin. The
# limits keep 25 % in hand (1 - 0.9 / (1.12 x 1.07)), so that a net ends
# within 90 % of its limit at the slow corner even where the sign-off's
# extraction reads it 7 % above the repair's own. On the partition of
# release 1.1 it read over 3 % above for under 1 % of the nets.
export POST_DETAIL_ROUTE_TCL      = $(XENG_ROOT)/tools/route_repair.tcl
export ROUTE_REPAIR_SETUP_MARGIN  = 0.1
export ROUTE_REPAIR_HOLD_MARGIN   = 0.05
export ROUTE_REPAIR_CAP_MARGIN    = 25
export ROUTE_REPAIR_SLEW_MARGIN   = 25

# Decap cells break rule M1.b next to some cells, so only plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The final report's extraction takes the technology LEF's via
# resistance, not the RC script's tenth of it
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/../common/kit_vias.tcl

# ----------------------------------------------------------------------
# top.mk
# Top level from RTL to a placed layout
# ----------------------------------------------------------------------

TOP_BUILD   := $(abspath build/$(TOP_LEVEL))
TOP_CONFIG  := flow/xeng_top/config.mk
TOP_WORK    := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/xeng_top/base
TOP_SRAM    := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SCRIPTS := $(sort $(wildcard flow/xeng_top/* flow/common/*)) tools/route_repair.tcl \
               flow/xeng_part/tracks.tcl flow/xeng_part/layers.tcl flow/xeng_part/scan_swap.tcl

# Abstract of the hardened partition (LEF and a Liberty view per corner)
PART_VIEW ?= $(PART_BUILD)

TOP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_REF)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                 $(PART_VIEW)/xeng_part_slow_1p08V_125C.lib
TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(SRAM_REF)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
                 $(PART_VIEW)/xeng_part_fast_1p32V_m40C.lib
TOP_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(SRAM_REF)/lef/$(TOP_SRAM).lef $(PART_VIEW)/xeng_part.lef

# The partition enters as its Liberty cell, so its RTL is left out
TOP_RTL ?= rtl/xeng_pkg.sv rtl/xeng_sync.sv rtl/xeng_reset_sync.sv rtl/xeng_skid.sv \
           rtl/ihp/xeng_clock_gate.sv rtl/ihp/xeng_sram_2p_512x32.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/xeng_top.func.sdc

TOP_ENV := TOP_BUILD=$(TOP_BUILD) PARTITION_VIEW=$(abspath $(PART_VIEW)) SDC_FILE=$(abspath $(TOP_SDC)) \
           TOP_SDC=$(abspath $(TOP_SDC)) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)"

.PHONY: top-synth top-place top-global-route top-final top-parasitics top-picture top-final-picture top-floorplan-check flat-timing

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The partition's abstract and timing views are written before the top
# is built, so that a changed partition rebuilds the top
TOP_PART_VIEWS := $(PART_VIEW)/xeng_part.lef \
                  $(foreach corner,$(PART_CORNERS),$(PART_VIEW)/xeng_part_$(corner).lib)

$(TOP_BUILD)/synth.stamp: FORCE $(TOP_PART_VIEWS)
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(PART_VIEW)/xeng_part_slow_1p08V_125C.lib $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call synthesize,xeng_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SLOW_LIBS),$(TOP_LEFS),$(TOP_BUILD))

top-synth: $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------

$(TOP_BUILD)/layout.stamp: $(TOP_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_LEFS) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) \
	  $(TOP_SCRIPTS) tools/tools.mk,$(TOOL_VERSIONS))

# Outline from the measured netlist, then the flow through timing repair
# after detailed placement, in a fresh flow folder
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/layout.stamp
	rm -rf $(TOP_WORK) $@
	mkdir -p $(TOP_RESULTS)
	python3 flow/xeng_top/floorplan.py --netlist $(TOP_BUILD)/synth.v $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --tcl $(TOP_BUILD)/floorplan.tcl --mk $(TOP_BUILD)/floorplan.mk | tee $(TOP_BUILD)/floorplan.txt
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ENV) $(PINNED) $(call flow_make,$(TOP_CONFIG),$(TOP_WORK)) $(TOP_RESULTS)/3_6_place_repair_timing.odb
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/placed.odb
	$(TOP_ENV) STAGE_DB=$< STAGE_SDC=$(TOP_RESULTS)/3_place.sdc STAGE_NAME=placed \
	  $(PNR_SCRIPT) flow/xeng_top/report_stage.tcl > $(TOP_BUILD)/placed_report.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/placed_report.log; exit 1; }
	grep -A3 "^worst" $(TOP_BUILD)/placed_timing.rpt

top-place: $(TOP_BUILD)/placed.def

# ----------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------

# Trees, repair on the built trees, antenna diodes and global route
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/placed.odb
	$(TOP_ENV) $(PINNED) $(call flow_make,$(TOP_CONFIG),$(TOP_WORK)) $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_BUILD)/global_route.def: $(TOP_BUILD)/global_route.odb
	$(TOP_ENV) STAGE_DB=$< STAGE_SDC=$(TOP_RESULTS)/5_1_grt.sdc STAGE_NAME=global_route STAGE_PARASITICS=global_routing \
	  $(PNR_SCRIPT) flow/xeng_top/report_stage.tcl > $(TOP_BUILD)/global_route_report.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/global_route_report.log; exit 1; }
	grep -A3 "^worst" $(TOP_BUILD)/global_route_timing.rpt

top-global-route: $(TOP_BUILD)/global_route.def

# Detailed route, fill, and the GDS merged with the partitions and SRAMs
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/global_route.odb
	$(TOP_ENV) $(PINNED) $(call flow_make,$(TOP_CONFIG),$(TOP_WORK)) $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.sdc
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	STAGE_DB=$(TOP_BUILD)/final.odb STAGE_DEF=$(TOP_BUILD)/final.def \
	  $(PNR_SCRIPT) flow/xeng_top/final_def.tcl > $(TOP_BUILD)/final_def.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final_def.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/final.sdc
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.gds

# Parasitics of the routed DEF, one SPEF a corner
TOP_SPEFS := $(foreach corner,$(PART_CORNERS),$(TOP_BUILD)/parasitics/$(corner).spef)

$(TOP_SPEFS) &: $(TOP_BUILD)/final.gds flow/common/parasitics.tcl flow/common/kit_vias.tcl
	$(call extract,$(TOP_LEFS),$(TOP_BUILD)/final.def,$(TOP_BUILD)/parasitics,$(TOP_BUILD)/parasitics.log)

top-parasitics: $(TOP_SPEFS)

$(TOP_BUILD)/final_timing.rpt: $(TOP_BUILD)/final.gds $(TOP_SPEFS)
	$(TOP_ENV) STAGE_DB=$(TOP_BUILD)/final.odb STAGE_SDC=$(TOP_BUILD)/final.sdc STAGE_NAME=final \
	  STAGE_PARASITICS=extracted STAGE_SPEFS=$(TOP_BUILD)/parasitics STAGE_WRITE=0 $(PNR_SCRIPT) flow/xeng_top/report_stage.tcl \
	  > $(TOP_BUILD)/final_report.log 2>&1 || { tail -20 $(TOP_BUILD)/final_report.log; exit 1; }
	grep -A3 "^worst" $@

top_corner_libs = $(if $(findstring slow,$(1)),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))

$(TOP_BUILD)/final_modes.rpt: $(TOP_BUILD)/final.gds $(TOP_SPEFS) flow/common/final_modes.tcl \
  constraints/xeng_top.func.sdc constraints/xeng_top.shift.sdc
	$(call final_modes,xeng_top,$(TOP_BUILD),top_corner_libs)

top-final: $(TOP_BUILD)/final_timing.rpt $(TOP_BUILD)/final_modes.rpt

# Floorplan and scan targets on the placed layout
top-floorplan-check: $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py --level top --def $< $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --settings $(TOP_CONFIG) --settings $(TOP_BUILD)/floorplan.mk

# ----------------------------------------------------------------------
# Scan shift through the partitions
# ----------------------------------------------------------------------

# The partition netlist stands in for the xeng_part macro. Both netlists
# are read as they are, so a stale partition layout is not rebuilt here.
TOP_SCAN_NETLIST      ?= $(TOP_BUILD)/final.v
TOP_SCAN_CHAINS       ?= $(TOP_BUILD)/scan_chains.txt
TOP_SCAN_PART_NETLIST ?= $(PART_BUILD)/final.v
TOP_SCAN_PART_CHAINS  ?= $(PART_BUILD)/scan_chains.txt
TOP_SCAN_WORK         ?= $(TOP_BUILD)/scan_sim
TOP_SCAN_SRAMS        := $(sort $(PART_SRAMS) $(TOP_SRAM))

top-scan-sim:
	rm -rf $(TOP_SCAN_WORK)
	python3 scripts/multiply_cells.py --check "scan shift" --expect $(FLAT_MULTIPLY_CELLS) \
	  --netlist $(TOP_SCAN_NETLIST) --partition-netlist $(TOP_SCAN_PART_NETLIST)
	python3 scripts/top_scan_shift_sim.py --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_SCAN_CHAINS) \
	  --part-netlist $(TOP_SCAN_PART_NETLIST) --part-chains $(TOP_SCAN_PART_CHAINS) \
	  --cells $(CELL_MODELS)/sg13g2_udp.v --cells $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(foreach m,$(TOP_SCAN_SRAMS),--macro $(SRAM_MODELS)/$(m).v) \
	  --macro $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  --macro $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v --work $(TOP_SCAN_WORK)
	$(call simulate_netlist,$(TOP_SCAN_WORK)/files.f,top_scan_shift_tb,1) > $(TOP_SCAN_WORK)/simulation.log 2>&1; \
	  status=$$?; grep -E "^chain|scan shift|rror" $(TOP_SCAN_WORK)/simulation.log; \
	  [ $$status -eq 0 ] && grep -q "^scan shift passed" $(TOP_SCAN_WORK)/simulation.log

.PHONY: top-scan-sim

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Drawn by the open layout viewer, which cannot read the layout database
$(TOP_BUILD)/xeng_top_placed.png: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

top-picture: $(TOP_BUILD)/xeng_top_placed.png

$(TOP_BUILD)/xeng_top_final.png: $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final_picture.log; exit 1; }

# A smaller copy for the documents, drawn down by the open image tools
$(TOP_BUILD)/xeng_top_final_small.png: $(TOP_BUILD)/xeng_top_final.png
	convert $< -resize 1100x -colors 48 -strip $@

top-final-picture: $(TOP_BUILD)/xeng_top_final_small.png

# ----------------------------------------------------------------------
# Early constraint check on a synthesis without partition views
# ----------------------------------------------------------------------

# Continuous integration places no partition to the end, so the top is
# synthesized with the partition as a box of ports, whose paths the early
# check then leaves unjudged.
TOP_EARLY := $(abspath build/$(TOP_LEVEL)_early)

top-early: export SYNTH_BLACKBOX := xeng_part
top-early:
	mkdir -p $(TOP_EARLY)
	$(call synthesize,xeng_top,$(TOP_RTL) rtl/part/xeng_part.sv,$(TOP_SDC),$(filter-out $(PART_VIEW)/%,$(TOP_SLOW_LIBS)),$(filter-out $(PART_VIEW)/%,$(TOP_LEFS)),$(TOP_EARLY))
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_EARLY)/synth.v -D part_views=build/no_views \
	  --out build/signoff/$(TOP_LEVEL).early

.PHONY: top-early

# ----------------------------------------------------------------------
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------

# Reads the routed netlist and parasitics that each level's sign-off run
# leaves, so both runs must have ended first. One session for each mode
# and corner, as sign-off times them.
FLAT_BUILD   := $(abspath build/flat$(BUILD_SUFFIX))
FLAT_TOP     ?= build/signoff/$(TOP_LEVEL)
FLAT_PART    ?= build/signoff/$(PART_LEVEL)
FLAT_SRAMS   := $(PART_SRAMS) $(TOP_SRAM)
FLAT_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(FLAT_SRAMS),$(SRAM_REF)/lef/$(m).lef)
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
flat_libs     = $(if $(findstring slow,$(1)),$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(FLAT_SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib), \
                  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(FLAT_SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib))

flat-timing:
	mkdir -p $(FLAT_BUILD)
	python3 scripts/multiply_cells.py --check "flat timing" --expect $(FLAT_MULTIPLY_CELLS) \
	  --netlist $(FLAT_TOP)/layout/final.v --partition-netlist $(FLAT_PART)/layout/final.v
	@for mode in func shift; do for corner in $(FLAT_CORNERS); do \
	  libs="$(call flat_libs,slow)"; case $$corner in fast*) libs="$(call flat_libs,fast)";; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) \
	  FLAT_SDC=constraints/xeng_top.$$mode.sdc FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$$libs" \
	  FLAT_REPORT=$(FLAT_BUILD)/$${mode}_$$corner.rpt \
	  $(PNR_SCRIPT) scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FLAT_BUILD)/$${mode}_$$corner.log; exit 1; }; \
	  sed -n '1,/^flat timing/p' $(FLAT_BUILD)/$${mode}_$$corner.rpt; \
	done; done

# ----------------------------------------------------------------------
# top.mk
# Top level from RTL to a placed layout
# ----------------------------------------------------------------------

TOP_BUILD   := $(abspath build/xeng_top)
TOP_CONFIG  := flow/xeng_top/config.mk
TOP_WORK    := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/xeng_top/base
TOP_SRAM    := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SCRIPTS := $(sort $(wildcard flow/xeng_top/*)) \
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
           TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)"

.PHONY: top-synth top-place top-picture top-floorplan-check

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(TOP_BUILD)/synth.stamp: FORCE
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

# Floorplan and scan targets on the placed layout
top-floorplan-check: $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py --level top --def $< $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --settings $(TOP_CONFIG) --settings $(TOP_BUILD)/floorplan.mk

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Drawn by the open layout viewer, which cannot read the layout database
$(TOP_BUILD)/xeng_top_placed.png: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

top-picture: $(TOP_BUILD)/xeng_top_placed.png

# ----------------------------------------------------------------------
# Early constraint check on a synthesis without partition views
# ----------------------------------------------------------------------

# Continuous integration places no partition to the end, so the top is
# synthesized with the partition as a box of ports, whose paths the early
# check then leaves unjudged.
TOP_EARLY := $(abspath build/xeng_top_early)

top-early: export SYNTH_BLACKBOX := xeng_part
top-early:
	mkdir -p $(TOP_EARLY)
	$(call synthesize,xeng_top,$(TOP_RTL) rtl/part/xeng_part.sv,$(TOP_SDC),$(filter-out $(PART_VIEW)/%,$(TOP_SLOW_LIBS)),$(filter-out $(PART_VIEW)/%,$(TOP_LEFS)),$(TOP_EARLY))
	signoff run signoff/xeng_top.toml --early $(TOP_EARLY)/synth.v -D part_views=build/no_views \
	  --out build/signoff/xeng_top.early

.PHONY: top-early

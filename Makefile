# ----------------------------------------------------------------------
# Makefile
# Build of the correlator from RTL to placed layouts
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := part-place

include tools/tools.mk

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_SRAMS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

PART_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(PART_SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
PART_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(PART_SRAMS),$(SRAM_REF)/lib/$(m)_fast_1p32V_m55C.lib)
PART_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(PART_SRAMS),$(SRAM_REF)/lef/$(m).lef)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the hash
# of the files and text changes, so a later stage is redone on content
# and never on dates alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

PART_BUILD   := $(abspath build/xeng_part)
PART_CONFIG  := flow/xeng_part/config.mk
PART_WORK    := $(PART_BUILD)/flow
PART_RESULTS := $(PART_WORK)/results/ihp-sg13g2/xeng_part/base
PART_SCRIPTS := $(filter-out %/checks.tcl %/report_stage.tcl %/load_stage.tcl,$(sort $(wildcard flow/xeng_part/*)))

PART_RTL ?= rtl/xeng_pkg.sv $(sort $(wildcard rtl/part/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/ihp/*.sv rtl/part/*.sv)))
PART_SDC ?= constraints/xeng_part.func.sdc

PART_ENV := PART_BUILD=$(PART_BUILD) PART_SDC=$(abspath $(PART_SDC)) \
            PART_SLOW_LIBS="$(PART_SLOW_LIBS)" PART_FAST_LIBS="$(PART_FAST_LIBS)" PART_LEFS="$(PART_LEFS)"

.PHONY: part-synth part-global-place part-place part-eqcheck part-picture part-checks

# Synthesis
$(PART_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$@,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS))

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp
	$(call synthesize,xeng_part,$(PART_RTL),$(PART_SDC),$(PART_SLOW_LIBS),$(PART_LEFS),$(PART_BUILD))

part-synth: $(PART_BUILD)/synth.v

# Floorplan through global placement, in a fresh flow folder
$(PART_BUILD)/layout.stamp: $(PART_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$(PART_BUILD)/synth.v $(PART_SDC) $(PART_SCRIPTS) tools/tools.mk,$(TOOL_VERSIONS))

$(PART_BUILD)/global_place.done: $(PART_BUILD)/layout.stamp
	rm -rf $(PART_WORK) $@
	mkdir -p $(PART_RESULTS)
	python3 flow/xeng_part/floorplan.py --netlist $(PART_BUILD)/synth.v $(foreach lef,$(PART_LEFS),--lef $(lef)) \
	  --out $(PART_BUILD)/floorplan.mk --report $(PART_BUILD)/floorplan.txt
	cp $(PART_BUILD)/synth.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ENV) $(call flow_make,$(PART_CONFIG),$(PART_WORK)) $(PART_RESULTS)/3_3_place_gp.odb
	touch $@

part-global-place: $(PART_BUILD)/global_place.done

# Timing repair and detailed placement
$(PART_BUILD)/placed.odb: $(PART_BUILD)/global_place.done
	$(PART_ENV) $(call flow_make,$(PART_CONFIG),$(PART_WORK)) $(PART_RESULTS)/3_6_place_repair_timing.odb
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $@

$(PART_BUILD)/placed.def: $(PART_BUILD)/placed.odb $(PART_BUILD)/checks.stamp
	$(PART_ENV) STAGE_DB=$< STAGE_SDC=$(PART_RESULTS)/3_place.sdc STAGE_NAME=placed \
	  $(PNR_SCRIPT) flow/xeng_part/report_stage.tcl > $(PART_BUILD)/placed_report.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/placed_report.log; exit 1; }
	head -5 $(PART_BUILD)/placed_timing.rpt

part-place: $(PART_BUILD)/placed.def

# Layout picture, drawn by the open layout viewer
$(PART_BUILD)/xeng_part_placed.png: $(PART_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PART_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(PART_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/picture.log; exit 1; }

part-picture: $(PART_BUILD)/xeng_part_placed.png

# Equivalence of the placed netlist with the RTL
part-eqcheck: $(PART_BUILD)/placed.def
	$(call equivalence,xeng_part,$(PART_RTL),$(PART_SLOW_LIBS),$(PART_BUILD)/placed.v,$(PART_BUILD)/synth_stages,$(PART_BUILD)/equivalence_placed,scan_en=0 test_mode=0,rst_n=0)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The flow through global placement, its checks, and the equivalence of
# its netlist with the RTL
$(PART_BUILD)/checks.stamp: FORCE
	$(call content_stamp,$@,flow/xeng_part/checks.tcl flow/xeng_part/load_stage.tcl $(PART_SDC),$(TOOL_VERSIONS))

$(PART_BUILD)/global_place.v: $(PART_BUILD)/global_place.done $(PART_BUILD)/checks.stamp
	$(PART_ENV) STAGE_DB=$(PART_RESULTS)/3_3_place_gp.odb STAGE_SDC=$(abspath $(PART_SDC)) \
	  $(PNR_SCRIPT) flow/xeng_part/checks.tcl > $(PART_BUILD)/checks.log 2>&1; \
	  status=$$?; grep "^check" $(PART_BUILD)/checks.log; \
	  if grep -E "$(PNR_UNMATCHED)" $(PART_BUILD)/checks.log; then echo "check constraints: FAIL, objects that match nothing"; status=1; \
	  else echo "check constraints: pass"; fi; \
	  exit $$status

part-checks: $(PART_BUILD)/global_place.v

ci-flow: $(PART_BUILD)/global_place.v
	$(call equivalence,xeng_part,$(PART_RTL),$(PART_SLOW_LIBS),$<,$(PART_BUILD)/synth_stages,$(PART_BUILD)/equivalence_global_place,scan_en=0 test_mode=0,rst_n=0)

.PHONY: ci-flow

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

-include flow/xeng_top/top.mk

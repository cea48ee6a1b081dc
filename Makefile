# ----------------------------------------------------------------------
# Makefile
# Build of the correlator from RTL to placed layouts
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := part-place

# ----------------------------------------------------------------------
# Build size
# ----------------------------------------------------------------------

# Multiply cells a partition: 6 builds the released levels xeng_part and
# xeng_top, 8 the derivative's xeng_part8 and xeng_top8. The count reaches
# the RTL as one define, every content stamp and every build folder name.
CELLS ?= 6
ifeq ($(filter 6 8,$(CELLS)),)
$(error CELLS is 6 or 8, not $(CELLS))
endif
export CELLS

RTL_DEFINES  := XENG_CELLS=$(CELLS)
LEVEL_SUFFIX := $(if $(filter 8,$(CELLS)),8)
BUILD_SUFFIX := $(if $(filter 8,$(CELLS)),_cells8)
PART_LEVEL   := xeng_part$(LEVEL_SUFFIX)
TOP_LEVEL    := xeng_top$(LEVEL_SUFFIX)

# Multiply cells that a netlist check expects, a partition and flat
PART_MULTIPLY_CELLS := $(CELLS)
FLAT_MULTIPLY_CELLS := $(shell echo $$((4 * $(CELLS))))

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
PART_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(PART_SRAMS),$(SRAM_REF)/lib/$(m)_typ_1p20V_25C.lib)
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
	@{ sha256sum $(2); echo '$(3)'; echo 'CELLS $(CELLS)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

PART_BUILD   := $(abspath build/$(PART_LEVEL))
PART_CONFIG  := flow/xeng_part/config.mk
PART_WORK    := $(PART_BUILD)/flow
PART_RESULTS := $(PART_WORK)/results/ihp-sg13g2/xeng_part/base
PART_SCRIPTS := $(filter-out %/checks.tcl %/report_stage.tcl %/load_stage.tcl,$(sort $(wildcard flow/xeng_part/* flow/common/*)))

# The eight-cell partition kept the released core width, so only its
# logic band grew. Its cell area grows by 13.0 % from the scan netlist to
# routing, as its first layout measured (run part8-01). Both outlines are
# locked at those of release 1.3 (run release-08), whatever the cell area.
PART_FLOORPLAN := $(if $(filter 8,$(CELLS)),--tree-repair 0.130 --core-width 2158.56 --core-height 1319.22,\
                    --core-width 2158.56 --core-height 1270.08)

PART_RTL ?= rtl/xeng_pkg.sv $(sort $(wildcard rtl/part/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/ihp/*.sv rtl/part/*.sv)))
PART_SDC ?= constraints/xeng_part.func.sdc

PART_ENV := PART_BUILD=$(PART_BUILD) PART_SDC=$(abspath $(PART_SDC)) \
            PART_SLOW_LIBS="$(PART_SLOW_LIBS)" PART_FAST_LIBS="$(PART_FAST_LIBS)" PART_LEFS="$(PART_LEFS)"

.PHONY: part-synth part-global-place part-place part-global-route part-final part-abstract part-parasitics \
        part-equivalence part-final-equivalence part-picture part-final-picture part-scan-sim part-checks

# Synthesis
$(PART_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$@,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS))

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp
	$(call synthesize,xeng_part,$(PART_RTL),$(PART_SDC),$(PART_SLOW_LIBS),$(PART_LEFS),$(PART_BUILD))

part-synth: $(PART_BUILD)/synth.v

# Floorplan through global placement, in a fresh flow folder
$(PART_BUILD)/layout.stamp: $(PART_BUILD)/synth.v FORCE
	$(call content_stamp,$@,$(PART_BUILD)/synth.v $(PART_SDC) $(PART_SCRIPTS) tools/tools.mk,$(TOOL_VERSIONS) $(PART_FLOORPLAN))

$(PART_BUILD)/global_place.done: $(PART_BUILD)/layout.stamp
	rm -rf $(PART_WORK) $@
	mkdir -p $(PART_RESULTS)
	python3 flow/xeng_part/floorplan.py --netlist $(PART_BUILD)/synth.v $(foreach lef,$(PART_LEFS),--lef $(lef)) \
	  $(PART_FLOORPLAN) --out $(PART_BUILD)/floorplan.mk --report $(PART_BUILD)/floorplan.txt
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

# Clock tree, timing repair and global route
$(PART_BUILD)/global_route.odb: $(PART_BUILD)/placed.odb
	$(PART_ENV) $(call flow_make,$(PART_CONFIG),$(PART_WORK)) $(PART_RESULTS)/5_1_grt.odb
	cp $(PART_RESULTS)/5_1_grt.odb $@

$(PART_BUILD)/global_route.def: $(PART_BUILD)/global_route.odb
	$(PART_ENV) STAGE_DB=$< STAGE_SDC=$(PART_RESULTS)/5_1_grt.sdc STAGE_NAME=global_route STAGE_PARASITICS=global_routing \
	  $(PNR_SCRIPT) flow/xeng_part/report_stage.tcl > $(PART_BUILD)/global_route_report.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/global_route_report.log; exit 1; }
	head -5 $(PART_BUILD)/global_route_timing.rpt

part-global-route: $(PART_BUILD)/global_route.def

# Detailed route, fill, final report and the merged GDS
$(PART_BUILD)/final.gds: $(PART_BUILD)/global_route.odb
	$(PART_ENV) $(call flow_make,$(PART_CONFIG),$(PART_WORK)) $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.sdc
	cp $(PART_RESULTS)/6_final.odb $(PART_BUILD)/final.odb
	cp $(PART_RESULTS)/6_final.def $(PART_BUILD)/final.def
	cp $(PART_RESULTS)/6_final.v $(PART_BUILD)/final.v
	cp $(PART_RESULTS)/6_final.sdc $(PART_BUILD)/final.sdc
	cp $(PART_RESULTS)/6_final.gds $@

$(PART_BUILD)/final.def $(PART_BUILD)/final.v: $(PART_BUILD)/final.gds

# Parasitics of the routed DEF, one SPEF a corner. The extraction reads
# the DEF as sign-off does, with the kit's via resistance, and each
# corner's file scales the wire capacitance as sign-off's file does.
PART_CORNERS      := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PARASITIC_CORNERS := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
PART_SPEFS        := $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/parasitics/$(corner).spef)

# $(call extract,LEFS,DEF,OUT_DIR,LOG)
define extract
	rm -rf $(3)
	PARASITICS_LEFS="$(1)" PARASITICS_DEF=$(2) PARASITICS_OUT=$(3) PARASITICS_CORNERS="$(PARASITIC_CORNERS)" \
	  $(EXTRACT_SCRIPT) flow/common/parasitics.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep "^extraction via resistance" $(4)
endef

$(PART_SPEFS) &: $(PART_BUILD)/final.gds flow/common/parasitics.tcl flow/common/kit_vias.tcl
	$(call extract,$(PART_LEFS),$(PART_BUILD)/final.def,$(PART_BUILD)/parasitics,$(PART_BUILD)/parasitics.log)

part-parasitics: $(PART_SPEFS)

$(PART_BUILD)/final_timing.rpt: $(PART_BUILD)/final.gds $(PART_SPEFS)
	$(PART_ENV) STAGE_DB=$(PART_BUILD)/final.odb STAGE_SDC=$(PART_BUILD)/final.sdc STAGE_NAME=final STAGE_PARASITICS=extracted \
	  STAGE_SPEFS=$(PART_BUILD)/parasitics STAGE_WRITE=0 $(PNR_SCRIPT) flow/xeng_part/report_stage.tcl \
	  > $(PART_BUILD)/final_report.log 2>&1 || { tail -20 $(PART_BUILD)/final_report.log; exit 1; }
	head -5 $@

# Worst slack of each mode's constraints as sign-off reads them, one
# session for each mode and corner
FINAL_MODES   := func shift
FINAL_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# $(call final_modes,LEVEL,BUILD,LIBS_OF_CORNER)
define final_modes
	rm -f $(2)/final_modes.rpt
	$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS), \
	  MODES_LEVEL=$(1) MODES_MODE=$(mode) MODES_CORNER=$(corner) MODES_LIBS="$(call $(3),$(corner))" \
	  MODES_DB=$(2)/final.odb MODES_SPEF=$(2)/parasitics/$(corner).spef MODES_SDC=$(abspath constraints/$(1).$(mode).sdc) \
	  $(PNR_SCRIPT) flow/common/final_modes.tcl > $(2)/final_modes_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(2)/final_modes_$(mode)_$(corner).log; exit 1; }; \
	  sed -n '/^final modes begin/,/^final modes end/p' $(2)/final_modes_$(mode)_$(corner).log | sed '1d;$$d' >> $(2)/final_modes.rpt;))
	grep "^worst" $(2)/final_modes.rpt
endef

corner_libs = $(if $(findstring slow,$(1)),$(PART_SLOW_LIBS),$(if $(findstring typ,$(1)),$(PART_TYP_LIBS),$(PART_FAST_LIBS)))

$(PART_BUILD)/final_modes.rpt: $(PART_BUILD)/final.gds $(PART_SPEFS) flow/common/final_modes.tcl \
  constraints/xeng_part.func.sdc constraints/xeng_part.shift.sdc
	$(call final_modes,xeng_part,$(PART_BUILD),corner_libs)

part-final: $(PART_BUILD)/final_timing.rpt $(PART_BUILD)/final_modes.rpt

# Abstracts for the top, one session for each corner's timing view, on
# that corner's parasitics

$(PART_BUILD)/abstract.sdc: $(PART_SDC)
	grep -v "^set_driving_cell" $< > $@

$(PART_BUILD)/xeng_part_%.lib: $(PART_BUILD)/final.gds $(PART_BUILD)/parasitics/%.spef $(PART_BUILD)/abstract.sdc \
  flow/xeng_part/abstract.tcl
	$(PART_ENV) ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(call corner_libs,$*)" ABSTRACT_SDC=$(PART_BUILD)/abstract.sdc \
	  ABSTRACT_SPEF=$(PART_BUILD)/parasitics/$*.spef \
	  ABSTRACT_LEF=$(if $(findstring slow,$*),1,0) \
	  $(PNR_SCRIPT) flow/xeng_part/abstract.tcl > $(PART_BUILD)/abstract_$*.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/abstract_$*.log; exit 1; }

$(PART_BUILD)/xeng_part.lef: $(PART_BUILD)/xeng_part_slow_1p08V_125C.lib

part-abstract: $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/xeng_part_$(corner).lib) $(PART_BUILD)/xeng_part.lef

# Picture of the routed partition
$(PART_BUILD)/xeng_part_final.png: $(PART_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PART_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(PART_BUILD)/final_picture.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/final_picture.log; exit 1; }

# A smaller copy for the documents, drawn down by the open image tools
$(PART_BUILD)/xeng_part_final_small.png: $(PART_BUILD)/xeng_part_final.png
	convert $< -resize 1100x -colors 48 -strip $@

part-final-picture: $(PART_BUILD)/xeng_part_final_small.png

# Scan shift through every chain of the routed netlist
PART_SCAN_NETLIST ?= $(PART_BUILD)/final.v
PART_SCAN_WORK    ?= $(PART_BUILD)/scan_sim
CELL_MODELS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS       := $(SRAM_REF)/verilog

part-scan-sim: $(PART_SCAN_NETLIST)
	python3 scripts/multiply_cells.py --check "scan shift" --netlist $(PART_SCAN_NETLIST) --expect $(PART_MULTIPLY_CELLS)
	python3 scripts/scan_shift_sim.py --netlist $(PART_SCAN_NETLIST) --chains $(PART_BUILD)/scan_chains.txt \
	  --cells $(CELL_MODELS)/sg13g2_udp.v --cells $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(foreach m,$(PART_SRAMS),--macro $(SRAM_MODELS)/$(m).v) \
	  --macro $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  --macro $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v --work $(PART_SCAN_WORK)
	$(call simulate_netlist,$(PART_SCAN_WORK)/files.f,scan_shift_tb,1) > $(PART_SCAN_WORK)/simulation.log 2>&1; \
	  status=$$?; grep -E "^chain|scan shift" $(PART_SCAN_WORK)/simulation.log; exit $$status

# Layout picture, drawn by the open layout viewer
$(PART_BUILD)/xeng_part_placed.png: $(PART_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PART_LEFS)" \
	  openroad -exit -no_init flow/picture.tcl > $(PART_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/picture.log; exit 1; }

part-picture: $(PART_BUILD)/xeng_part_placed.png

# Equivalence of the placed netlist with the RTL
part-equivalence: $(PART_BUILD)/placed.def
	$(call equivalence,xeng_part,$(PART_RTL),$(PART_SLOW_LIBS),$(PART_BUILD)/placed.v,$(PART_BUILD)/synth_stages,$(PART_BUILD)/equivalence_placed,scan_en=0 test_mode=0,rst_n=0)

# Equivalence of the routed netlist with the RTL, a proof of every compare
# point, where sign-off's own check may leave some to random cycles
part-final-equivalence: $(PART_BUILD)/final.v
	$(call equivalence,xeng_part,$(PART_RTL),$(PART_SLOW_LIBS),$(PART_BUILD)/final.v,$(PART_BUILD)/synth_stages,$(PART_BUILD)/equivalence_final,scan_en=0 test_mode=0,rst_n=0)

# ----------------------------------------------------------------------
# Equivalence of the modules changed for power with release 1.3
# ----------------------------------------------------------------------

# Each module is synthesized alone from this RTL and proven equal to its
# RTL at release 1.3 (commit 66ace2b), every clock gate read as a load enable. Mode
# replace compares register by register where both sides have the
# register; mode reset compares the outputs from a reset on.
MODULE_EQUIV_WORK    ?= build/module_equiv$(BUILD_SUFFIX)
MODULE_EQUIV_BASE    ?= 66ace2b
MODULE_EQUIV_REPLACE ?= xeng_sequencer xeng_smp_writer xeng_operands xeng_requant xeng_ingress \
                        xeng_auto_queue xeng_distrib
MODULE_EQUIV_RESET   ?= xeng_merger

# Modules that differ from release 1.3 only in values that no output word
# uses: macro pins while the port is disabled (bank, tracker) and data
# outputs while their valid is low (skid, link, export). The program
# compares those values, so these runs end with a difference, which run
# power-02 shows; make module-equivalence-differ repeats them.
MODULE_EQUIV_DIFFER  ?= xeng_bank xeng_tracker xeng_skid xeng_auto_link xeng_export
MODULE_EQUIV_SDC     := constraints/xeng_module.sdc

# Modules that gained a scan enable for their new gates; it is held at 0
# in the netlist, as in mode func. Where both sides have it, both hold it.
MODULE_EQUIV_NEW_SCAN := xeng_sequencer xeng_bank xeng_skid xeng_auto_link xeng_tracker

# The memory wrappers are taken from this RTL on both sides: their read
# enable and read-data flag are judged on their own
$(MODULE_EQUIV_WORK)/golden/rtl: $(wildcard rtl/ihp/*.sv)
	rm -rf $(MODULE_EQUIV_WORK)/golden && mkdir -p $(MODULE_EQUIV_WORK)/golden
	git archive $(MODULE_EQUIV_BASE) rtl | tar -x -C $(MODULE_EQUIV_WORK)/golden
	cp rtl/ihp/*.sv $(MODULE_EQUIV_WORK)/golden/rtl/ihp/

module-equivalence-%: $(MODULE_EQUIV_WORK)/golden/rtl
	mkdir -p $(MODULE_EQUIV_WORK)/$*/synth
	$(call synthesize,$*,$(IHP_RTL),$(MODULE_EQUIV_SDC),$(IHP_FLAT_LIBS),$(IHP_FLAT_LEFS),$(MODULE_EQUIV_WORK)/$*/synth)
	$(call module_equivalence,$*,$(addprefix $(MODULE_EQUIV_WORK)/golden/,$(IHP_RTL)),$(IHP_FLAT_LIBS),$(MODULE_EQUIV_WORK)/$*/synth/synth.v,$(MODULE_EQUIV_WORK)/$*/synth/synth_stages,$(MODULE_EQUIV_WORK)/$*/check,rst_n=0,$(if $(filter $*,$(MODULE_EQUIV_REPLACE)),replace,reset),$(if $(filter $*,$(MODULE_EQUIV_NEW_SCAN)),scan_en=0),$(if $(filter $*,$(MODULE_EQUIV_NEW_SCAN)),,scan_en=0))

# Modules whose data outputs now hold while their valid is low are also
# compared through a wrapper that shows each output word only while valid.
# The export stage's run of this kind ends undecided (its unreset FIFO
# entries leave no relation), so it stands among the runs that differ.
MODULE_EQUIV_WORDS ?= xeng_skid xeng_auto_link
MODULE_EQUIV_WORDS_OPEN ?= xeng_export

module-equivalence-words-%: $(MODULE_EQUIV_WORK)/golden/rtl
	mkdir -p $(MODULE_EQUIV_WORK)/$*_words/synth
	$(call synthesize,$*_words,$(IHP_RTL) tests/equiv/$*_words.sv,$(MODULE_EQUIV_SDC),$(IHP_FLAT_LIBS),$(IHP_FLAT_LEFS),$(MODULE_EQUIV_WORK)/$*_words/synth)
	$(call module_equivalence,$*_words,$(addprefix $(MODULE_EQUIV_WORK)/golden/,$(IHP_RTL)) tests/equiv/$*_words.sv,$(IHP_FLAT_LIBS),$(MODULE_EQUIV_WORK)/$*_words/synth/synth.v,$(MODULE_EQUIV_WORK)/$*_words/synth/synth_stages,$(MODULE_EQUIV_WORK)/$*_words/check,rst_n=0,reset,,$(if $(filter $*,$(MODULE_EQUIV_NEW_SCAN)),,scan_en=0))

module-equivalence: $(addprefix module-equivalence-,$(MODULE_EQUIV_REPLACE) $(MODULE_EQUIV_RESET)) \
                    $(addprefix module-equivalence-words-,$(MODULE_EQUIV_WORDS))

module-equivalence-differ:
	-$(MAKE) --no-print-directory -k $(addprefix module-equivalence-,$(MODULE_EQUIV_DIFFER)) \
	  $(addprefix module-equivalence-words-,$(MODULE_EQUIV_WORDS_OPEN))

.PHONY: module-equivalence module-equivalence-differ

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

# Floorplan and scan targets of the globally placed partition
part-floorplan-check: $(PART_BUILD)/global_place.v
	python3 scripts/check_floorplan.py --level partition --def $(PART_BUILD)/global_place.def \
	  $(foreach lef,$(PART_LEFS),--lef $(lef)) --settings $(PART_CONFIG) --settings $(PART_BUILD)/floorplan.mk

.PHONY: part-floorplan-check

# ----------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------

# Model and script tests, unit and top-level testbenches, mutants, the
# partition's flow through global placement with its floorplan, early and
# equivalence checks, the top's early check and the kit pairing
test:
	scripts/run_checks.sh

.PHONY: test

# ----------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------

# The bank's file list names the bank and its memory; its clock gates come
# from the gate wrapper and a model of the kit's gate cell
BANK_BENCH_WORK ?= build/units

bank-bench:
	mkdir -p $(BANK_BENCH_WORK)
	python3 scripts/gate_models.py --liberty $(IHP_CELL_LIB) --cell sg13g2_slgcp_1 --output $(BANK_BENCH_WORK)/clock_gates.v
	cat tb/units/bank.f > $(BANK_BENCH_WORK)/bank.f
	printf '%s\n' $(abspath $(BANK_BENCH_WORK))/clock_gates.v rtl/ihp/xeng_clock_gate.sv >> $(BANK_BENCH_WORK)/bank.f
	$(call simulate,$(BANK_BENCH_WORK)/bank.f,xeng_bank_tb,1) | tail -3 | tee /dev/stderr | grep -qx "BENCH PASS"

# The memory wrappers' read-data flag on a bad input: a copy of the RTL
# whose bank takes read data after a cycle without a read must fail the
# bank's bench with the flag's message
READ_FLAG_WORK ?= build/read_flag

read-flag-negative: bank-bench
	rm -rf $(READ_FLAG_WORK) && mkdir -p $(READ_FLAG_WORK)
	cp -r rtl $(READ_FLAG_WORK)/rtl
	patch -s -p1 -d $(READ_FLAG_WORK) < tests/cases/read_flag/take_without_read.patch
	sed 's#^rtl/#$(abspath $(READ_FLAG_WORK))/rtl/#' $(BANK_BENCH_WORK)/bank.f > $(READ_FLAG_WORK)/bank.f
	$(call simulate,$(READ_FLAG_WORK)/bank.f,xeng_bank_tb,1) > $(READ_FLAG_WORK)/run.log 2>&1; \
	  status=$$?; grep -m2 "read data taken after a cycle without a read" $(READ_FLAG_WORK)/run.log; \
	  if [ $$status -ne 0 ] && grep -q "read data taken after a cycle without a read" $(READ_FLAG_WORK)/run.log; then \
	    echo "read flag: fails on the bad input, as it must"; \
	  else echo "read flag: FAIL, the bad input passed (status $$status)"; exit 1; fi

.PHONY: bank-bench read-flag-negative

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

-include flow/xeng_top/top.mk

# ----------------------------------------------------------------------
# Kit comparison and four-state simulation
# ----------------------------------------------------------------------

KIT_BUILD := $(abspath build/verif3$(BUILD_SUFFIX))

# Whole design, flat, with one kit's wrappers
FLAT_RTL   := rtl/xeng_pkg.sv $(sort $(wildcard rtl/part/*_pkg.sv)) \
              $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/part/*.sv rtl/top/*.sv)))
IHP_RTL    := $(FLAT_RTL) $(sort $(wildcard rtl/ihp/*.sv))
SKY130_RTL := $(FLAT_RTL) $(sort $(wildcard rtl/sky130/*.sv))

# IHP views
IHP_SRAMS       := $(PART_SRAMS) RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_CELL_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_FLAT_LIBS   := $(IHP_CELL_LIB) $(foreach m,$(IHP_SRAMS),$(SRAM_REF)/lib/$(m)_slow_1p08V_125C.lib)
IHP_FLAT_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(foreach m,$(IHP_SRAMS),$(SRAM_REF)/lef/$(m).lef)
IHP_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM_MODELS := $(SRAM_REF)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_REF)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(foreach m,$(IHP_SRAMS),$(SRAM_REF)/verilog/$(m).v)
IHP_SDC         := constraints/xeng_top.func.sdc

# sky130 views, with typical-only Liberty for the SRAMs
SKY130_REF         := $(PDK_ROOT)/sky130A/libs.ref
SKY130_SRAMS       := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_CELL_LIB    := $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_LIBS        := $(SKY130_CELL_LIB) \
                      $(foreach m,$(SKY130_SRAMS),$(SKY130_REF)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
SKY130_LEFS        := $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                      $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                      $(foreach m,$(SKY130_SRAMS),$(SKY130_REF)/sky130_sram_macros/lef/$(m).lef)
SKY130_SRAM_MODELS := $(foreach m,$(SKY130_SRAMS),$(SKY130_REF)/sky130_sram_macros/verilog/$(m).v)
SKY130_SDC         := constraints/sky130/xeng_top.func.sdc

# Probe and power-domain cells stay out, and scan flops and latch clock
# gates without test enable as on IHP
SKY130_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* \
                   sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
SKY130_TIE_HIGH := sky130_fd_sc_hd__conb_1 HI
SKY130_TIE_LOW  := sky130_fd_sc_hd__conb_1 LO

.PHONY: ihp-synth-flat sky130-synth stream-compare four-state

# IHP synthesis, flat
$(KIT_BUILD)/ihp_flat/synth.stamp: FORCE
	$(call content_stamp,$@,$(IHP_RTL) $(IHP_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS))

$(KIT_BUILD)/ihp_flat/synth.v: $(KIT_BUILD)/ihp_flat/synth.stamp
	$(call synthesize,xeng_top,$(IHP_RTL),$(IHP_SDC),$(IHP_FLAT_LIBS),$(IHP_FLAT_LEFS),$(KIT_BUILD)/ihp_flat)

ihp-synth-flat: $(KIT_BUILD)/ihp_flat/synth.v

# sky130 reference synthesis, flat
$(KIT_BUILD)/sky130/synth.stamp: FORCE
	$(call content_stamp,$@,$(SKY130_RTL) $(SKY130_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(SKY130_DONT_USE))

$(KIT_BUILD)/sky130/synth.v: export SYNTH_DONT_USE := $(SKY130_DONT_USE)
$(KIT_BUILD)/sky130/synth.v: export SYNTH_TIE_HIGH := $(SKY130_TIE_HIGH)
$(KIT_BUILD)/sky130/synth.v: export SYNTH_TIE_LOW  := $(SKY130_TIE_LOW)
$(KIT_BUILD)/sky130/synth.v: $(KIT_BUILD)/sky130/synth.stamp
	$(call synthesize,xeng_top,$(SKY130_RTL),$(SKY130_SDC),$(SKY130_LIBS),$(SKY130_LEFS),$(KIT_BUILD)/sky130)

sky130-synth: $(KIT_BUILD)/sky130/synth.v

# Output streams of every testbench run on both flat netlists, from a start
# with every bit at 1 and from a random start of each kit's own
STREAM_IHP_NETLIST    ?= $(KIT_BUILD)/ihp_flat/synth.v
STREAM_SKY130_NETLIST ?= $(KIT_BUILD)/sky130/synth.v
STREAM_WORK           ?= $(KIT_BUILD)/stream
STREAM_OPTIONS        ?=
STREAM_DESIGN         ?= $(if $(filter 8,$(CELLS)),designs/xeng_top8.json,design.json)

stream-compare: $(KIT_BUILD)/ihp_flat/synth.v $(KIT_BUILD)/sky130/synth.v
	python3 scripts/multiply_cells.py --check "stream comparison" --expect $(FLAT_MULTIPLY_CELLS) \
	  --netlist $(STREAM_IHP_NETLIST) --netlist $(STREAM_SKY130_NETLIST)
	$(PINNED) python3 scripts/stream_compare.py --design $(STREAM_DESIGN) --work $(STREAM_WORK) --jobs $(TOOL_THREADS) \
	  --build '$(call build_bench,{files},{top},{dir})' --models '$(call cell_models,{liberty},{out})' \
	  --start 'ones=$(bench_ones)' --start 'random=$(call bench_start,{seed})' \
	  --kit ihp --seed 1 --netlist $(STREAM_IHP_NETLIST) --liberty $(IHP_CELL_LIB) \
	  $(foreach m,$(IHP_SRAM_MODELS),--model $(m)) \
	  --kit sky130 --seed 2 --netlist $(STREAM_SKY130_NETLIST) --liberty $(SKY130_CELL_LIB) \
	  $(foreach m,$(SKY130_SRAM_MODELS),--model $(m)) --parameter VERBOSE=0 $(STREAM_OPTIONS) \
	  2>&1 | tee $(STREAM_WORK).log; exit $${PIPESTATUS[0]}

# Four-state run from power-up with unknown registers and SRAM contents, on
# the RTL and then on the flat IHP netlist. The SRAM models carry timing
# checks, so the RTL also runs with specify blocks off.
FOUR_STATE_RTL     ?= $(IHP_RTL)
FOUR_STATE_NETLIST ?= $(KIT_BUILD)/ihp_flat/synth.v
FOUR_STATE_WORK    ?= $(KIT_BUILD)/four_state

four-state: $(KIT_BUILD)/ihp_flat/synth.v
	python3 scripts/four_state.py --work $(FOUR_STATE_WORK) \
	  --simulate '$(call simulate_netlist,{files},four_state_tb,1)' \
	  --library $(IHP_CELL_MODELS)/sg13g2_udp.v --library $(IHP_CELL_MODELS)/sg13g2_stdcell.v \
	  $(foreach m,$(IHP_SRAM_MODELS),--model $(m)) --rtl $(FOUR_STATE_RTL) \
	  $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))

# ----------------------------------------------------------------------
# Level of the checks on a final database
# ----------------------------------------------------------------------

# LEVEL names the module, xeng_part or xeng_top, and CELLS the build, so
# that LEVEL=xeng_top CELLS=8 reads build/xeng_top8. A derivative name
# given as LEVEL needs CELLS=8.
LEVEL_MODULE = $(patsubst %8,%,$(LEVEL))
LEVEL_NAME   = $(LEVEL_MODULE)$(LEVEL_SUFFIX)
ifneq ($(filter %8,$(LEVEL)),)
ifneq ($(CELLS),8)
$(error LEVEL $(LEVEL) is a level of the eight-cell build, give CELLS=8)
endif
endif

# ----------------------------------------------------------------------
# Supply current density
# ----------------------------------------------------------------------

# Segment and via currents of a level's sign-off run against the kit's DC
# limits (make current-density LEVEL=xeng_top)
LEVEL      ?= xeng_part
CURRENT_IR ?= build/signoff/$(LEVEL_NAME)/ir

# The macro LEFs (SRAMs, and the partition at the top) give the real width of
# segments that run inside their supply pins
CURRENT_LEFS = $(filter-out %/sg13g2_tech.lef %/sg13g2_stdcell.lef,$(if $(filter xeng_top,$(LEVEL_MODULE)),$(TOP_LEFS),$(PART_LEFS)))

current-density:
	python3 scripts/current_density.py --level $(LEVEL_NAME) --ir $(CURRENT_IR) --def build/$(LEVEL_NAME)/final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(foreach lef,$(CURRENT_LEFS),--macro-lef $(lef))

.PHONY: current-density

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Spare cells of a level's final DEF by region and kind, each checked in
# place, tied, open and present in the final netlist and GDS (make
# spare-cells LEVEL=xeng_top). Every spare and its place is listed in
# spare_cells.csv. The keep-out is a fifth of the top's height.
SPARE_LEFS     = $(if $(filter xeng_top,$(LEVEL_MODULE)),$(TOP_LEFS),$(PART_LEFS))
SPARE_OPTIONS  = $(if $(filter xeng_top,$(LEVEL_MODULE)),--keepout-share 0.2) --cells $(CELLS)
SPARE_REMOVED ?= $(if $(filter xeng_top,$(LEVEL_MODULE)),merger,export)

# $(call spare_report,DEF,OUT_DIR,VIEWS) exits with the report's status
spare_report = ( python3 scripts/spare_cells.py --level $(LEVEL_MODULE) --def $(1) --settings flow/$(LEVEL_MODULE)/config.mk \
  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) $(SPARE_OPTIONS) $(3) --table $(2)/spare_cells.rst > $(2)/spare_cells.rpt; \
  status=$$?; cat $(2)/spare_cells.rpt; exit $$status )

spare-cells:
	$(call spare_report,build/$(LEVEL_NAME)/final.def,build/$(LEVEL_NAME),--netlist build/$(LEVEL_NAME)/final.v \
	  --gds build/$(LEVEL_NAME)/final.gds --list build/$(LEVEL_NAME)/spare_cells.csv)

# The report must fail on the final database with the spares of one
# region taken out
spare-cells-negative:
	mkdir -p build/$(LEVEL_NAME)/spare_negative
	SPARE_DB=build/$(LEVEL_NAME)/final.odb SPARE_REMOVED=$(SPARE_REMOVED) SPARE_BAD_DEF=build/$(LEVEL_NAME)/spare_negative/final.def \
	  $(PNR_SCRIPT) tests/cases/spare_cells/remove_region.tcl > build/$(LEVEL_NAME)/spare_negative/remove.log 2>&1 \
	  || { tail -20 build/$(LEVEL_NAME)/spare_negative/remove.log; exit 1; }
	$(call spare_report,build/$(LEVEL_NAME)/spare_negative/final.def,build/$(LEVEL_NAME)/spare_negative,); test $$? -eq 1
	grep -q "^  region $(SPARE_REMOVED): no spare cells" build/$(LEVEL_NAME)/spare_negative/spare_cells.rpt

.PHONY: spare-cells spare-cells-negative

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# Sources of the hold strings in a level's final database. A string on an
# asynchronous reset or set pin, or on a partition's reset port, fails.
HOLD_RESET_PINS ?= */RESET_B */SET_B u_part*/rst_n

hold-buffers:
	mkdir -p build/$(LEVEL_NAME)
	HOLD_DB=build/$(LEVEL_NAME)/final.odb HOLD_PATTERN='hold*' HOLD_RESET_PINS='$(HOLD_RESET_PINS)' \
	  HOLD_REPORT=build/$(LEVEL_NAME)/hold_buffers.rpt \
	  $(PNR_SCRIPT) scripts/hold_buffers.tcl > build/$(LEVEL_NAME)/hold_buffers.log 2>&1 \
	  || { tail -20 build/$(LEVEL_NAME)/hold_buffers.log; exit 1; }
	cat build/$(LEVEL_NAME)/hold_buffers.rpt
	grep -q "^hold buffers: PASS" build/$(LEVEL_NAME)/hold_buffers.rpt

.PHONY: hold-buffers hold-buffers-negative

# The check must fail on a database with a delay cell planted on the
# first partition's reset port
hold-buffers-negative:
	mkdir -p build/$(LEVEL_NAME)/hold_negative
	HOLD_DB=build/$(LEVEL_NAME)/final.odb HOLD_BAD_DB=build/$(LEVEL_NAME)/hold_negative/planted.odb \
	  $(PNR_SCRIPT) tests/cases/hold_buffers/plant_reset_hold.tcl > build/$(LEVEL_NAME)/hold_negative/plant.log 2>&1 \
	  || { tail -20 build/$(LEVEL_NAME)/hold_negative/plant.log; exit 1; }
	HOLD_DB=build/$(LEVEL_NAME)/hold_negative/planted.odb HOLD_PATTERN='hold*' HOLD_RESET_PINS='$(HOLD_RESET_PINS)' \
	  HOLD_REPORT=build/$(LEVEL_NAME)/hold_negative/hold_buffers.rpt \
	  $(PNR_SCRIPT) scripts/hold_buffers.tcl > build/$(LEVEL_NAME)/hold_negative/check.log 2>&1 \
	  || { tail -20 build/$(LEVEL_NAME)/hold_negative/check.log; exit 1; }
	sed -n '/^strings/,$$p' build/$(LEVEL_NAME)/hold_negative/hold_buffers.rpt
	grep -q "^hold buffers: FAIL" build/$(LEVEL_NAME)/hold_negative/hold_buffers.rpt

# ----------------------------------------------------------------------
# Sequence numbers past 127
# ----------------------------------------------------------------------

# The top testbench's run seq_wrap takes every slot past sequence number
# 127 (4.3 million cycles, far beyond the sign-off bench's 30 s a run), on
# the two-state bench with every bit starting at 1. seq-wrap-mutant runs it
# on a copy of the RTL with survivor 102 of the partition's mutant check
# applied (tests/cases/seq_wrap/mutant_102.patch), and must fail.
SEQ_WRAP_WORK  ?= build/seq_wrap$(BUILD_SUFFIX)
SEQ_WRAP_BENCH := tb/xeng_tb_pkg.sv tb/xeng_top_tb.sv

# $(call seq_wrap_run,RTL_ROOT,WORK)
define seq_wrap_run
	mkdir -p $(2)
	python3 scripts/gate_models.py --liberty $(IHP_CELL_LIB) --cell sg13g2_slgcp_1 --output $(2)/clock_gates.v
	printf '%s\n' +define+FUNCTIONAL $(abspath $(2))/clock_gates.v $(IHP_SRAM_MODELS) \
	  $(addprefix $(abspath $(1))/,$(IHP_RTL)) $(abspath $(SEQ_WRAP_BENCH)) > $(2)/files.f
	$(PINNED) $(call build_bench,$(2)/files.f,xeng_top_tb,$(abspath $(2))/obj) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
	$(PINNED) $(2)/obj/bench $(bench_ones) +test=seq_wrap > $(2)/run.log 2>&1; \
	  echo "bench exit status $$?" >> $(2)/run.log
	grep -E "^(ERROR|seq_wrap|BENCH|bench exit)" $(2)/run.log | head -20
endef

seq-wrap-bench:
	$(call seq_wrap_run,.,$(SEQ_WRAP_WORK)/rtl)
	grep -qx "BENCH PASS" $(SEQ_WRAP_WORK)/rtl/run.log
	grep -q "^seq_wrap second stream: .* highest seq 129$$" $(SEQ_WRAP_WORK)/rtl/run.log

seq-wrap-mutant:
	rm -rf $(SEQ_WRAP_WORK)/mutant_102
	mkdir -p $(SEQ_WRAP_WORK)/mutant_102
	cp -r rtl $(SEQ_WRAP_WORK)/mutant_102/
	patch -s -p1 -d $(SEQ_WRAP_WORK)/mutant_102 < tests/cases/seq_wrap/mutant_102.patch
	$(call seq_wrap_run,$(SEQ_WRAP_WORK)/mutant_102,$(SEQ_WRAP_WORK)/mutant_102)
	grep -q "^BENCH FAIL" $(SEQ_WRAP_WORK)/mutant_102/run.log

.PHONY: seq-wrap-bench seq-wrap-mutant

# ----------------------------------------------------------------------
# Full-scale level
# ----------------------------------------------------------------------

# Channels with a path of samples (-128, -128), whose tracked power is
# 2^31 and level 0x8000, against BURST_LEVEL 0x8000: bit 31 of a path's
# power decides the mode and gain of their exports. The stimulus and the
# model's words are written into the build folder by
# tests/cases/level/make_case.py; the bench is tests/level_tb.sv, built
# two-state from a random start. level-mutant runs it on a copy of the RTL
# whose tracker drops bit 31 of a low path's power from the level
# (tests/cases/level/pair_max_bit31.patch), and must fail.
LEVEL_WORK  ?= build/level$(BUILD_SUFFIX)
LEVEL_BENCH := tests/level_tb.sv
LEVEL_CASE  := $(LEVEL_WORK)/case/level

$(LEVEL_CASE).exp: tests/cases/level/make_case.py model/xeng_model.py
	python3 tests/cases/level/make_case.py --cells $(CELLS) --out $(@D)

# $(call level_run,RTL_ROOT,WORK)
define level_run
	mkdir -p $(2)
	python3 scripts/gate_models.py --liberty $(IHP_CELL_LIB) --cell sg13g2_slgcp_1 --output $(2)/clock_gates.v
	printf '%s\n' +define+FUNCTIONAL $(abspath $(2))/clock_gates.v $(IHP_SRAM_MODELS) \
	  $(addprefix $(abspath $(1))/,$(IHP_RTL)) $(abspath $(LEVEL_BENCH)) > $(2)/files.f
	$(PINNED) $(call build_bench,$(2)/files.f,level_tb,$(abspath $(2))/obj) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
	$(PINNED) $(2)/obj/bench $(call bench_start,1) +case=$(abspath $(LEVEL_CASE)) > $(2)/run.log 2>&1; \
	  echo "bench exit status $$?" >> $(2)/run.log
	grep -E "^(ERROR|level|BENCH|bench exit)" $(2)/run.log | head -30
endef

level-bench: $(LEVEL_CASE).exp
	$(call level_run,.,$(LEVEL_WORK)/rtl)
	grep -qx "BENCH PASS" $(LEVEL_WORK)/rtl/run.log

level-mutant: $(LEVEL_CASE).exp
	rm -rf $(LEVEL_WORK)/mutant
	mkdir -p $(LEVEL_WORK)/mutant
	cp -r rtl $(LEVEL_WORK)/mutant/
	patch -s -p1 -d $(LEVEL_WORK)/mutant < tests/cases/level/pair_max_bit31.patch
	$(call level_run,$(LEVEL_WORK)/mutant,$(LEVEL_WORK)/mutant)
	grep -q "^BENCH FAIL" $(LEVEL_WORK)/mutant/run.log
	grep -q "^ERROR.*unexpected word" $(LEVEL_WORK)/mutant/run.log

.PHONY: level-bench level-mutant

# ----------------------------------------------------------------------
# Antennas across the partitions' edges
# ----------------------------------------------------------------------

# The kit's antenna deck decides once per net, over all metals, whether a
# gate has a diode, so a diode that a net reaches only through a higher
# metal protects it at the lower ones too. The top joins the partitions'
# pins on such nets. A stricter copy of the deck, written into the build
# folder by scripts/antenna_strict.py, runs on the merged top (about half
# an hour) and fails on any gate over a ratio of 220.
ANTENNA_DECK    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_WORK    ?= build/antenna$(BUILD_SUFFIX)
ANTENNA_GDS     ?= build/$(TOP_LEVEL)/final.gds
ANTENNA_THREADS ?= $(TOOL_THREADS)

$(ANTENNA_WORK)/strict.drc: scripts/antenna_strict.py $(ANTENNA_DECK)
	mkdir -p $(@D)
	python3 scripts/antenna_strict.py deck --kit-deck $(ANTENNA_DECK) --output $@

top-antenna: $(ANTENNA_WORK)/strict.drc
	rm -f $(ANTENNA_WORK)/xeng_top.lyrdb
	$(PINNED) klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=xeng_top \
	  -rd report=$(abspath $(ANTENNA_WORK))/xeng_top.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  -rd log=$(abspath $(ANTENNA_WORK))/xeng_top.drc.log > $(ANTENNA_WORK)/xeng_top.out 2>&1 \
	  || { tail -20 $(ANTENNA_WORK)/xeng_top.out; exit 1; }
	python3 scripts/antenna_strict.py judge --report $(ANTENNA_WORK)/xeng_top.lyrdb | tee $(ANTENNA_WORK)/xeng_top.rpt; \
	  exit $${PIPESTATUS[0]}

# The strict deck must flag both gates of the test layout, the one whose
# diode joins only through Metal3 included, and the kit's deck only the
# gate without a diode.
ANTENNA_NEGATIVE = $(ANTENNA_WORK)/negative

# $(call antenna_case,DECK,NAME)
antenna_case = klayout -b -r $(1) -rd input=$(abspath $(ANTENNA_NEGATIVE))/cases.gds -rd topcell=top -rd threads=1 \
  -rd report=$(abspath $(ANTENNA_NEGATIVE))/$(2).lyrdb > $(ANTENNA_NEGATIVE)/$(2).out 2>&1 \
  || { tail -20 $(ANTENNA_NEGATIVE)/$(2).out; exit 1; }

antenna-negative: $(ANTENNA_WORK)/strict.drc
	mkdir -p $(ANTENNA_NEGATIVE)
	klayout -b -r tests/cases/antenna/make_gds.py -rd output=$(abspath $(ANTENNA_NEGATIVE))/cases.gds
	$(call antenna_case,$<,strict)
	$(call antenna_case,$(ANTENNA_DECK),kit)
	! python3 scripts/antenna_strict.py judge --report $(ANTENNA_NEGATIVE)/strict.lyrdb > $(ANTENNA_NEGATIVE)/strict.rpt
	cat $(ANTENNA_NEGATIVE)/strict.rpt
	grep -q "^  gate in joined_above at" $(ANTENNA_NEGATIVE)/strict.rpt
	grep -q "^  gate in bare at" $(ANTENNA_NEGATIVE)/strict.rpt
	! python3 scripts/antenna_strict.py judge --report $(ANTENNA_NEGATIVE)/kit.lyrdb > $(ANTENNA_NEGATIVE)/kit.rpt
	grep -q "^  gate in bare at" $(ANTENNA_NEGATIVE)/kit.rpt
	! grep -q "^  gate in joined_above at" $(ANTENNA_NEGATIVE)/kit.rpt

.PHONY: top-antenna antenna-negative

# ----------------------------------------------------------------------
# Full rebuild and sign-off
# ----------------------------------------------------------------------

# Both levels to GDS, the partition's sign-off before the top's, then the
# project's own checks on the signed-off databases. One whole sign-off runs
# at a time. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=

signoff:
	CELLS=6 SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/run_signoff.sh

# The same for the eight-cell derivative, xeng_part8 and xeng_top8
signoff8:
	CELLS=8 SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/run_signoff.sh

.PHONY: signoff signoff8

-include flow/handoff/handoff.mk

-include flow/estimates/estimates.mk

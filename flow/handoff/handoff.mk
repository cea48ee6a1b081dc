# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and their read-back
# ----------------------------------------------------------------------

# Final databases and the folder of views. With the build folders pointed
# elsewhere, their files are read as they are and no layout is rebuilt.
HANDOFF_PART_BUILD ?= build/xeng_part
HANDOFF_TOP_BUILD  ?= build/xeng_top
HANDOFF_OUT        ?= build/handoff

# The databases as the constraints name them, such as "run top-05"
HANDOFF_PART_RUN ?= $(HANDOFF_PART_BUILD)/final.odb
HANDOFF_TOP_RUN  ?= $(HANDOFF_TOP_BUILD)/final.odb

HANDOFF_PART := $(abspath $(HANDOFF_PART_BUILD))
HANDOFF_TOP  := $(abspath $(HANDOFF_TOP_BUILD))
HANDOFF      := $(abspath $(HANDOFF_OUT))
HANDOFF_LOGS := $(HANDOFF)/logs

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := xeng_part xeng_top

# Instances of the partition at the top
HANDOFF_BLOCKS := u_part*

# ----------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------

# The SRAMs' fast view is characterized at -55 C
handoff_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
handoff_srams = $(foreach m,$(2),$(SRAM_REF)/lib/$(m)_$(subst m40C,m55C,$(1)).lib)

# $(call handoff_libs,LEVEL,CORNER,PARTITION_VIEWS). The top's partitions
# enter as their timing views.
handoff_libs = $(call handoff_cells,$(2)) \
  $(if $(filter xeng_part,$(1)),$(call handoff_srams,$(2),$(PART_SRAMS)), \
    $(call handoff_srams,$(2),$(TOP_SRAM)) $(3)/xeng_part_$(2).lib)

# Libraries of every corner, for the sessions that load all three
handoff_corner_env = HANDOFF_SLOW_LIBS="$(call handoff_libs,$(1),slow_1p08V_125C,$(2))" \
  HANDOFF_TYP_LIBS="$(call handoff_libs,$(1),typ_1p20V_25C,$(2))" \
  HANDOFF_FAST_LIBS="$(call handoff_libs,$(1),fast_1p32V_m40C,$(2))"

# Final database of each level, and its build folder
handoff_build = $(if $(filter xeng_part,$(1)),$(HANDOFF_PART),$(HANDOFF_TOP))
handoff_run   = $(if $(filter xeng_part,$(1)),$(HANDOFF_PART_RUN),$(HANDOFF_TOP_RUN))

# $(call handoff_session,SCRIPT,LOG) runs a layout session and shows the
# end of its log on failure
handoff_session = $(PNR_SCRIPT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-check handoff-timing-check handoff-pin-check handoff-check-negative handoff-clock-paths

# ----------------------------------------------------------------------
# Layout and the partition's own views
# ----------------------------------------------------------------------

$(HANDOFF)/xeng_part.gds: $(HANDOFF_PART)/final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/xeng_top.gds: $(HANDOFF_TOP)/final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# The partition's abstracts are written from its final database by its
# own flow, and are taken over only if they are not older than it.
HANDOFF_PART_ABSTRACTS := xeng_part.lef $(foreach corner,$(HANDOFF_CORNERS),xeng_part_$(corner).lib)

$(addprefix $(HANDOFF)/,$(HANDOFF_PART_ABSTRACTS)): $(HANDOFF)/%: $(HANDOFF_PART)/% $(HANDOFF_PART)/final.gds
	@if [ $< -ot $(HANDOFF_PART)/final.odb ]; then echo "$<: older than final.odb"; exit 1; fi
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# ----------------------------------------------------------------------
# Netlist, parasitics and constraints of each level
# ----------------------------------------------------------------------

# The constraints are read on the final trees with all three corners and
# written as plain commands. The flow's slack of each corner is kept
# beside them for the read-back.
define handoff_level
$(HANDOFF)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) &: \
  $(call handoff_build,$(1))/final.gds flow/handoff/parasitics.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$(call handoff_build,$(1))/final.odb HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef)" \
	  $$(call handoff_session,flow/handoff/parasitics.tcl,$(HANDOFF_LOGS)/$(1).parasitics.log)

$(HANDOFF)/$(1).%.sdc: $(call handoff_build,$(1))/final.gds constraints/$(1).%.sdc flow/handoff/constraints.tcl \
  scripts/handoff_sdc.py $(if $(filter xeng_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/xeng_part_$(corner).lib))
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_corner_env,$(1),$(HANDOFF_PART)) HANDOFF_DB=$(call handoff_build,$(1))/final.odb \
	  $(if $(filter xeng_top,$(1)),HANDOFF_BLOCKS="$(HANDOFF_BLOCKS)") \
	  HANDOFF_MODE=$$* HANDOFF_SDC=$(abspath constraints/$(1)).$$*.sdc \
	  HANDOFF_RAW_SDC=$(HANDOFF_LOGS)/$(1).$$*.written.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(1).$$*.figures \
	  $$(call handoff_session,flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/$(1).$$*.constraints.log)
	python3 scripts/handoff_sdc.py --raw $(HANDOFF_LOGS)/$(1).$$*.written.sdc \
	  --figures $(HANDOFF_LOGS)/$(1).$$*.figures --level $(1) --mode $$* --run "$(call handoff_run,$(1))" --out $$@

# The flow's final report read again on the same database, so that a
# difference in the reading of the constraints can be told from one in
# the views
$(HANDOFF_LOGS)/$(1).report.figures: $(call handoff_build,$(1))/final.gds flow/handoff/report.tcl \
  $(if $(filter xeng_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/xeng_part_$(corner).lib))
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_corner_env,$(1),$(HANDOFF_PART)) HANDOFF_DB=$(call handoff_build,$(1))/final.odb \
	  HANDOFF_SDC=$(call handoff_build,$(1))/final.sdc HANDOFF_FIGURES=$$@ \
	  $$(call handoff_session,flow/handoff/report.tcl,$(HANDOFF_LOGS)/$(1).report.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------
# Timing views and abstract of the top
# ----------------------------------------------------------------------

$(HANDOFF_LOGS)/xeng_top.abstract.sdc: constraints/xeng_top.func.sdc
	mkdir -p $(HANDOFF_LOGS)
	grep -v "^set_driving_cell" $< > $@

# One session for each corner, with only its libraries, the partition's
# views of that corner included
$(HANDOFF)/xeng_top_%.lib: $(HANDOFF_TOP)/final.gds $(HANDOFF_PART)/xeng_part_%.lib \
  $(HANDOFF_LOGS)/xeng_top.abstract.sdc flow/handoff/abstract.tcl
	HANDOFF_DB=$(HANDOFF_TOP)/final.odb HANDOFF_LIBS="$(call handoff_libs,xeng_top,$*,$(HANDOFF_PART))" \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/xeng_top.abstract.sdc HANDOFF_LEVEL=xeng_top HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  $(if $(findstring slow,$*),HANDOFF_LEF=$(HANDOFF)/xeng_top.lef) \
	  $(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/xeng_top_$*.abstract.log)

$(HANDOFF)/xeng_top.lef: $(HANDOFF)/xeng_top_slow_1p08V_125C.lib

# ----------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc))

handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "views of $(HANDOFF_PART_RUN) and $(HANDOFF_TOP_RUN) in $(HANDOFF)"

# ----------------------------------------------------------------------
# Read-back timing
# ----------------------------------------------------------------------

# The open timer reads nothing but the views, the kit's libraries and the
# partitions' timing views, which stand for the partitions at the top as
# they do in the flow and in sign-off. Its slack is compared with the
# flow's session on the final database and with the flow's own report.
HANDOFF_CHECK_VIEWS      ?= $(HANDOFF)
HANDOFF_CHECK_PART_VIEWS ?= $(HANDOFF_CHECK_VIEWS)
HANDOFF_CHECK_LOGS       ?= $(HANDOFF_LOGS)/readback

define newline


endef
comma := ,

# $(call handoff_readback,LEVEL,MODE)
define handoff_readback
	@echo "read-back of $(1) in $(2)"
	@READBACK_TOP=$(1) READBACK_NETLISTS=$(HANDOFF_CHECK_VIEWS)/$(1).v READBACK_SDC=$(HANDOFF_CHECK_VIEWS)/$(1).$(2).sdc \
	  $(if $(filter xeng_top,$(1)),READBACK_BLOCKS="$(HANDOFF_BLOCKS)") \
	  READBACK_SLOW_LIBS="$(call handoff_libs,$(1),slow_1p08V_125C,$(HANDOFF_CHECK_PART_VIEWS))" \
	  READBACK_FAST_LIBS="$(call handoff_libs,$(1),fast_1p32V_m40C,$(HANDOFF_CHECK_PART_VIEWS))" \
	  READBACK_SLOW_SPEF=$(HANDOFF_CHECK_VIEWS)/$(1)_slow_1p08V_125C.spef \
	  READBACK_FAST_SPEF=$(HANDOFF_CHECK_VIEWS)/$(1)_fast_1p32V_m40C.spef \
	  $(PINNED) sta -no_splash -exit flow/handoff/readback.tcl > $(HANDOFF_CHECK_LOGS)/$(1).$(2).log 2>&1 \
	  || echo "readback session ended with $$?" >> $(HANDOFF_CHECK_LOGS)/$(1).$(2).log
endef

handoff-timing-check: $(HANDOFF_VIEWS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level).report.figures)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_readback,$(level),$(mode))$(newline)))
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/handoff_timing.py --level $$level \
	    $(foreach mode,$(HANDOFF_MODES),--mode $(mode):$(HANDOFF_CHECK_LOGS)/$$level.$(mode).log:$(HANDOFF_LOGS)/$$level.$(mode).figures) \
	    --report $$(if [ $$level = xeng_part ]; then echo $(HANDOFF_PART); else echo $(HANDOFF_TOP); fi)/final_timing.rpt \
	    --report-figures $(HANDOFF_LOGS)/$$level.report.figures \
	    || status=1; \
	done; \
	echo "hand-off read-back timing: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# ----------------------------------------------------------------------
# Read-back of the abstracts
# ----------------------------------------------------------------------

# Each abstract is read by the open layout program into a new floorplan
# of its own, with the kit's LEF files, and its pins are checked against
# the pin tables of the integration notes.
handoff_pin_lefs  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(if $(filter xeng_part,$(1)),$(PART_SRAMS),$(TOP_SRAM)),$(SRAM_REF)/lef/$(m).lef) \
  $(HANDOFF_CHECK_VIEWS)/$(1).lef
handoff_pin_table = $(if $(filter xeng_part,$(1)),Partition pin sides,Pin sides)

# $(call handoff_pins,LEVEL)
define handoff_pins
	@echo "abstract of $(1) in a new floorplan"
	@PINS_LEFS="$(call handoff_pin_lefs,$(1))" PINS_BLOCK=$(1) PINS_REPORT=$(HANDOFF_CHECK_LOGS)/$(1).pins \
	  $(PINNED) openroad -exit -no_init -no_splash flow/handoff/pins.tcl > $(HANDOFF_CHECK_LOGS)/$(1).pins.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_LOGS)/$(1).pins.log; rm -f $(HANDOFF_CHECK_LOGS)/$(1).pins; }
	@python3 scripts/handoff_pins.py --level $(1) --pins $(HANDOFF_CHECK_LOGS)/$(1).pins --doc doc/integration.rst \
	  --table "$(call handoff_pin_table,$(1))" --netlist $(HANDOFF_CHECK_VIEWS)/$(1).v \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_CHECK_VIEWS)/$(1)_$(corner).lib) \
	  $(if $(filter xeng_top,$(1)),--keepout) || echo $(1) >> $(HANDOFF_CHECK_LOGS)/pins.failed
endef

handoff-pin-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@rm -f $(HANDOFF_CHECK_LOGS)/pins.failed
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_pins,$(level))$(newline))
	@if [ -e $(HANDOFF_CHECK_LOGS)/pins.failed ]; then echo "hand-off abstract pins: FAIL"; exit 1; fi
	@echo "hand-off abstract pins: PASS"

# Skew window between the two clocks
include flow/handoff/clock_paths.mk

# ----------------------------------------------------------------------
# Both read-backs
# ----------------------------------------------------------------------

handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-timing-check || status=1; \
	$(MAKE) --no-print-directory handoff-pin-check || status=1; \
	echo "hand-off check: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# ----------------------------------------------------------------------
# Bad inputs that the read-backs must refuse
# ----------------------------------------------------------------------

# Each case links the views into a folder of its own, puts one bad view
# in, and runs a check there, which must fail. The netlist of the top's
# placement stage stands for a netlist of another run. The partition's
# timing views are those of HANDOFF_BAD_PART_VIEWS, the build folder of
# another partition layout, or else the handed-off views with the slow
# and fast corners swapped.
HANDOFF_NEGATIVE       := $(HANDOFF_LOGS)/negative
HANDOFF_BAD_NETLIST    ?= $(HANDOFF_TOP)/placed.v
HANDOFF_BAD_PART_VIEWS ?=
HANDOFF_BAD_PIN        ?= in_valid

handoff_swapped = $(if $(findstring slow,$(1)),fast_1p32V_m40C,$(if $(findstring fast,$(1)),slow_1p08V_125C,$(1)))
handoff_bad_lib = $(if $(HANDOFF_BAD_PART_VIEWS),$(abspath $(HANDOFF_BAD_PART_VIEWS))/xeng_part_$(1).lib, \
  $(HANDOFF)/xeng_part_$(call handoff_swapped,$(1)).lib)

# $(call handoff_negative,CASE,CHECK,SUBSTITUTION)
define handoff_negative
	rm -rf $(HANDOFF_NEGATIVE)/$(1) && mkdir -p $(HANDOFF_NEGATIVE)/$(1)
	for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(HANDOFF)/$$view $(HANDOFF_NEGATIVE)/$(1)/$$view; done
	cd $(HANDOFF_NEGATIVE)/$(1) && $(3)
	if $(MAKE) --no-print-directory $(2) HANDOFF_CHECK_VIEWS=$(HANDOFF_NEGATIVE)/$(1) \
	  HANDOFF_CHECK_LOGS=$(HANDOFF_NEGATIVE)/$(1)/logs > $(HANDOFF_NEGATIVE)/$(1).log 2>&1; then \
	  echo "negative case $(1): the check passed on a bad view"; exit 1; fi
	grep -E "FAIL|agree|explained|^ {16}" $(HANDOFF_NEGATIVE)/$(1).log | cut -c1-240 | head -24
	@echo "negative case $(1): the check failed, as it must"
endef

handoff-check-negative: $(HANDOFF_VIEWS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level).report.figures)
	$(call handoff_negative,netlist,handoff-timing-check,rm xeng_top.v && ln -s $(abspath $(HANDOFF_BAD_NETLIST)) xeng_top.v)
	$(call handoff_negative,liberty,handoff-timing-check,$(foreach corner,$(HANDOFF_CORNERS),rm xeng_part_$(corner).lib && ln -s $(strip $(call handoff_bad_lib,$(corner))) xeng_part_$(corner).lib &&) true)
	$(call handoff_negative,lef,handoff-pin-check,rm xeng_top.lef && sed '/^  PIN $(HANDOFF_BAD_PIN)$$/$(comma)/^  END $(HANDOFF_BAD_PIN)$$/d' $(HANDOFF)/xeng_top.lef > xeng_top.lef)

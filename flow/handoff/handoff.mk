# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and their read-back
# ----------------------------------------------------------------------

# Final databases and the folder of views. With the build folders pointed
# elsewhere, their files are read as they are and no layout is rebuilt.
HANDOFF_PART_BUILD ?= build/$(PART_LEVEL)
HANDOFF_TOP_BUILD  ?= build/$(TOP_LEVEL)
HANDOFF_OUT        ?= build/handoff$(BUILD_SUFFIX)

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

# The views' file names carry the level, xeng_part8 and xeng_top8 in the
# eight-cell build, so that no view of it can be taken for a released one.
# Module, macro and cell names inside keep the module's name.
handoff_name       = $(1)$(LEVEL_SUFFIX)
HANDOFF_PART_NAME := $(PART_LEVEL)
HANDOFF_TOP_NAME  := $(TOP_LEVEL)

# Instances of the partition at the top
HANDOFF_BLOCKS := u_part*

# ----------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------

# The SRAMs' fast view is characterized at -55 C
handoff_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
handoff_srams = $(foreach m,$(2),$(SRAM_REF)/lib/$(m)_$(subst m40C,m55C,$(1)).lib)

# Timing view of a level in a mode: $(call handoff_view,FOLDER,LEVEL,MODE,CORNER).
# The partition's build folder keeps the module's name in its functional
# views, which the top's flow reads, and every hand-off folder the level's.
handoff_view = $(1)/$(if $(filter $(HANDOFF_PART),$(1)),$(2),$(call handoff_name,$(2)))_$(if $(filter shift,$(3)),shift_)$(4).lib

# $(call handoff_libs,LEVEL,CORNER,PARTITION_VIEWS[,MODE]). The top's
# partitions enter as their timing views of the mode, func by default.
handoff_libs = $(call handoff_cells,$(2)) \
  $(if $(filter xeng_part,$(1)),$(call handoff_srams,$(2),$(PART_SRAMS)), \
    $(call handoff_srams,$(2),$(TOP_SRAM)) $(call handoff_view,$(3),xeng_part,$(4),$(2)))

# Libraries of every corner, for the sessions that load all three:
# $(call handoff_corner_env,LEVEL,PARTITION_VIEWS[,MODE])
handoff_corner_env = HANDOFF_SLOW_LIBS="$(call handoff_libs,$(1),slow_1p08V_125C,$(2),$(3))" \
  HANDOFF_TYP_LIBS="$(call handoff_libs,$(1),typ_1p20V_25C,$(2),$(3))" \
  HANDOFF_FAST_LIBS="$(call handoff_libs,$(1),fast_1p32V_m40C,$(2),$(3))"

# The flow's sessions on the final databases read the partition's own
# functional views, and its shift views as the hand-off writes them
handoff_part_views = $(if $(filter shift,$(1)),$(HANDOFF),$(HANDOFF_PART))
handoff_block_views = $(if $(filter xeng_top,$(1)), \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(call handoff_part_views,$(2)),xeng_part,$(2),$(corner))))

# Final database of each level, and its build folder
handoff_build = $(if $(filter xeng_part,$(1)),$(HANDOFF_PART),$(HANDOFF_TOP))
handoff_run   = $(if $(filter xeng_part,$(1)),$(HANDOFF_PART_RUN),$(HANDOFF_TOP_RUN))

# Handed-off SPEF of a level at a corner, and the variables that give a
# session the files of the named corners: $(call handoff_spef_env,LEVEL,CORNERS)
handoff_spef     = $(HANDOFF)/$(call handoff_name,$(1))_$(2).spef
handoff_spef_env = $(foreach corner,$(2),HANDOFF_$(call handoff_upper,$(corner))_SPEF=$(call handoff_spef,$(1),$(corner)))
handoff_upper    = $(if $(findstring slow,$(1)),SLOW,$(if $(findstring typ,$(1)),TYP,FAST))

# $(call handoff_session,SCRIPT,LOG) runs a layout session and shows the
# end of its log on failure
handoff_session = $(PNR_SCRIPT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-names handoff-check handoff-name-check handoff-timing-check handoff-view-check \
  handoff-pin-check handoff-access-check handoff-check-negative handoff-clock-paths

# ----------------------------------------------------------------------
# Layout and the partition's own views
# ----------------------------------------------------------------------

$(HANDOFF)/$(HANDOFF_PART_NAME).gds: $(HANDOFF_PART)/final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/$(HANDOFF_TOP_NAME).gds: $(HANDOFF_TOP)/final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# The partition's abstracts are written from its final database by its
# own flow, and are taken over only if they are not older than it. The
# timing views take the level's name as their library's name.
HANDOFF_PART_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_PART_NAME)_$(corner).lib)

$(HANDOFF)/$(HANDOFF_PART_NAME).lef: $(HANDOFF_PART)/xeng_part.lef $(HANDOFF_PART)/final.gds
	@if [ $< -ot $(HANDOFF_PART)/final.odb ]; then echo "$<: older than final.odb"; exit 1; fi
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_PART_LIBS): $(HANDOFF)/$(HANDOFF_PART_NAME)_%.lib: $(HANDOFF_PART)/xeng_part_%.lib $(HANDOFF_PART)/final.gds
	@if [ $< -ot $(HANDOFF_PART)/final.odb ]; then echo "$<: older than final.odb"; exit 1; fi
	mkdir -p $(HANDOFF_LOGS)
	sed 's/^library (xeng_part_$*) {$$/library ($(HANDOFF_PART_NAME)_$*) {/' $< > $@

# ----------------------------------------------------------------------
# Netlist, parasitics and constraints of each level
# ----------------------------------------------------------------------

# The constraints are read on the final trees with all three corners and
# written as plain commands. The flow's slack of each corner is kept
# beside them for the read-back. $(call handoff_constraints,LEVEL,MODE,NAME)
define handoff_constraints
$(HANDOFF)/$(3).$(2).sdc: $(call handoff_build,$(1))/final.gds constraints/$(1).$(2).sdc flow/handoff/constraints.tcl \
  scripts/handoff_sdc.py $(call handoff_block_views,$(1),$(2)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_corner_env,$(1),$(call handoff_part_views,$(2)),$(2)) HANDOFF_DB=$(call handoff_build,$(1))/final.odb \
	  $(call handoff_spef_env,$(1),$(HANDOFF_CORNERS)) \
	  $(if $(filter xeng_top,$(1)),HANDOFF_BLOCKS="$(HANDOFF_BLOCKS)") \
	  HANDOFF_MODE=$(2) HANDOFF_SDC=$(abspath constraints/$(1)).$(2).sdc \
	  HANDOFF_RAW_SDC=$(HANDOFF_LOGS)/$(3).$(2).written.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(3).$(2).figures \
	  $$(call handoff_session,flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/$(3).$(2).constraints.log)
	python3 scripts/handoff_sdc.py --raw $(HANDOFF_LOGS)/$(3).$(2).written.sdc \
	  --figures $(HANDOFF_LOGS)/$(3).$(2).figures --level $(3) --mode $(2) --run "$(call handoff_run,$(1))" --out $$@

endef

# The SPEF of each corner is the level's own extraction of its final DEF,
# which reads the DEF as sign-off does and equals sign-off's file of that
# corner net by net (run parasitics-01)
# $(call handoff_level,LEVEL,NAME)
define handoff_level
$(HANDOFF)/$(2).v: $(call handoff_build,$(1))/final.gds flow/handoff/netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$(call handoff_build,$(1))/final.odb HANDOFF_NETLIST=$(HANDOFF)/$(2).v \
	  $$(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/$(2).netlist.log)

$(HANDOFF)/$(2)_%.spef: $(call handoff_build,$(1))/parasitics/%.spef
	mkdir -p $(HANDOFF_LOGS)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(1),$(mode),$(2)))

# The flow's final report read again on the same database, so that a
# difference in the reading of the constraints can be told from one in
# the views
$(HANDOFF_LOGS)/$(2).report.figures: $(call handoff_build,$(1))/final.gds flow/handoff/report.tcl \
  $(if $(filter xeng_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/xeng_part_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_corner_env,$(1),$(HANDOFF_PART)) HANDOFF_DB=$(call handoff_build,$(1))/final.odb \
	  $(call handoff_spef_env,$(1),slow_1p08V_125C fast_1p32V_m40C) \
	  HANDOFF_SDC=$(call handoff_build,$(1))/final.sdc HANDOFF_FIGURES=$$@ \
	  $$(call handoff_session,flow/handoff/report.tcl,$(HANDOFF_LOGS)/$(2).report.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_name,$(level)))))

# ----------------------------------------------------------------------
# Timing views and abstract of the top, shift views of both levels
# ----------------------------------------------------------------------

# Constraints of a level and mode without the driving cell, such as
# xeng_top.shift.abstract.sdc
$(HANDOFF_LOGS)/%.abstract.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_LOGS)
	grep -v "^set_driving_cell" $< > $@

# One session for each corner, with only its libraries, the partition's
# views of that corner included
$(HANDOFF)/$(HANDOFF_TOP_NAME)_%.lib: $(HANDOFF_TOP)/final.gds $(HANDOFF_PART)/xeng_part_%.lib \
  $(HANDOFF)/$(HANDOFF_TOP_NAME)_%.spef $(HANDOFF_LOGS)/xeng_top.func.abstract.sdc flow/handoff/abstract.tcl
	HANDOFF_DB=$(HANDOFF_TOP)/final.odb HANDOFF_LIBS="$(call handoff_libs,xeng_top,$*,$(HANDOFF_PART))" \
	  HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP_NAME)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/xeng_top.func.abstract.sdc HANDOFF_LEVEL=xeng_top HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(HANDOFF_TOP_NAME)_$* HANDOFF_LIB=$@ \
	  $(if $(findstring slow,$*),HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_TOP_NAME).lef) \
	  $(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(HANDOFF_TOP_NAME)_$*.abstract.log)

# Shift views of the partition from its final database, beside the
# functional views that its own flow writes and the top's flow reads
$(HANDOFF)/$(HANDOFF_PART_NAME)_shift_%.lib: $(HANDOFF_PART)/final.gds $(HANDOFF)/$(HANDOFF_PART_NAME)_%.spef \
  $(HANDOFF_LOGS)/xeng_part.shift.abstract.sdc flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$(HANDOFF_PART)/final.odb HANDOFF_LIBS="$(call handoff_libs,xeng_part,$*)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_PART_NAME)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/xeng_part.shift.abstract.sdc HANDOFF_LEVEL=xeng_part HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(HANDOFF_PART_NAME)_shift_$* HANDOFF_LIB=$@ \
	  $(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(HANDOFF_PART_NAME)_shift_$*.abstract.log)

# Shift views of the top, with the partitions' shift views inside
$(HANDOFF)/$(HANDOFF_TOP_NAME)_shift_%.lib: $(HANDOFF_TOP)/final.gds $(HANDOFF)/$(HANDOFF_PART_NAME)_shift_%.lib \
  $(HANDOFF)/$(HANDOFF_TOP_NAME)_%.spef $(HANDOFF_LOGS)/xeng_top.shift.abstract.sdc flow/handoff/abstract.tcl
	HANDOFF_DB=$(HANDOFF_TOP)/final.odb HANDOFF_LIBS="$(call handoff_libs,xeng_top,$*,$(HANDOFF),shift)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP_NAME)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/xeng_top.shift.abstract.sdc HANDOFF_LEVEL=xeng_top HANDOFF_CORNER=$* \
	  HANDOFF_LIBRARY=$(HANDOFF_TOP_NAME)_shift_$* HANDOFF_LIB=$@ \
	  $(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(HANDOFF_TOP_NAME)_shift_$*.abstract.log)

$(HANDOFF)/$(HANDOFF_TOP_NAME).lef: $(HANDOFF)/$(HANDOFF_TOP_NAME)_slow_1p08V_125C.lib

# ----------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------

HANDOFF_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_name,$(level)))
HANDOFF_VIEWS := $(foreach name,$(HANDOFF_NAMES), \
  $(HANDOFF)/$(name).gds $(HANDOFF)/$(name).lef $(HANDOFF)/$(name).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(name)_$(corner).lib $(HANDOFF)/$(name)_shift_$(corner).lib \
    $(HANDOFF)/$(name)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(name).$(mode).sdc))

# $(call handoff_library_names,FOLDER) fails unless every timing view in
# the folder names its library as its file is named, so that a view that
# was renamed, or taken from the other build, shows
handoff_library_names = cd $(1) && for view in $(notdir $(filter %.lib,$(HANDOFF_VIEWS))); do \
  if ! grep -qx "library ($${view%.lib}) {" $$view; then echo "$$view: library not named $${view%.lib}"; exit 1; fi; \
  done

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	@$(call handoff_library_names,$(HANDOFF))
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

# A leftover view file in the folder, such as a derivative view under the
# module's name from an earlier build, fails the hand-off until removed
handoff: $(HANDOFF)/SHA256SUMS
	@cd $(HANDOFF) && for file in *.gds *.lef *.lib *.v *.spef *.sdc; do \
	  case " $(notdir $(HANDOFF_VIEWS)) " in *" $$file "*) ;; \
	    *) if [ -e "$$file" ]; then echo "$(HANDOFF_OUT)/$$file: no view of this build"; exit 1; fi ;; esac; \
	done
	@echo "views of $(HANDOFF_PART_RUN) and $(HANDOFF_TOP_RUN) in $(HANDOFF)"

# The views' names, one a line
handoff-names:
	@printf '%s\n' $(notdir $(HANDOFF_VIEWS))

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
open  := (

# Library names of the views as they are read back
handoff-name-check: $(HANDOFF)/SHA256SUMS
	@if ( $(call handoff_library_names,$(HANDOFF_CHECK_VIEWS)) ); then echo "hand-off view names: PASS"; \
	else echo "hand-off view names: FAIL"; exit 1; fi

# $(call handoff_readback,LEVEL,MODE,NAME)
define handoff_readback
	@echo "read-back of $(3) in $(2)"
	@READBACK_TOP=$(1) READBACK_NETLISTS=$(HANDOFF_CHECK_VIEWS)/$(3).v READBACK_SDC=$(HANDOFF_CHECK_VIEWS)/$(3).$(2).sdc \
	  $(if $(filter xeng_top,$(1)),READBACK_BLOCKS="$(HANDOFF_BLOCKS)") \
	  READBACK_SLOW_LIBS="$(call handoff_libs,$(1),slow_1p08V_125C,$(HANDOFF_CHECK_PART_VIEWS),$(2))" \
	  READBACK_FAST_LIBS="$(call handoff_libs,$(1),fast_1p32V_m40C,$(HANDOFF_CHECK_PART_VIEWS),$(2))" \
	  READBACK_SLOW_SPEF=$(HANDOFF_CHECK_VIEWS)/$(3)_slow_1p08V_125C.spef \
	  READBACK_FAST_SPEF=$(HANDOFF_CHECK_VIEWS)/$(3)_fast_1p32V_m40C.spef \
	  $(PINNED) sta -no_splash -exit flow/handoff/readback.tcl > $(HANDOFF_CHECK_LOGS)/$(3).$(2).log 2>&1 \
	  || echo "readback session ended with $$?" >> $(HANDOFF_CHECK_LOGS)/$(3).$(2).log
endef

handoff-timing-check: $(HANDOFF)/SHA256SUMS $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_LOGS)/$(name).report.figures)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_readback,$(level),$(mode),$(call handoff_name,$(level)))$(newline)))
	@status=0; for name in $(HANDOFF_NAMES); do \
	  python3 scripts/handoff_timing.py --level $$name \
	    $(foreach mode,$(HANDOFF_MODES),--mode $(mode):$(HANDOFF_CHECK_LOGS)/$$name.$(mode).log:$(HANDOFF_LOGS)/$$name.$(mode).figures) \
	    --report $$(if [ $$name = $(HANDOFF_PART_NAME) ]; then echo $(HANDOFF_PART); else echo $(HANDOFF_TOP); fi)/final_timing.rpt \
	    --report-figures $(HANDOFF_LOGS)/$$name.report.figures \
	    || status=1; \
	done; \
	echo "hand-off read-back timing: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# ----------------------------------------------------------------------
# Read-back of the timing views at the ports
# ----------------------------------------------------------------------

# Each timing view stands in a netlist of its own as one instance, and its
# port slack is compared with that of the final database at the same
# corner, under the handed-off constraints with every port delay counted
# from the clock port. The database's figures do not depend on the views
# under check and are kept. The functional views are written with scan_en
# free, as the flow reads it, so it stays free on both sides.
HANDOFF_PORTS       := $(HANDOFF_LOGS)/ports
HANDOFF_CHECK_PORTS ?= $(HANDOFF_CHECK_LOGS)/ports

handoff_short = $(firstword $(subst _, ,$(1)))

# $(call handoff_ports_flow,LEVEL,MODE,CORNER,NAME)
define handoff_ports_flow
$(HANDOFF_PORTS)/$(4).$(2).$(3).flow: $(call handoff_build,$(1))/final.gds $(HANDOFF)/$(4).$(2).sdc \
  $(call handoff_spef,$(1),$(3)) flow/handoff/ports.tcl scripts/handoff_ports.py $(call handoff_block_views,$(1),$(2))
	mkdir -p $(HANDOFF_PORTS)
	python3 scripts/handoff_ports.py sdc --sdc $(HANDOFF)/$(4).$(2).sdc --corner $(call handoff_short,$(3)) \
	  $(if $(filter func,$(2)),--free scan_en) --out $$@.sdc
	PORTS_LIBS="$(call handoff_libs,$(1),$(3),$(call handoff_part_views,$(2)),$(2))" \
	  PORTS_DB=$(call handoff_build,$(1))/final.odb PORTS_SDC=$$@.sdc PORTS_SPEF=$(call handoff_spef,$(1),$(3)) \
	  $(PNR_SCRIPT) flow/handoff/ports.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@

endef

HANDOFF_PORT_FIGURES := $(foreach name,$(HANDOFF_NAMES),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORTS)/$(name).$(mode).$(corner).flow)))

$(eval $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_ports_flow,$(level),$(mode),$(corner),$(call handoff_name,$(level)))))))

# $(call handoff_ports_view,LEVEL,MODE,CORNER,NAME). The wrapper's module
# is named after the module of the level's netlist.
define handoff_ports_view
	@PORTS_LIBS=$(call handoff_view,$(HANDOFF_CHECK_VIEWS),$(1),$(2),$(3)) \
	  PORTS_NETLIST=$(HANDOFF_CHECK_PORTS)/$(4).wrapper.v PORTS_TOP=$(1)_view \
	  PORTS_SDC=$(HANDOFF_PORTS)/$(4).$(2).$(3).flow.sdc \
	  $(PINNED) sta -no_splash -exit flow/handoff/ports.tcl > $(HANDOFF_CHECK_PORTS)/$(4).$(2).$(3).view 2>&1 \
	  || echo "view session ended with $$?" >> $(HANDOFF_CHECK_PORTS)/$(4).$(2).$(3).view
endef

handoff-view-check: $(HANDOFF)/SHA256SUMS $(HANDOFF_PORT_FIGURES)
	@mkdir -p $(HANDOFF_CHECK_PORTS)
	@rm -f $(HANDOFF_CHECK_PORTS)/failed
	@for name in $(HANDOFF_NAMES); do \
	  python3 scripts/handoff_ports.py wrapper --netlist $(HANDOFF_CHECK_VIEWS)/$$name.v \
	    --out $(HANDOFF_CHECK_PORTS)/$$name.wrapper.v || echo $$name >> $(HANDOFF_CHECK_PORTS)/failed; \
	done
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_ports_view,$(level),$(mode),$(corner),$(call handoff_name,$(level)))$(newline))))
	@for name in $(HANDOFF_NAMES); do for mode in $(HANDOFF_MODES); do \
	  python3 scripts/handoff_ports.py check --level $$name --mode $$mode --sdc $(HANDOFF)/$$name.$$mode.sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner):$(HANDOFF_CHECK_PORTS)/$$name.$$mode.$(corner).view:$(HANDOFF_PORTS)/$$name.$$mode.$(corner).flow) \
	    || echo $$name >> $(HANDOFF_CHECK_PORTS)/failed; \
	done; done
	@if [ -e $(HANDOFF_CHECK_PORTS)/failed ]; then echo "hand-off view ports: FAIL"; exit 1; fi
	@echo "hand-off view ports: PASS"

# ----------------------------------------------------------------------
# Read-back of the abstracts
# ----------------------------------------------------------------------

# Each abstract is read by the open layout program into a new floorplan
# of its own, with the kit's LEF files, and its pins are checked against
# the pin tables of the integration notes. The derivative's top has a
# table of its own, and its partition keeps the released pin sides.
handoff_pin_lefs  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(if $(filter xeng_part,$(1)),$(PART_SRAMS),$(TOP_SRAM)),$(SRAM_REF)/lef/$(m).lef) \
  $(HANDOFF_CHECK_VIEWS)/$(call handoff_name,$(1)).lef
handoff_pin_table = $(if $(filter xeng_part,$(1)),Partition pin sides,Pin sides$(if $(LEVEL_SUFFIX), of $(TOP_LEVEL)))

# $(call handoff_pins,LEVEL,NAME)
define handoff_pins
	@echo "abstract of $(2) in a new floorplan"
	@PINS_LEFS="$(call handoff_pin_lefs,$(1))" PINS_BLOCK=$(1) PINS_REPORT=$(HANDOFF_CHECK_LOGS)/$(2).pins \
	  $(PINNED) openroad -exit -no_init -no_splash flow/handoff/pins.tcl > $(HANDOFF_CHECK_LOGS)/$(2).pins.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_LOGS)/$(2).pins.log; rm -f $(HANDOFF_CHECK_LOGS)/$(2).pins; }
	@python3 scripts/handoff_pins.py --level $(2) --pins $(HANDOFF_CHECK_LOGS)/$(2).pins --doc doc/integration.rst \
	  --table "$(call handoff_pin_table,$(1))" --netlist $(HANDOFF_CHECK_VIEWS)/$(2).v \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_CHECK_VIEWS)/$(2)_$(corner).lib) \
	  $(if $(filter xeng_top,$(1)),--keepout) || echo $(2) >> $(HANDOFF_CHECK_LOGS)/pins.failed
endef

handoff-pin-check: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@rm -f $(HANDOFF_CHECK_LOGS)/pins.failed
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_pins,$(level),$(call handoff_name,$(level)))$(newline))
	@if [ -e $(HANDOFF_CHECK_LOGS)/pins.failed ]; then echo "hand-off abstract pins: FAIL"; exit 1; fi
	@echo "hand-off abstract pins: PASS"

# ----------------------------------------------------------------------
# Access to every pin of the abstracts
# ----------------------------------------------------------------------

# Each abstract is placed as a fixed block in a die 50.4 um larger on
# every side. The router wires a port on the die's edge to every signal
# pin, and the grid generator lays a ring and straps of the chip that
# reach every supply pin. The rule check and the script then judge the
# frame, which the session also writes as a DEF. The frame takes the
# tracks of both levels' own layouts.
handoff_access_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_CHECK_VIEWS)/$(call handoff_name,$(1)).lef

# $(call handoff_access,LEVEL,NAME)
define handoff_access
	@echo "abstract of $(2) in a frame with the chip's wires and straps"
	@rm -f $(HANDOFF_CHECK_LOGS)/$(2).access.facts $(HANDOFF_CHECK_LOGS)/$(2).access.drc
	@ACCESS_LEFS="$(call handoff_access_lefs,$(1))" ACCESS_BLOCK=$(1) ACCESS_SITE=CoreSite \
	  ACCESS_TRACKS=flow/xeng_part/tracks.tcl ACCESS_LAYERS=Metal2-Metal5 \
	  ACCESS_ROUTE_DRC=$(HANDOFF_CHECK_LOGS)/$(2).access.route.drc ACCESS_DRC=$(HANDOFF_CHECK_LOGS)/$(2).access.drc \
	  ACCESS_DEF=$(HANDOFF_CHECK_LOGS)/$(2).access.def ACCESS_FACTS=$(HANDOFF_CHECK_LOGS)/$(2).access.facts \
	  $(PNR_SCRIPT) flow/handoff/access.tcl > $(HANDOFF_CHECK_LOGS)/$(2).access.log 2>&1 \
	  || tail -5 $(HANDOFF_CHECK_LOGS)/$(2).access.log
	@python3 scripts/handoff_access.py check --level $(2) --facts $(HANDOFF_CHECK_LOGS)/$(2).access.facts \
	  --drc $(HANDOFF_CHECK_LOGS)/$(2).access.drc || echo $(2) >> $(HANDOFF_CHECK_LOGS)/access.failed
endef

handoff-access-check: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@rm -f $(HANDOFF_CHECK_LOGS)/access.failed
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_access,$(level),$(call handoff_name,$(level)))$(newline))
	@if [ -e $(HANDOFF_CHECK_LOGS)/access.failed ]; then echo "hand-off pin access: FAIL"; exit 1; fi
	@echo "hand-off pin access: PASS"

# Skew window between the two clocks
include flow/handoff/clock_paths.mk

# ----------------------------------------------------------------------
# All read-backs
# ----------------------------------------------------------------------

handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-name-check || status=1; \
	$(MAKE) --no-print-directory handoff-timing-check || status=1; \
	$(MAKE) --no-print-directory handoff-view-check || status=1; \
	$(MAKE) --no-print-directory handoff-pin-check || status=1; \
	$(MAKE) --no-print-directory handoff-access-check || status=1; \
	echo "hand-off check: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# ----------------------------------------------------------------------
# Bad inputs that the read-backs must refuse
# ----------------------------------------------------------------------

# Each case links the views into a folder of its own, puts one bad view
# in, and runs a check there, which must fail. The name case stands for a
# view of the other build under this build's name, by the other build's
# library name in the partition's slow view. The netlist of the top's
# placement stage stands for a netlist of another run. The partition's
# timing views are those of HANDOFF_BAD_PART_VIEWS, the build folder of
# another partition layout, or else the handed-off views with the slow
# and fast corners swapped. The shift case hands off the top's functional
# views under the shift views' names. For the access cases the first
# shape of one pin is moved 1 um in from its edge, so that the abstract's
# obstruction lies across its access.
HANDOFF_NEGATIVE       := $(HANDOFF_LOGS)/negative
HANDOFF_BAD_NETLIST    ?= $(HANDOFF_TOP)/placed.v
HANDOFF_BAD_PART_VIEWS ?=
HANDOFF_BAD_PIN        ?= in_valid
HANDOFF_BAD_SUPPLY     ?= VDD

HANDOFF_OTHER_PART := $(if $(LEVEL_SUFFIX),xeng_part,xeng_part8)

handoff_swapped = $(if $(findstring slow,$(1)),fast_1p32V_m40C,$(if $(findstring fast,$(1)),slow_1p08V_125C,$(1)))
handoff_bad_lib = $(if $(HANDOFF_BAD_PART_VIEWS),$(abspath $(HANDOFF_BAD_PART_VIEWS))/xeng_part_$(1).lib, \
  $(HANDOFF)/$(HANDOFF_PART_NAME)_$(call handoff_swapped,$(1)).lib)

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

handoff-check-negative: $(HANDOFF)/SHA256SUMS $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_LOGS)/$(name).report.figures)
	@if [ ! -s $(HANDOFF_BAD_NETLIST) ]; then echo "$(HANDOFF_BAD_NETLIST): no netlist for the netlist case"; exit 1; fi
	$(call handoff_negative,name,handoff-name-check,rm $(HANDOFF_PART_NAME)_slow_1p08V_125C.lib && sed 's/^library $(open)$(HANDOFF_PART_NAME)_/library $(open)$(HANDOFF_OTHER_PART)_/' $(HANDOFF)/$(HANDOFF_PART_NAME)_slow_1p08V_125C.lib > $(HANDOFF_PART_NAME)_slow_1p08V_125C.lib)
	$(call handoff_negative,netlist,handoff-timing-check,rm $(HANDOFF_TOP_NAME).v && ln -s $(abspath $(HANDOFF_BAD_NETLIST)) $(HANDOFF_TOP_NAME).v)
	$(call handoff_negative,liberty,handoff-timing-check,$(foreach corner,$(HANDOFF_CORNERS),rm $(HANDOFF_PART_NAME)_$(corner).lib && ln -s $(strip $(call handoff_bad_lib,$(corner))) $(HANDOFF_PART_NAME)_$(corner).lib &&) true)
	$(call handoff_negative,lef,handoff-pin-check,rm $(HANDOFF_TOP_NAME).lef && sed '/^  PIN $(HANDOFF_BAD_PIN)$$/$(comma)/^  END $(HANDOFF_BAD_PIN)$$/d' $(HANDOFF)/$(HANDOFF_TOP_NAME).lef > $(HANDOFF_TOP_NAME).lef)
	$(call handoff_negative,shift-liberty,handoff-view-check,$(foreach corner,$(HANDOFF_CORNERS),rm $(HANDOFF_TOP_NAME)_shift_$(corner).lib && ln -s $(HANDOFF)/$(HANDOFF_TOP_NAME)_$(corner).lib $(HANDOFF_TOP_NAME)_shift_$(corner).lib &&) true)
	$(call handoff_negative,access-supply,handoff-access-check,rm $(HANDOFF_TOP_NAME).lef && python3 $(CURDIR)/scripts/handoff_access.py bury --lef $(HANDOFF)/$(HANDOFF_TOP_NAME).lef --out $(HANDOFF_TOP_NAME).lef --pin $(HANDOFF_BAD_SUPPLY))
	$(call handoff_negative,access-signal,handoff-access-check,rm $(HANDOFF_TOP_NAME).lef && python3 $(CURDIR)/scripts/handoff_access.py bury --lef $(HANDOFF)/$(HANDOFF_TOP_NAME).lef --out $(HANDOFF_TOP_NAME).lef --pin $(HANDOFF_BAD_PIN))

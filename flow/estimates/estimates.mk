# ----------------------------------------------------------------------
# estimates.mk
# Wire estimates of a level against its extraction
# ----------------------------------------------------------------------

# make rc-compare LEVEL=xeng_part|xeng_top, the partition by default. The input folder holds the
# level's global_route.odb and final.def, and the top also reads the
# partition's abstract and slow timing view.
RC_INPUT     ?= build/$(LEVEL_NAME)
RC_PART_VIEW ?= build/$(PART_LEVEL)
RC_OUT       ?= build/estimates/$(LEVEL_NAME)

RC_SETS := platform platform_kit_vias kit_sheet kit_lef extraction_fit extraction_fit_rc

RC_TOP_LEFS := $(filter-out %/xeng_part.lef,$(TOP_LEFS)) $(RC_PART_VIEW)/xeng_part.lef
RC_TOP_LIBS := $(filter-out %/xeng_part_slow_1p08V_125C.lib,$(TOP_SLOW_LIBS)) \
               $(RC_PART_VIEW)/xeng_part_slow_1p08V_125C.lib

rc_lefs = $(if $(filter xeng_top,$(LEVEL_MODULE)),$(RC_TOP_LEFS),$(PART_LEFS))
rc_libs = $(if $(filter xeng_top,$(LEVEL_MODULE)),$(RC_TOP_LIBS),$(PART_SLOW_LIBS))

RC_ENV = RC_OUT=$(abspath $(RC_OUT)) RC_THREADS=$(TOOL_THREADS) RC_LIBS="$(rc_libs)"

RC_TABLES = --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --platform $(PLATFORM_DIR)/setRC.tcl \
  --kinds $(RC_OUT)/routed_kinds.csv --extracted $(RC_OUT)/extracted.spef --routed $(RC_OUT)/routed_lengths.csv

.PHONY: rc-compare

rc-compare:
	@test "$(LEVEL_MODULE)" = xeng_part -o "$(LEVEL_MODULE)" = xeng_top || { echo "LEVEL must be xeng_part or xeng_top"; exit 1; }
	rm -rf $(RC_OUT) && mkdir -p $(RC_OUT)/sets

	# Extraction of the routed DEF as the flow and sign-off make it, and the
	# candidate sets with the fit to it
	$(RC_ENV) RC_STEP=extract RC_PART=spef RC_LEFS="$(rc_lefs)" RC_DEF=$(abspath $(RC_INPUT))/final.def \
	  $(EXTRACT_SCRIPT) flow/estimates/compare.tcl > $(RC_OUT)/extract.log 2>&1 \
	  || { tail -20 $(RC_OUT)/extract.log; exit 1; }
	$(RC_ENV) RC_STEP=extract RC_PART=lengths RC_LEFS="$(rc_lefs)" RC_DEF=$(abspath $(RC_INPUT))/final.def \
	  $(PNR_SCRIPT) flow/estimates/compare.tcl > $(RC_OUT)/lengths.log 2>&1 \
	  || { tail -20 $(RC_OUT)/lengths.log; exit 1; }
	python3 scripts/rc_compare.py sets $(RC_TABLES) --out $(RC_OUT)/sets

	# Estimates of the global route with every set
	$(RC_ENV) RC_STEP=estimate RC_SETS="$(RC_SETS)" RC_SET_DIR=$(abspath $(RC_OUT))/sets \
	  RC_DB=$(abspath $(RC_INPUT))/global_route.odb \
	  $(PNR_SCRIPT) flow/estimates/compare.tcl > $(RC_OUT)/estimate.log 2>&1 \
	  || { tail -20 $(RC_OUT)/estimate.log; exit 1; }

	python3 scripts/rc_compare.py compare $(RC_TABLES) --global-route $(RC_OUT)/global_route_lengths.txt \
	  --loads $(RC_OUT)/pin_loads.csv $(foreach set,$(RC_SETS),--estimate $(set)=$(RC_OUT)/estimate_$(set).spef) \
	  --report $(RC_OUT)/rc_compare.txt --nets $(RC_OUT)/rc_nets.csv

# ----------------------------------------------------------------------
# clock_paths.mk
# Skew window between the top's two clocks
# ----------------------------------------------------------------------

# The paths between core_clk and axi_clk lie inside the top, which its
# timing views do not show, so they are timed from the hand-off netlist,
# SPEF and SDC. One session for each mode and corner.
CLOCK_PATHS_VIEWS   ?= $(HANDOFF)
CLOCK_PATHS_LOGS    ?= $(HANDOFF_LOGS)/clock_paths
CLOCK_PATHS_MODES   := func shift
CLOCK_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# Skew in ns that the block tolerates either way at its clock pins
CLOCK_PATHS_LEAST := 0.5
CLOCK_PATHS_SKEW  ?= 0

.PHONY: handoff-clock-paths clock-paths-measure handoff-clock-paths-negative

handoff-clock-paths: $(HANDOFF)/SHA256SUMS
	@$(MAKE) --no-print-directory clock-paths-measure

# Each session ends in one line "window MODE CORNER ...". A session that
# fails or leaves no such line fails the check.
clock-paths-measure:
	@rm -rf $(CLOCK_PATHS_LOGS) && mkdir -p $(CLOCK_PATHS_LOGS)
	@echo "window between clk and s_axi_aclk from $(CLOCK_PATHS_VIEWS)"
	@status=0; \
	$(foreach mode,$(CLOCK_PATHS_MODES),$(foreach corner,$(CLOCK_PATHS_CORNERS), \
	  log=$(CLOCK_PATHS_LOGS)/$(mode)_$(corner).log; \
	  CLOCK_PATHS_MODE=$(mode) CLOCK_PATHS_CORNER=$(corner) CLOCK_PATHS_LEAST=$(CLOCK_PATHS_LEAST) \
	  CLOCK_PATHS_LIBS="$(call handoff_libs,xeng_top,$(corner),$(CLOCK_PATHS_VIEWS))" \
	  CLOCK_PATHS_NETLIST=$(CLOCK_PATHS_VIEWS)/$(HANDOFF_TOP_NAME).v \
	  CLOCK_PATHS_SDC=$(CLOCK_PATHS_VIEWS)/$(HANDOFF_TOP_NAME).$(mode).sdc \
	  CLOCK_PATHS_SPEF=$(CLOCK_PATHS_VIEWS)/$(HANDOFF_TOP_NAME)_$(corner).spef CLOCK_PATHS_SKEW=$(CLOCK_PATHS_SKEW) \
	  $(PINNED) sta -no_splash -exit flow/handoff/clock_paths.tcl > $$log 2>&1; \
	  session=$$?; \
	  grep -E "^(core_clk|axi_clk) " $$log | cut -c1-160; \
	  if ! grep -q "^window " $$log; then \
	    echo "window $(mode) $(corner) FAIL: the session ended with $$session and no result"; tail -5 $$log; status=1; \
	  else \
	    grep "^window " $$log; \
	    if [ $$session -ne 0 ] || ! grep -q "^window .* PASS$$" $$log; then status=1; fi; \
	  fi;)) \
	echo "clock paths: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# The same views with s_axi_aclk trailing clk by 0.6 ns outside the block,
# more than the window. The check must time every mode and corner there
# and fail on the window.
CLOCK_PATHS_BAD_SKEW := 0.6
CLOCK_PATHS_NEGATIVE := $(HANDOFF_LOGS)/clock_paths_negative

handoff-clock-paths-negative: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(HANDOFF_LOGS)
	@if $(MAKE) --no-print-directory clock-paths-measure CLOCK_PATHS_SKEW=$(CLOCK_PATHS_BAD_SKEW) \
	  CLOCK_PATHS_LOGS=$(CLOCK_PATHS_NEGATIVE) > $(CLOCK_PATHS_NEGATIVE).log 2>&1; then \
	  cat $(CLOCK_PATHS_NEGATIVE).log; echo "negative case: the check passed with $(CLOCK_PATHS_BAD_SKEW) ns of skew spent"; exit 1; fi
	@grep "^window " $(CLOCK_PATHS_NEGATIVE).log
	@if [ $$(grep -cE "^window \S+ \S+ trailing " $(CLOCK_PATHS_NEGATIVE).log) -ne $(words $(foreach mode,$(CLOCK_PATHS_MODES),$(CLOCK_PATHS_CORNERS))) ]; then \
	  echo "negative case: a mode or corner was not measured"; exit 1; fi
	@grep -q "^window .* FAIL$$" $(CLOCK_PATHS_NEGATIVE).log
	@echo "negative case: the check failed on the window, as it must"

# ----------------------------------------------------------------------
# tools.mk
# Tool commands and options of every flow step
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# The place and route flow calls its layout program by this variable
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# Every run is pinned to its own cores
TOOL_THREADS ?= 4
TOOL_CPUS    ?= 0-3
PINNED       := taskset -c $(TOOL_CPUS)

# Part of every content stamp, so a new tool release redoes the stages
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) --version 2>&1 | head -1; \
                         $(EQCHECK) --version 2>&1 | head -1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,SOURCES,SDC,LIBERTY,LEF,OUT_DIR)
# writes OUT_DIR/synth.v, its reports, and the stages that guide eqcheck
define synthesize
	rm -rf $(6)/synth_stages $(6)/synth_reports
	mkdir -p $(6)/synth_reports
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_NETLIST=$(6)/synth.v SYNTH_STAGES=$(6)/synth_stages SYNTH_REPORTS=$(6)/synth_reports \
	$(PINNED) $(GATESYN) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 \
	  || { tail -20 $(6)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(6)/synth.log || true
endef

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

# $(call flow_make,DESIGN_CONFIG,WORK_HOME) runs the stock flow on the layout
# program, from a netlist that synthesis has already written. The config's
# folder must be named after the design's nickname.
define flow_make
$(PINNED) $(MAKE) --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(2) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOOL_THREADS) \
  -o $(2)/results/ihp-sg13g2/$(notdir $(patsubst %/,%,$(dir $(1))))/base/1_2_yosys.v \
  -o $(2)/results/ihp-sg13g2/$(notdir $(patsubst %/,%,$(dir $(1))))/base/1_2_yosys.sdc
endef

# A script of plain OpenROAD commands, run in the layout program
PNR_SCRIPT = $(PINNED) $(OPENROAD_EXE) -exit -no_init

# Extraction runs in OpenROAD. On the same routed DEF and with the same
# rules and via resistance, laypnr's own extractor gave the partition's
# nets 6.7 % more capacitance at the median (46 % at the 99th percentile)
# than the sign-off's extraction, which OpenROAD gives byte for byte.
EXTRACT_SCRIPT = $(PINNED) openroad -exit -no_init

# Codes by which the layout program reports an SDC object or exception
# that matches nothing
PNR_UNMATCHED := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0473

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQCHECK_JOB := tools/eqcheck_job.py

# $(call equivalence,TOP,SOURCES,LIBERTY,NETLIST,STAGES,WORK_DIR,CONSTANTS,RESET)
# The checker refuses a path through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one below.
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --remove-port scan_out \
	  -o $(6)/in/reference.v $(2) > $(6)/reference.log 2>&1 \
	  || { tail -20 $(6)/reference.log; exit 1; }
	python3 $(EQCHECK_JOB) --top $(1) --reference $(6)/in/reference.v --netlist $(4) \
	  --stages $(5) --work $(6) --threads $(TOOL_THREADS) --constants "$(7)" --reset "$(8)" $(foreach lib,$(3),--lib $(lib))
	cd $$(realpath $(6)) && $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# $(call module_equivalence,TOP,REFERENCE_SOURCES,LIBERTY,NETLIST,STAGES,WORK_DIR,RESET,MODE,TIES,CONSTANTS)
# proves a synthesized module equal to a reference RTL, each clock gate of
# the netlist read as the load enable that it stands for; TIES holds inputs
# that only the netlist has, CONSTANTS inputs of both (NAME=VALUE)
define module_equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  -o $(6)/in/reference.v $(2) > $(6)/reference.log 2>&1 \
	  || { tail -20 $(6)/reference.log; exit 1; }
	python3 $(EQCHECK_JOB) --top $(1) --reference $(6)/in/reference.v --netlist $(4) --remove "" \
	  --stages $(5) --work $(6) --threads $(TOOL_THREADS) --reset "$(7)" --mode $(8) --tie "$(9)" --constants "$(10)" --gates-as-enables \
	  $(foreach lib,$(3),--lib $(lib))
	cd $$(realpath $(6)) && $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
	$(PINNED) $(POPPY) sim $(define_flags) -f $(1) --top $(2) --seed $(3)
endef

# Build defines of the RTL (RTL_DEFINES, NAME=VALUE) as simulator options
define_flags = $(foreach define,$(RTL_DEFINES),+define+$(define))

# $(call simulate_netlist,FILE_LIST,TOP,SEED) runs a gate-level netlist on
# the kit's cell models with their specify blocks off
simulate_netlist = $(PINNED) $(POPPY) sim -nospecify $(define_flags) -f $(1) --top $(2) --seed $(3)

# $(call cell_models,LIBERTY,OUT) writes a model without delays of every
# cell whose function the library states. Clock gates get none.
cell_models = $(GATESYN) models --lib $(1) -o $(2)

# $(call build_bench,FILE_LIST,TOP,BUILD_DIR) builds a two-state testbench
# through the simulator's Verilator interface, as BUILD_DIR/bench. Every
# variable without a start value, memories included, is drawn at run time.
build_bench = $(POPPY) verilate --binary --timing --x-initial unique --x-assign unique \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 1 -MAKEFLAGS OPT_FAST=-O2 $(define_flags) \
  -f $(1) --top-module $(2) --Mdir $(3) -o bench

# $(call bench_start,SEED) gives such a bench a random start state, and
# bench_ones a start with every bit at 1
bench_start = +verilator+rand+reset+2 +verilator+seed+$(1)
bench_ones  = +verilator+rand+reset+1

# ----------------------------------------------------------------------
# Sign-off helper
# ----------------------------------------------------------------------

# Constraints source the sign-off command's port budget helper from here
SIGNOFF_HOME ?= /opt/signoff

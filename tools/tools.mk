# =====================================================================
# tools.mk
# Tools of the flow and how each is called
# =====================================================================

# ---------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------
SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# $(call synthesize,OUT): one level, from the variables that the
# Makefile exports (SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC and the rest).
synthesize = $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl \
             > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# Cells that synthesis never takes: the kit's smallest sizes, scan flops,
# clock gates, latches and every flip-flop without a scan twin of the
# same polarity. The top keeps the asynchronous-reset flop for its reset
# synchronisers and TAP, which stay out of the chains, and the
# falling-edge flop of the TAP's TDO.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHLx* DLLx* DFFHQx4* DFFLQx4*
DONT_USE_LANE   := $(DONT_USE_COMMON) DFFLQN* DFFASRHQN*
DONT_USE_TOP    := $(DONT_USE_COMMON)

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
# $(call layout,SCRIPT,LOG): one stage of the flow in flow/. The stage
# scripts call the steps that need the router's own commands from the
# hooks.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) \
         > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------
# $(call equivalence,FOLDER,TOP,CLOCKS): the netlist in FOLDER/in/net.v
# against a reference of the RTL without the scan outputs. The checker
# refuses paths through links and inputs in its own folder, so it runs in
# the real folder with the inputs one below.
EQ_JOB := tools/equivalence.yaml

define equivalence
@$(SYNTHESIS) ref --top $(2) $(foreach l,$(LIB_SLOW) $(SYNTH_MACRO_LIBS),--lib $(l)) \
    $(foreach b,$(SYNTH_BLACKBOXES),--blackbox $(b)) --remove-port scan_out \
    -o $(1)/in/ref.v $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
@sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(3)|g' \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIB_SLOW) $(SYNTH_MACRO_LIBS)))|g' \
    $(EQ_JOB) > $(1)/in/job.yaml
@cd $$(realpath $(1)) && $(EQUIVALENCE) --config in/job.yaml > check.log 2>&1 \
    || { tail -30 check.log; exit 1; }
endef

comma := ,
space := $(empty) $(empty)

# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# The four-state check after reset takes the command line with @FILES@
# in place of its file list.
XCHECK_SIMULATE := $(SIMULATOR) sim -f @FILES@ --top pit_top_xcheck_tb --seed 1

# The gate-level checks take the command line with @FILES@ in place of
# their file list and @TOP@ in place of the bench. Recursive, since
# THREADS is set after this file is included.
GATE_SIMULATE = $(SIMULATOR) sim -f @FILES@ --top @TOP@ --seed 1 --threads $(THREADS)

# ---------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------
# The router's timer, one session for each mode and corner, with the
# script's name appended.
FLAT_TIMER := $(LAYOUT) -exit -no_splash -threads 4

# TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
# Layouts repeat exactly only at one thread count.
THREADS ?= 8

# SYNTHESIS
# $(call synthesize,LEVEL,RTL FILES,SDC,MACROS,BLACK BOXES)
# A leak price of 0.06 on the SLVT twins kept SLVT well under a quarter of the cells.
SYNTHESIS_LEAK_PRICE ?= 0.06
SYNTHESIS_EFFORT ?= 2
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
  SYNTH_MACROS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(SYNTHESIS_EFFORT) SYNTH_LEAK_PRICE=$(SYNTHESIS_LEAK_PRICE) \
  $(SYNTHESIS_TOOL) tools/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1

# LAYOUT
# $(call layout,LEVEL,SCRIPT,LOG,ENVIRONMENT)
layout = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) LAYOUT_HOOKS=tools/layout_hooks.tcl $(4) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1

# A constraint that names nothing is only a warning in the timer; the check fails on it.
unmatched_constraints = ! grep -E 'STA-036[3-9]|STA-0471' $(1)

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST,RTL FILES,MACROS,BLACK BOXES,CLOCKS)
# The job runs in the real folder, as eqcheck refuses paths through a link, with its
# inputs one folder below. Scan outputs come off both sides and scan_en is held at 0.
# With two clocks the rule on pulses is off, so glitches and crossings go unchecked there.
comma := ,
empty :=
space := $(empty) $(empty)
equivalence_libs = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,R L SL,$(wildcard $(LIBERTY)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
  $(foreach macro,$(1),$(LIBERTY)/$(macro).lib)
equivalence = folder=$$(realpath $(BUILD))/$(1)/equivalence && rm -rf $$folder && mkdir -p $$folder/in && \
  $(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(call equivalence_libs,$(4)),--lib $(lib)) \
    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out -o $$folder/in/reference.v $(3) \
    > $$folder/reference.log 2>&1 && \
  python3 tools/netlist_copy.py scan_out < $(2) > $$folder/in/netlist.v && \
  cp -r $(BUILD)/$(1)/stages $$folder/in/stages && \
  sed -e 's|@TOP@|$(1)|' \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(call equivalence_libs,$(4))))|' \
    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(6)))|' \
    -e 's|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|' tools/eqcheck.job > $$folder/job.yaml && \
  cd $$folder && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 $$folder/eqcheck.log; exit $$status

# SIMULATION
# $(call simulate,BENCH,FILES,LOG,PLUSARGS)
# Four states, with every register starting unknown; the exit status gives the verdict.
# Files without a time unit, such as the cell models, take the benches' 1 ns / 1 ps.
# SIMULATION_THREADS caps both the build and the run, as other work shares the machine.
SIMULATION_TOOL := poppy
SIMULATION_THREADS ?= 4
simulate = $(SIMULATION_TOOL) sim --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
  --top $(1) --timescale 1ns/1ps $(2) $(4) > $(3) 2>&1

# $(call simulate_runs,BENCH,FILES,FOLDER,PLUSARGS FILE,SECONDS)
# One compile serves every line of the plusargs file. Run N leaves what it printed in FOLDER/N.log,
# the simulator's own messages in FOLDER/N.err and its exit status in FOLDER/N.status, which
# reads "timeout" once it has run SECONDS.
SIMULATION_JOBS ?= 4
simulate_runs = rm -rf $(3) && mkdir -p $(3) && \
  $(SIMULATION_TOOL) batch --plain --top $(1) --timescale 1ns/1ps -j $(SIMULATION_JOBS) --timeout $(5) \
    --compile-timeout 600 --lanes $(4) --out $(3)/batch $(2) > $(3)/batch.log 2>&1; \
  awk '{ status = $$3 == "EXIT" ? substr($$4, 8) : $$3 == "NONE" ? $$4 : $$3 " " $$4; \
    print status > "$(3)/" $$1 ".status" }' $(3)/batch/records.txt 2> /dev/null; \
  for run in $(3)/batch/rows/*; do cp $$run/stdout $(3)/$${run\#\#*/}.log; cp $$run/stderr $(3)/$${run\#\#*/}.err; done 2> /dev/null; true

# Lines in which the simulator reports $error, $fatal or a failed assertion.
SIMULATION_ERRORS := ^(ERROR|FATAL):

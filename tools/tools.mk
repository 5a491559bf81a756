# synthesis, place and route, simulation and equivalence
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
PICTURE := openroad
# timing sessions of the hand-off constraints, one thread each as at sign-off
STA_SESSION = openroad -no_init -no_splash -threads 1 -exit

# $(call synthesize,LEVEL,SOURCES)
synthesize = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) > build/$(1)/logs/synth.log 2>&1 \
	|| { tail -n 20 build/$(1)/logs/synth.log; exit 1; }

# $(call layout_stage,LEVEL,STAGE[,VARIABLES])
layout_stage = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(3) \
	$(LAYOUT) -threads $(THREADS) -exit flow/stages/$(2).tcl > build/$(1)/logs/$(2)$(4).log 2>&1 \
	|| { tail -n 20 build/$(1)/logs/$(2)$(4).log; exit 1; }

# $(call picture,LEVEL,DEF,IMAGE)
picture = LEVEL=$(1) DEF=$(2) IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	$(PICTURE) -no_splash -exit flow/stages/picture.tcl > build/$(1)/logs/picture.log 2>&1 \
	|| { tail -n 20 build/$(1)/logs/picture.log; exit 1; }

# sessions and runs for the project's own checks
PNR = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit
SIM_RTL = $(SIMULATOR) sim --top
SIM_GATES = $(SIMULATOR) sim -nospecify --top
# $(call sim_gates_from,MODULE) TOP FILES...: a netlist run whose MODULE starts
# from random two-state values
sim_gates_from = $(SIMULATOR) sim -nospecify --two-state=random:1 --two-state-module $(1) --top

include tools/equiv.mk

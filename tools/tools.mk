# Every run is pinned at 8 threads. The layouts of run F9 came out the same, byte for byte, at 7.
THREADS ?= 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Place and route
PNR = laypnr -no_init -exit -threads $(THREADS)

# Simulation
SIM = poppy

# Equivalence
EQ_REF = gatesyn ref
EQ = eqcheck

# laypnr's own commands
PNR_EXTRAS = tools/pnr_extras.tcl

# $(call SIM_RUN,files,library models,top,plusargs)
SIM_RUN = $(SIM) sim $(1) $(addprefix -v ,$(2)) --top $(3) $(4)

# Gate-level runs: netlists without specify blocks, on two threads beside the layout runs
SIM_GATE_FLAGS = -nospecify --threads 2

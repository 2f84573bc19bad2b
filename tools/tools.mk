# The tools' command lines.  Nothing outside tools/ names them: the Makefile and the flow
# call these variables.  tools/README.rst gives the versions and which tool runs each step.

# Fixed thread count, so that runs are repeatable and several can go side by side.
THREADS ?= 8

# Synthesis (gatesyn) of one level by tools/synth.tcl; the words after the script are key=value.
SYNTH = gatesyn tools/synth.tcl

# Place and route (laypnr): OpenROAD's command line and Tcl.  The stage script comes last.
PNR = laypnr -no_init -exit -threads $(THREADS)

# Simulation (poppy); not used by this flow's targets, for the benches of tb/.
SIM = poppy

# Equivalence (eqcheck) of a netlist against the RTL; the reference is written by gatesyn ref.
EQ_REF = gatesyn ref
EQ = eqcheck

# Pictures: OpenROAD itself (it can't read laypnr's .odb, so it reads the DEF).
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Tcl library the flow sources for commands that only laypnr has (none of OpenROAD's).
PNR_EXTRAS = tools/pnr_extras.tcl

# Four-state run of the bench: $(call SIM_RUN,RTL and bench files,library models,top,plusargs)
SIM_RUN = $(SIM) sim $(1) $(addprefix -v ,$(2)) --top $(3) $(4)

THREADS ?= 8

# synthesis: tools/synth.tcl takes key and value pairs
SYNTHESIS = gatesyn tools/synth.tcl threads $(THREADS)

# layout: runs an OpenROAD Tcl script to its end
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck --threads $(THREADS)

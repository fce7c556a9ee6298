# Tools of each flow step

# synthesis: the script takes key=value words (top, sdc, files, out, threads and the views of blocks and macros)
SYNTHESIS = gatesyn tools/synth.tcl

# floorplan, placement and views: OpenROAD Tcl scripts, run to their end
LAYOUT = laypnr -exit

# simulation and equivalence
SIMULATION = poppy sim
EQUIVALENCE = eqcheck --config

.PHONY: tool-versions
tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

`verilator_config
// The clock gate cell model is a latch by design.
lint_off -rule LATCH -file "*/icg_cell_model.v"
lint_off -rule DECLFILENAME -file "*/icg_cell_model.v"
// Scan chains are stitched after placement, so scan_in has no load in RTL.
lint_off -rule UNUSEDSIGNAL -file "*/ppht_walker.v" -match "*'scan_in'*"

# Top-level final layout

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
foreach part {route report} { source flow/lib/$part.tcl }

set ::clock_tree_built 1
open_design 5_eco {SS FF}

# refuse a route with violations
check_router_violations $build/5_eco_drc.rpt

# fill every row
filler_placement $fill_cells
global_connect
check_placement

# Save the database and DEF before extraction, which drops the router's patches.
save_stage 6_final

# timing on extracted wires, with the SPEF kept for the hand-off
read_extracted 6_final
report_stage 6_final

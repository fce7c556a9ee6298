# Timing of the ECO's final layout

source flow/lib/start.tcl
source flow/keady_ppht_eco1/setup.tcl
foreach part {route report} { source flow/lib/$part.tcl }

set ::clock_tree_built 1
open_design 6_final {SS FF}

# timing on extracted wires, with the SPEF kept for the hand-off
read_extracted 6_final
report_stage 6_final
foreach corner $corners {
    puts [format "eco: after %s setup %s hold %s" $corner [corner_slack $corner max] [corner_slack $corner min]]
}

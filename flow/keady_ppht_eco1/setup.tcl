# Settings of the functional ECO on the routed top

# The ECO keeps the top's settings and starts from the release's final layout. The make rule may name
# other constraints in SDC.
source flow/keady_ppht/setup.tcl
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
set release $::env(BUILD)/keady_ppht
set patch_file $build/functional_patch.txt

# Release 1.5: faults of the ECO's own checks, for signoff/keady_ppht_eco2.toml

# The damage script edits the ECO's files of the fault's copy in place and names each change it makes.
[[fault]]
name = "eco2_unlisted_spare"
build = "python3 tests/faults/eco2_damage.py unlisted_spare"
command = "make check-spares-eco2"
says = "SI is not on spare_c"
needs = ["build/*/6_final.def", "build/keady_ppht_eco2/spares_used.json"]

[[fault]]
name = "eco2_spare_left_tied"
build = "python3 tests/faults/eco2_damage.py spare_left_tied"
command = "make check-spares-eco2"
says = "SI is still on its tie net"
needs = ["build/*/6_final.def", "build/keady_ppht_eco2/spares_used.json"]

[[fault]]
name = "eco2_flop_off_chain"
build = "python3 tests/faults/eco2_damage.py flop_off_chain"
command = "make scan-shift-eco2 SIMULATION_THREADS=1"
says = "scan flops on no chain, the first spare_c"
needs = ["build/*/6_final.def", "build/*/6_final.odb", "build/keady_ppht_eco2/6_final.v", "build/keady_ppht_eco2/spares_used.json"]

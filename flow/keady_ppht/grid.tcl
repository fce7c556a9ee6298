# Top-level power grid

# Rails and M5 and M6 straps feed the top's own cells. M7 straps run over the whole die, join those M6
# straps, and meet the partitions' M6 supply pins through a grid of their own. The M6 to M7 vias are
# drawn at a 78 nm cut pitch, since the default array breaks the V6 spacing rule.
proc top_grid {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

    # The core straps stop 1.2 um short of the partitions, and 1.0 um on the west where the top region's
    # rows end, so that the top's wires can reach the partition pins on the facing edge without running
    # beside a strap end. The top row of the south band ends 1.2 um below u_accum0 and keeps its straps.
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ppht_accum ppht_walker} \
        -halo {1.0 1.2 1.2 1.2}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

    define_pdn_grid -name pool -voltage_domains CORE -macro -cells {fakeram7_2048x39} -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid pool -layers {M4 M5}

    pdngen
}

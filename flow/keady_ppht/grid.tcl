# Top-level power grid

# Rails and M5 and M6 straps feed the top's own cells. M7 straps run over the whole die, join those M6
# straps, and meet the partitions' M6 supply pins through a grid of their own. The M6 to M7 vias are
# drawn at a 78 nm cut pitch, since the default array breaks the V6 spacing rule.

# M7 strap pairs
# A partition's current enters the top's grid along its M6 supply pins, and sign-off feeds it in at
# each pin's centre. One VDD and VSS pair therefore straddles the vertical centre line of the
# accumulators and of the walker. The pitch is a fifth of the distance between the two centre lines
# (10.21 um), and the offset, which counts to a strap's centre line, puts one pair on the
# accumulators' line.
set strap_width 0.544
set strap_spacing 0.384
set accum_centre [expr {$top_width / 2.0}]
set walker_centre [expr {$walker_x + $walker_width / 2.0}]
set strap_pitch [expr {($walker_centre - $accum_centre) / 5.0}]
set first_strap [expr {$accum_centre - ($strap_width + $strap_spacing) / 2.0}]
set strap_offset [expr {round(1000.0 * ($first_strap - $strap_pitch * floor($first_strap / $strap_pitch))) / 1000.0}]
set strap_pitch [expr {round(1000.0 * $strap_pitch) / 1000.0}]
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
    add_pdn_stripe -grid core -layer M7 -width $::strap_width -spacing $::strap_spacing \
        -pitch $::strap_pitch -offset $::strap_offset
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

# Scan insertion on the database

# ASAP7 has SDFH as the scan twin of DFFHQN, with the same D, CLK and QN pins plus SE and SI. No scan
# flop has an asynchronous reset, so flops with one (the reset synchronizers) keep their master.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan: port $port has no net" }
    return $net
}

# Replace every flop that has a scan twin, keeping its name, place and nets, and tie SE to scan enable
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set twin_name [scan_twin [$master getName]]
        if {$twin_name eq ""} {
            if {![string match ICG* [$master getName]]} { dict incr kept [$master getName] }
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { error "scan: no master $twin_name" }

        # note the nets, then rebuild the instance under the same name
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    dict for {master count} $kept {
        puts "scan: $count $master kept without scan"
    }
    return $swapped
}

# Scan flops whose clock comes from the given port, through clock gates and buffers
proc flops_of_clock {clock_port} {
    set block [ord::get_db_block]
    set root [port_net $clock_port]
    set flops {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $root} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { set net "NULL"; break }
            set source [$driver getInst]
            set input [$source findITerm CLK]
            if {$input eq "NULL"} { set input [$source findITerm A] }
            if {$input eq "NULL"} { set net "NULL"; break }
            set net [$input getNet]
        }
        if {$net eq $root} { lappend flops $inst }
    }
    return $flops
}

# A synchronizer's first stage must not end a chain, where shifting would feed it from another domain
proc is_first_stage {inst} {
    return [regexp {(^|\.)stage1($|\$|\[)} [$inst getName]]
}

# Order flops in bands of equal count from south to north, west to east in even bands and back in odd
# ones. An even number of bands brings the chain back to the west, where the scan pins are.
proc serpentine {flops bands} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    set count [llength $placed]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set row [lsort -integer -index 1 [lrange $placed $first $last]]
        if {$band % 2} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 0] }
    }
    return $order
}

# Connect one chain: scan input port, SI from the previous QN, last QN to the scan output port.
# The chain inverts at every flop, since SDFH has QN only.
proc stitch_chain {scan_in scan_out flops} {
    set block [ord::get_db_block]
    if {![llength $flops]} { error "scan: chain $scan_in has no flops" }
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0 && [is_first_stage [lindex $flops $index]]} { incr index -1 }
    if {$index < 0} { error "scan: chain $scan_in holds only synchronizer first stages" }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    set previous [port_net $scan_in]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $previous
        }
    }

    # The RTL ties the scan output low: drop that driver and buffer the last QN onto the port
    set out_net [port_net $scan_out]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        remove_orphans $tie
    }
    # Keep brackets out of the buffer's name, which parasitics and power readers take apart.
    set buffer_name "[string map {[ _ ] _} $scan_out]_scan_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $scan_in to $scan_out, [llength $flops] flops"
}

# Remove a tie or buffer that drives nothing any more, and what fed only it
proc remove_orphans {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
        } elseif {$net ne "NULL"} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && ![llength [$net getBTerms]]} {
            remove_orphans [$driver getInst]
        }
    }
}

# Split the flops into chains of equal length, in serpentine order
proc stitch_chains {flops ports bands} {
    set order [serpentine $flops [expr {$bands * [llength $ports]}]]
    set count [llength $order]
    set chains [llength $ports]
    set index 0
    foreach pair $ports {
        lassign $pair scan_in scan_out
        set first [expr {$index * $count / $chains}]
        set last [expr {($index + 1) * $count / $chains - 1}]
        stitch_chain $scan_in $scan_out [lrange $order $first $last]
        incr index
    }
}

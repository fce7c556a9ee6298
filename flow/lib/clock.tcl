# Clock tree helpers

# Nets of the buffer chain that ends at an output port, back to and including the net that feeds it
proc feedthrough_nets {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set nets {}
    while {$net ne "NULL"} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *_feedthrough_* [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    puts "clock: [llength $nets] nets of the $port feedthrough kept out of the tree: $nets"
    return $nets
}

# Nets that leave a pin of every instance of a hardened block, such as the clock that one partition
# passes to the next
proc block_pin_nets {master_name pin} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    return $nets
}

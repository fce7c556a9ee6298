# Supply network of one rail with the partitions' pins

# Write the network as a SPICE deck. The deck writer fails with map::at once the resistors are written,
# so the error is caught and the deck's resistors alone are used.
catch {write_pg_spice -net $::so::net network.sp} message
puts "write_pg_spice: $message"

# List the supply pin shapes of every hardened block on this rail, in the block's own coordinates, with
# the block's placement
set block [ord::get_db_block]
set net [$block findNet $::so::net]
set out [open pins.tsv w]
puts $out "units\t[$block getDbUnitsPerMicron]"
puts $out "net\t[$net getName]\t[$net getSigType]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [list block [$inst getName] [$master getName] [$inst getOrient] [$master getWidth] [$master getHeight] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [$shape isVia]} continue
                puts $out [join [list pin [$inst getName] [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
            }
        }
    }
}
close $out

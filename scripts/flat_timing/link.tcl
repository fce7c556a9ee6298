# Flat design across the levels

foreach name {CORNER MODE NETLISTS PARASITICS FLOW_HOME} {
    if {![info exists ::env($name)]} { error "flat: environment variable $name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {[info commands set_thread_count] ne ""} { set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}] }

set partitions {u_accum0 ppht_accum u_accum1 ppht_accum u_accum2 ppht_accum u_accum3 ppht_accum u_walker ppht_walker}

# Return the partition instance that holds a hierarchical name, or top for the top's own
proc owner_of {name} {
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [dict exists $::partitions $head]} { return $head }
    return top
}

# read the cells of one corner
source [file dirname [info script]]/cells.tcl
read_cell_views $corner

# link the three netlists
dict for {level netlist} $::env(NETLISTS) {
    if {![file exists $netlist]} { error "flat: no netlist $netlist for $level" }
    read_verilog $netlist
}
# A timer with a layout database keeps the partitions' hierarchy only when asked to.
if {[info commands read_lef] ne ""} { link_design -hier keady_ppht } else { link_design keady_ppht }
foreach {instance level} $partitions {
    if {[llength [get_cells $instance]] != 1} { error "flat: the top has no instance $instance of $level" }
}
puts "flat: linked keady_ppht with [llength [get_cells -hier *]] instances, $mode mode, $corner corner"

# read the parasitics, each partition's once for every instance
dict for {level spef} $::env(PARASITICS) {
    if {![file exists $spef]} { error "flat: no parasitics $spef for $level" }
    if {$level eq "keady_ppht"} {
        read_spef $spef
        puts "flat: read $spef"
        continue
    }
    foreach {instance master} $partitions {
        if {$master ne $level} continue
        read_spef -path $instance $spef
        puts "flat: read $spef for $instance"
    }
}

# Port budgets count from the mean clock arrival at the top's own registers, as at the top alone, where the
# partitions are macros. While the constraints are read, all_registers therefore leaves the partitions out.
rename all_registers all_registers_flat
proc all_registers {args} {
    lmap object [all_registers_flat {*}$args] {
        if {[owner_of [get_full_name $object]] ne "top"} continue
        set object
    }
}
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
read_sdc $constraints/keady_ppht.$mode.sdc
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# The partitions' SRAMs have only a typical view, so they keep the doubled derate of their own constraints.
foreach sram {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}
puts "flat: read $constraints/keady_ppht.$mode.sdc"

# Refuse a cell output with loads but no parasitics. Unloaded outputs (an adder's unused carry) need none,
# and the top's ports are held to the DEF before the session.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    foreach pin [get_pins -quiet $name] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
    }
}
if {[llength $missing]} {
    error "flat: [llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}
puts "flat: every loaded driver has parasitics"

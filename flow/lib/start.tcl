# Session start

foreach name {LEVEL BUILD THREADS FLOW_HOME} {
    if {![info exists ::env($name)]} { error "flow: environment variable $name is not set" }
}
set level $::env(LEVEL)
set build $::env(BUILD)/$level
file mkdir $build
set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM

# Liberty of the standard cells at one corner (SS, FF or TT), all three thresholds
proc cell_liberty {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $::nldm_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $::nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $::nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# LEF and Liberty of the kit, the SRAMs and the hardened blocks, at one corner or several. The SRAMs
# have one typical view, which serves every corner.
proc read_views {corners macros blocks} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $::platform_dir/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BUILD)/$block/$block.lef
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [cell_liberty $corner] {
            read_liberty {*}$scope $lib
        }
        foreach block $blocks {
            read_liberty {*}$scope $::env(BUILD)/$block/${block}_[string tolower $corner].lib
        }
        foreach macro $macros {
            read_liberty {*}$scope $::nldm_dir/$macro.lib
        }
    }
}

# Wire values of the platform, with clock wires on M5 as the tree will route them
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Open a stage's database, or the netlist for the first stage
proc open_design {from {corners SS}} {
    global level build sdc macros blocks
    set ::corners $corners
    read_views $corners $macros $blocks
    if {$from eq "netlist"} {
        read_verilog $build/1_synth.v
        link_design $level
    } else {
        read_db $build/$from.odb
    }
    read_sdc $sdc
    set_wire_values

    # Repair keeps to the cells that synthesis may use, but for the scan flops that replace the flops.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* *DFFLQN* *DHL* *DLL* *ICG*}
}

# Save a stage as database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "flow: wrote $build/$name.odb and $name.def"
}

# Core box in microns, as the rows made it
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
}

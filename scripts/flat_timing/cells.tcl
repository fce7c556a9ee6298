# Cell views of one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set srams {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}

# Read the Liberty of all three thresholds at one corner (SS, TT or FF), and the kit's LEF where the
# timer builds a layout database from the netlist
proc read_cell_views {corner} {
    global platform_dir nldm_dir srams
    if {[info commands read_lef] ne ""} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
        foreach sram $srams { read_lef $platform_dir/lef/$sram.lef }
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} { read_liberty $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
        read_liberty $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAMs have one typical view, which serves every corner.
    foreach sram $srams { read_liberty $nldm_dir/$sram.lib }
}

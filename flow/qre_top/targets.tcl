# floorplan and scan targets of the top, held by flow/check_floorplan.tcl
set targets {
    aspect {0.6667 0.03}
    macros {
        qre_slice {count 4 orient R0 column {u_slice0 u_slice1 u_slice2 u_slice3} channel_max 10.0}
        fakeram_256x128 {count 1 orient R0 strip west}
        fakeram7_64x256 {count 1 orient R0 strip west}
    }
    edges {
        west {core_clk core_rst_n host_*}
        east {dev_*}
        north {reg_clk reg_rst_n csr_*}
        south {scan_* test_mode}
    }
    north_west_half {reg_clk reg_rst_n csr_*}
    clock_pins {core_clk {west 0.5}}
    signal_layer_top M7
    supply_pin_layer {}
    power_only_layers {M8 M9}
    chains {core_clk 8 reg_clk 1}
    threads {core_clk {u_slice0 u_slice1 u_slice2 u_slice3}}
    slvt_pct 32
}

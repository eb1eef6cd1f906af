# floorplan and scan targets of the slice, held by flow/check_floorplan.tcl
set targets {
    utilization_pct 54
    aspect {1.6 0.05}
    macro_halo {8.1 1.0}
    macros {
        fakeram_256x64 {count 4 orient {MY R0 MY R0} row south pair_channel 15.0 keepout 1.0}
    }
    edges {
        west {core_clk core_rst_n req_* rpl_* dmsg_* cstate* wb_done_* inject_* scan_en test_mode scan_in*}
        east {dreq_* hmsg_* park_* init_busy walk_busy dev_open stage_open parked_open hold ecc_* scan_out*}
    }
    west_outputs {req_ready rpl_ready dmsg_ready inject_taken}
    east_inputs {dreq_ready hmsg_ready park_ready}
    clock_pins {core_clk {west 0.5}}
    signal_layer_top M5
    supply_pin_layer M6
    chains {core_clk 8}
    slvt_pct 32
}

# Reads the hand-off views back once, as the chip's integration would: the
# top's netlist and SPEF timed with the slice as a Liberty macro, one corner
# a session (make views-readback). Environment: READBACK_CORNER (slow, fast
# or typical), READBACK_PLATFORM, READBACK_VIEWS (the view folder),
# READBACK_SDC (the top's functional constraints).
set corner $::env(READBACK_CORNER)
set platform $::env(READBACK_PLATFORM)
set views $::env(READBACK_VIEWS)
set tag [dict get {slow SS fast FF typical TT} $corner]

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef \
        $views/qre_slice.lef] {
    read_lef $lef
}

foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $views/qre_slice_$corner.lib

read_verilog $views/top/qre_top.v
link_design qre_top
puts "readback: [llength [get_cells -hierarchical -filter {ref_name == qre_slice}]] qre_slice instances, [llength [get_cells *]] top cells"
set slice_master [[ord::get_db] findMaster qre_slice]
puts "readback: qre_slice LEF [ord::dbu_to_microns [$slice_master getWidth]] x [ord::dbu_to_microns [$slice_master getHeight]] um, [llength [$slice_master getMTerms]] terminals"

read_spef $views/top/qre_top_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
if {[info exists ::env(READBACK_ANNOTATION)]} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set kinds {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {![llength $net] || $net eq "NULL"} { dict incr kinds "no net" ; continue }
        set pins 0
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} { $connected next ; incr pins }
        set ref [expr {[llength $pin] ? [get_property [get_cells -of_objects $pin] ref_name] : "port"}]
        regsub {_ASAP7.*} $ref {} ref
        dict incr kinds "$ref, [expr {$pins <= 1 ? {no load} : {loaded}}]"
        if {$pins > 1} { puts "  loaded unannotated $name ($pins pins)" }
    }
    dict for {kind count} $kinds { puts "unannotated: $count $kind" }
    exit 0
}
puts "readback $corner: setup wns [format %.1f [worst_slack -max]] ps tns [format %.1f [total_negative_slack -max]] ps"
puts "readback $corner: hold wns [format %.1f [worst_slack -min]] ps tns [format %.1f [total_negative_slack -min]] ps"
set setup_misses 0
set hold_misses 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr setup_misses }
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr hold_misses }
puts "readback $corner: $setup_misses setup endpoints and $hold_misses hold endpoints below 0"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_pins u_slice*/*] -format end -group_path_count 4 -endpoint_path_count 1
report_checks -path_delay min -through [get_pins u_slice*/*] -format end -group_path_count 4 -endpoint_path_count 1

# Loads a routed database for an ECO session and times it as sign-off does:
# the block's own extraction first, then the level's own constraints
# (QRE_BACKEND_SDC) read once over it, with the clock tree built.
#
# Why not the flow's saved SDC. The port budgets of the level's constraints
# count from the registers' mean clock arrival, which the constraints compute
# when they are read. The flow's saved SDC (5_route.sdc) carries the numbers
# of the clock-tree stage, on placement parasitics. On the routed slice of
# pass b06 the saved file read +4.2 ps of hold on the input paths into
# u_input/inject_arm_q, where sign-off, which reads the level's constraints
# on its own extraction, read -4.6 ps (runs/backend_b06.rst). Reading the
# level's constraints over the saved ones in one session crashed OpenSTA, so
# the saved file is not read at all here.
#
# As in the flow's other stages, scan_en is left free and only its setup
# paths are cut, so that the shift paths (QN to SI) get hold repair; the
# shift mode's case analysis is sign-off's.
#
# eco_load DATABASE LABEL ?SPEF?: reads RESULTS/DATABASE, and either reads
# SPEF for every corner (the extraction of a session of its own,
# flow/eco_extract.tcl, for a session that routes and writes the database)
# or extracts the database here, writes RESULTS/5_eco_LABEL.spef and reads
# that (for a session that writes no database: the extraction rewrites
# every stored wire).
source $::env(SCRIPTS_DIR)/load.tcl

proc eco_extract {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) 5_eco_$label.spef]
    write_spef $spef
    # one file read for each corner: the stock final report reads it once
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_load {database label {spef ""}} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$database
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
        source $::env(LAYER_PARASITICS_FILE)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    if {$spef eq ""} {
        eco_extract $label
    } else {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(QRE_BACKEND_SDC)
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        source $::env(PLATFORM_DIR)/derate.tcl
    }
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    # Removal from the reset pins, as shift mode times it. The functional
    # constraints cut hold from each reset pin, since it is asserted
    # asynchronously and leaves reset through a synchronizer. In shift mode
    # the tester drives it in step with the clock, and sign-off checks
    # removal at the synchronizer's first stage: the b07 top missed by
    # -2.6 ps there because no stage of the flow timed it. Each pin listed
    # in QRE_ECO_SHIFT_RESETS (port:clock) gets the shift mode's minimum
    # input delay and its hold check back.
    if {[env_var_exists_and_non_empty QRE_ECO_SHIFT_RESETS]} {
        foreach entry $::env(QRE_ECO_SHIFT_RESETS) {
            lassign [split $entry :] port clock
            unset_path_exceptions -hold -from [get_ports $port]
            set_input_delay {*}[at_mean_arrival $clock] -min $::env(QRE_ECO_SHIFT_INPUT_MIN_PS) [get_ports $port]
        }
    }
    set_propagated_clock [all_clocks]
    puts "eco load: $database, constraints $::env(QRE_BACKEND_SDC) read over the extraction"
}

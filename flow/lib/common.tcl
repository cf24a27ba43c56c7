source $::env(FLOW_BLOCK_DIR)/setup.tcl
set build $::env(FLOW_BUILD_DIR)
set reports $build/reports
file mkdir $reports

# the kit's Liberty puts timing groups on output pins, and OpenSTA warns on each
suppress_message STA 1212

proc read_libraries {} {
    global corners lib_files
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint that matches nothing stops the stage: STA's 'not found' warnings
# become errors while the SDC is read.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "STA-$id $message"
        }
        ::sta::sta_warn_only $id $message
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_only ::sta::sta_warn
    if {$failed} {
        utl::error FLW 101 "$sdc: $message"
    }
}

proc set_parasitics {} {
    global rc_script
    source $rc_script
    # the kit gives M8 and M9 no resistance, which stops power grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Filler cells of every flavour in use, since each must match its neighbours' implant.
# Decap cells are left out because their M1 could meet wires that are already routed.
proc place_fillers {} {
    global flavours
    set fillers {}
    foreach flavour $flavours {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
    global_connect
}

# The platform has one set of extraction rules, so one SPEF serves every corner.
proc extract_spef {file} {
    global platform_dir corners
    set_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file
    foreach corner $corners {
        read_spef -corner $corner $file
    }
}

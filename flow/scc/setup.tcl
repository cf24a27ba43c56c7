set design scc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set sdc_func constraints/scc_func.sdc
set sdc_shift constraints/scc_shift.sdc

set macros {fakeram7_256x34 fakeregfile_128x64}
set macro_libs [lmap macro $macros { string cat $lib_dir/$macro.lib }]
set macro_lefs [lmap macro $macros { string cat $lef_dir/$macro.lef }]

# libraries by corner
# LVT is the main flavour and SLVT is allowed where timing needs it. The macros
# have a typical view only, which serves every corner.
set flavours {L SL}
proc stdcell_libs {corner} {
    global lib_dir flavours
    set files {}
    foreach flavour $flavours {
        set vt [string map {L LVT SL SLVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
set corners {SS FF}
foreach corner $corners {
    set lib_files($corner) [concat [stdcell_libs $corner] $macro_libs]
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# synthesis
set clock_period 1111
set synth_libs [lrange [stdcell_libs SS] 0 4]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# The two flops of the power-on synchronizer have an asynchronous clear, so the flop
# map may use DFFASRHQNx1. Resizing and repair still leave it alone.
set flop_dont_use [lsearch -all -inline -not $dont_use DFFASR*]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9

# floorplan
set site asap7sc7p5t
set utilization 52
set aspect_ratio 1.25
set core_margin 4.32
# the frozen outline, 158.382 x 126.630 um: 52% at the RTL freeze
set core_sites 2773
set core_rows 437
set pin_sides {xbar_ west bank_ east axi_ north fence_ south apb_ south scan_ south}
set pin_layers {west M4 east M4 north M5 south M5}
set macro_channel 10
set pair_channel 10
set update_channel 20
set crossbar_band 12
set macro_halo 2
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_chains 12
set scan_chains_clk 11
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# the port buffer of each scan_out, the cell that buffer_ports gives the other outputs
set scan_out_buffer BUFx4_ASAP7_75t_L

# power grid
# VDD bumps stand at the origin plus 50k um in x and y, and VSS bumps 25 um east and
# north of them.
set bump_pitch 50
set bump_offset 25
set bump_origin {14 13}
set bump_pad 18
set m8_strap_width 1.6
set m9_strap_width 2.0
set m9_straps {VDD VDD VDD VSS VSS VSS VSS VSS VSS VDD VDD VDD}

# placement
set place_density 0.62
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# PLATFORM
set design cre
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

# CORNERS
set corners {slow fast}
set cell_libs(slow) $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The SRAM is characterised at -55 C for its fast corner, not at -40 C.
set sram_libs(slow) $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set sram_libs(fast) $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# CELL USE
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set core_utilization 0.46
set aspect_ratio 0.625
set site CoreSite
set core_margin 10.08
set macro_channel 180
set macro_halo 10
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# ROUTING
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5

# PLACEMENT
set place_density 0.60
# Legalization may move a cell up to 800 um north or south, because the blocked
# strips beside the macro field are taller than the default search of 100 rows.
set max_displacement {400 800}
# Setup is repaired to this slack at placement and after the tree. At 0 the
# routed block lost 2 ns on long nets against the placement estimate
# (runs/r4_first_route.rst).
set setup_margin 0.3
# Slew and capacitance are repaired this many percent inside the limits, for
# the same reason.
set repair_slew_margin 20
set repair_cap_margin 20

# SCAN
set scan_chains 8
set synchronizer_pattern *reset_sync*

# OPENROAD SESSION
if {[info commands read_lef] ne ""} {
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

    proc load_libraries {} {
        global corners cell_libs sram_libs
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $cell_libs($corner)
            read_liberty -corner $corner $sram_libs($corner)
        }
    }

    # Treat every STA warning while the constraints are read as an error, so
    # that a constraint matching no object stops the flow.
    proc read_constraints {sdc} {
        rename ::sta::sta_warn ::sta::sta_warn_plain
        proc ::sta::sta_warn {id msg} { utl::error STA $id $msg }
        set failed [catch {source $sdc} message]
        rename ::sta::sta_warn {}
        rename ::sta::sta_warn_plain ::sta::sta_warn
        if {$failed} { utl::error FLW 1 "$sdc: $message" }
    }

    proc load_design {odb sdc} {
        global platform_dir
        read_db $odb
        load_libraries
        read_constraints $sdc
        source $platform_dir/setRC.tcl
    }

    # Fail unless check_setup finds nothing: no unconstrained endpoint, loop,
    # unclocked register, or port without a delay.
    proc check_constraints {report} {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
            -multiple_clock -no_clock -loops -generated_clocks > $report
        set channel [open $report]
        set findings [string trim [read $channel]]
        close $channel
        if {$findings ne ""} {
            utl::error FLW 2 "check_setup is not clean:\n$findings"
        }
    }
}

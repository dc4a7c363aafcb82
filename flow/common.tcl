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

# RC CORNERS
# Sign-off times the slow corner with the maximum RC and the fast corner with
# the minimum, each about 11% from nominal ('signoff help timing'). The kit's
# extraction rules hold the nominal corner only, so the flow's extractions
# scale the capacitance, to ground and coupling, by these factors and keep
# the extracted resistance. On r10's final database the worst path, from
# u_input.in_data[30]_reg to u_input.config_sum[11]_reg, read +0.23 ns with
# the nominal extraction and -0.23 ns with these factors, against -0.12 ns
# at sign-off; each net's load on it came within 2% of sign-off's, where
# the nominal extraction read them 9 to 11% low. Scaling the resistance by
# 1.11 as well read -0.25 ns.
set rc_cap_factor(slow) 1.11
set rc_cap_factor(fast) 0.89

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

    # RC CORNERS
    # Extract with the kit's rules, write the nominal SPEF, and one SPEF for
    # each corner with its capacitance scaled (see rc_cap_factor). adjust_rc
    # scales from the extracted values each time, not from the last scaling.
    proc write_corner_spefs {prefix} {
        global platform_dir corners rc_cap_factor
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $prefix.spef
        foreach corner $corners {
            set factor $rc_cap_factor($corner)
            adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
            write_spef ${prefix}_$corner.spef
        }
    }

    proc read_corner_spefs {prefix} {
        global corners
        foreach corner $corners {
            read_spef -corner $corner ${prefix}_$corner.spef
        }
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

source flow/common.tcl
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "build/cre/6_final.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

if {![file exists $database]} {
    stop "$database does not exist"
}
read_db $database
set block [ord::get_db_block]

# BUILT TREE
# Before clock tree synthesis the clock port drives the registers itself, and
# any arrival figure would be that of an ideal clock.
set clock_net [[$block findBTerm clk] getNet]
set direct 0
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] getType] ne "CORE"} continue
    if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} { incr direct }
}
if {$direct > 1} {
    stop "$database has no clock tree: the clk port drives $direct clock pins directly"
}

load_libraries
set ::clock_tree_built 1
read_constraints constraints/cre_$mode.sdc
source $platform_dir/setRC.tcl

# PARASITICS
# A routed database is extracted, a placed one estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$routed} {
    # Written for each corner and read back, because extract_parasitics
    # alone annotates one corner only.
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid]]
    write_corner_spefs $spef
    read_corner_spefs $spef
    foreach name [glob $spef*.spef] { file delete $name }
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Every register's clock pin, midway between its early and late arrival, as
# the constraints measure it for the port budgets.
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set all_registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]

proc clock_pin_of {inst_name} {
    foreach name {CLK GATE_N} {
        set pin [get_pins -quiet "$inst_name/$name"]
        if {$pin ne ""} { return $pin }
    }
    return ""
}

# Port registers: those that the pixel inputs feed and those that drive the
# pixel outputs, through buffers and delay cells only.
proc is_register {inst} {
    regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]
}

proc registers_after {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_register $inst]} {
                lappend found [$inst getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc register_before {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[is_register $inst]} { return [$inst getName] }
        set input ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input $pin; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
}

set port_registers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match s_axis_* $name]} {
        foreach register [registers_after [$port getNet]] { dict set port_registers $register input }
    } elseif {[string match m_axis_* $name]} {
        set register [register_before [$port getNet]]
        if {$register eq ""} {
            stop "no register drives $name"
        }
        dict set port_registers $register output
    }
}
if {![dict size $port_registers]} {
    stop "no register is found at the pixel ports"
}

set sram_lead 0.05e-9
set lines {}
set failures {}
foreach corner $corners {
    set times {}
    dict for {pin by_corner} $all_registers { lappend times [dict get $by_corner $corner] }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set limit [expr {max(0.03 * $period, 0.5e-9)}]

    # PORT REGISTERS
    set port_times {}
    set worst_offset 0.0
    set worst_register ""
    dict for {name side} $port_registers {
        set pin [clock_pin_of $name]
        if {$pin eq "" || ![dict exists $all_registers $pin]} {
            stop "port register $name has no clock arrival in mode $mode"
        }
        set time [dict get $all_registers $pin $corner]
        lappend port_times $time
        if {abs($time - $mean) > $worst_offset} {
            set worst_offset [expr {abs($time - $mean)}]
            set worst_register $name
        }
    }
    set earliest [tcl::mathfunc::min {*}$port_times]
    set latest [tcl::mathfunc::max {*}$port_times]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-5s %-4s registers %5d  insertion delay mean %.3f ns  min %.3f  max %.3f  skew %.3f" $mode $corner \
        [llength $times] [expr {$mean * 1e9}] [expr {$first * 1e9}] [expr {$last * 1e9}] [expr {($last - $first) * 1e9}]]
    lappend lines [format "%-5s %-4s port registers %d  min %.3f ns  max %.3f  skew %.3f  worst offset %.3f (%s)  limit %.3f" \
        $mode $corner [llength $port_times] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] \
        [expr {($latest - $earliest) * 1e9}] [expr {$worst_offset * 1e9}] $worst_register [expr {$limit * 1e9}]]
    if {$worst_offset > $limit} {
        lappend failures [format "%s %s: port register %s arrives %.3f ns from the mean of %.3f ns, over the %.3f ns limit" \
            $mode $corner $worst_register [expr {$worst_offset * 1e9}] [expr {$mean * 1e9}] [expr {$limit * 1e9}]]
    }

    # SRAM CLOCK PINS
    # Each SRAM must be clocked ahead of the earliest of its capture registers
    # by sram_lead, because its read path is the tightest and routing moves
    # the two arrivals apart by some tens of picoseconds.
    foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
        set wrapper [string range $inst 0 end-[string length .u_macro]]
        set captures {}
        dict for {pin by_corner} $all_registers {
            if {[string match "$wrapper.read_data*" [get_full_name $pin]]} { lappend captures [dict get $by_corner $corner] }
        }
        foreach name {A_CLK A_BIST_CLK} {
            set vertex [lindex [[get_pins $inst/$name] vertices] 0]
            set arrival [::clock_arrival::at_vertex $vertex rise]
            if {![dict exists $arrival clk $corner]} {
                lappend failures "$mode $corner: $inst/$name is not clocked"
                continue
            }
            set time [dict get $arrival clk $corner]
            if {![llength $captures]} {
                stop "$inst has no capture registers $wrapper.read_data*"
            }
            set capture [tcl::mathfunc::min {*}$captures]
            lappend lines [format "%-5s %-4s %-40s %.3f ns  capture %.3f  lead %.3f" $mode $corner $inst/$name \
                [expr {$time * 1e9}] [expr {$capture * 1e9}] [expr {($capture - $time) * 1e9}]]
            if {$capture - $time < $sram_lead} {
                lappend failures [format "%s %s: %s/%s leads its first capture register by %.3f ns, under %.3f ns" \
                    $mode $corner $inst $name [expr {($capture - $time) * 1e9}] [expr {$sram_lead * 1e9}]]
            }
        }
    }
}

puts [join $lines \n]
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS clock arrivals in $database, mode $mode"

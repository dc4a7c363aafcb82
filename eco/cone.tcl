# CHANGED REGISTERS
# One register a line, by its RTL name or by its netlist name, which
# synthesis gives the suffix _reg. OpenROAD keeps the brackets of a bit
# select escaped in instance names (u_frame_ctrl.flush_state\[1\]_reg).
proc read_registers {path} {
    if {![file exists $path]} {
        utl::error FLW 101 "$path does not exist"
    }
    set channel [open $path]
    set registers {}
    foreach line [split [read $channel] \n] {
        set name [string trim [regsub {#.*} $line {}]]
        if {$name eq ""} continue
        set name [string trimleft $name \\]
        if {![string match *_reg $name]} { append name _reg }
        set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
        lappend registers $name
    }
    close $channel
    if {[llength $registers] == 0} {
        utl::error FLW 102 "$path names no register"
    }
    return [lsort -unique $registers]
}

# FAN-IN CONE
# The gates behind a register's data pin, back to register outputs, ports,
# macro pins and tie cells. A leaf is named by its register, port or macro,
# or by its constant, so that the same leaf is found in another netlist of
# the design. Gates are numbered as the search leaves them, inputs in pin
# order, so that the numbering follows the cone's structure and not the
# generated names.
proc register_cone {register pin} {
    global cone_gates cone_sources
    set block [ord::get_db_block]
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        utl::error FLW 103 "register $register is not in the netlist"
    }
    if {![[$inst getMaster] isSequential]} {
        utl::error FLW 104 "$register is a [[$inst getMaster] getName], not a register"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 105 "$register has no net on $pin"
    }
    set cone_gates {}
    set cone_sources [dict create]
    set output [cone_source [$iterm getNet]]
    return [list $output $cone_gates]
}

proc cone_source {net} {
    global cone_gates cone_sources tie_high tie_low
    set name [$net getName]
    if {[dict exists $cone_sources $name]} {
        return [dict get $cone_sources $name]
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            dict set cone_sources $name [list port [$port getName]]
            return [dict get $cone_sources $name]
        }
    }
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $drivers] != 1} {
        utl::error FLW 106 "net $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isSequential]} {
        set source [list register [$inst getName] $pin]
    } elseif {[$master isBlock]} {
        set source [list macro [$inst getName] $pin]
    } elseif {[$master getName] eq [lindex $tie_high 0]} {
        set source [list constant 1]
    } elseif {[$master getName] eq [lindex $tie_low 0]} {
        set source [list constant 0]
    } else {
        set inputs {}
        foreach iterm [lsort -command compare_pins [$inst getITerms]] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm getNet] eq "NULL"} {
                utl::error FLW 107 "[$inst getName]/[[$iterm getMTerm] getName] is open"
            }
            lappend inputs [[$iterm getMTerm] getName] [cone_source [$iterm getNet]]
        }
        lappend cone_gates [list [$master getName] $inputs $pin]
        set source [list gate [expr {[llength $cone_gates] - 1}]]
    }
    dict set cone_sources $name $source
    return $source
}

proc compare_pins {a b} {
    string compare [[$a getMTerm] getName] [[$b getMTerm] getName]
}

# CONES AS VERILOG
# Both cones of a register in one module, with every leaf an input, for the
# implication check.
proc cone_signal {source prefix} {
    switch [lindex $source 0] {
        gate { return "${prefix}_[lindex $source 1]" }
        constant { return "1'b[lindex $source 1]" }
        default { return "leaf_[regsub -all {[^A-Za-z0-9_]} [join [lrange $source 1 end] _] _]" }
    }
}

proc cone_leaves {cone} {
    lassign $cone output gates
    set leaves {}
    foreach source [concat [list $output] [concat {*}[lmap gate $gates {dict values [lindex $gate 1]}]]] {
        if {[lindex $source 0] in {register port macro}} { lappend leaves $source }
    }
    return $leaves
}

proc write_cone_check {path old new} {
    set leaves [lsort -unique [concat [cone_leaves $old] [cone_leaves $new]]]
    set channel [open $path w]
    puts $channel "module cone_check ("
    foreach leaf $leaves {
        puts $channel "  input [cone_signal $leaf leaf],"
    }
    puts $channel "  output old_next,"
    puts $channel "  output new_next,"
    puts $channel "  output new_not_old,"
    puts $channel "  output old_not_new"
    puts $channel ");"
    foreach prefix {old new} cone [list $old $new] {
        lassign $cone output gates
        set index 0
        foreach gate $gates {
            lassign $gate master inputs pin
            set wire ${prefix}_$index
            puts $channel "  wire $wire;"
            set pins [lmap {input source} $inputs {string cat ".$input\([cone_signal $source $prefix]\)"}]
            puts $channel "  $master ${prefix}_gate_$index ([join $pins {, }], .$pin\($wire\));"
            incr index
        }
        puts $channel "  assign ${prefix}_next = [cone_signal $output $prefix];"
    }
    puts $channel "  assign new_not_old = new_next & ~old_next;"
    puts $channel "  assign old_not_new = old_next & ~new_next;"
    puts $channel "endmodule"
    close $channel
    return [llength $leaves]
}

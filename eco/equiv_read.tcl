# SOURCES
# The frozen RTL is the gold design. The gate design is the same file list
# under ECO_EQUIV_GATE, the root of the patched tree.
source flow/common.tcl

set side [lindex $argv 0]
if {$side eq "gold"} {
    set root .
} else {
    set root $::env(ECO_EQUIV_GATE)
}

package require json
set channel [open design.json]
set description [json::json2dict [read $channel]]
close $channel
set sources [lmap file [dict get $description files] {file join $root $file}]
set includes [lmap folder [dict get $description inc] {string cat -I [file join $root $folder]}]

foreach file $sources {
    if {![file exists $file]} {
        error "$side source $file is missing"
    }
}

# SRAMs and clock gates stay black boxes, as in synthesis
yosys read_liberty -lib $cell_libs(slow) $sram_libs(slow)
yosys read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$includes {*}$sources

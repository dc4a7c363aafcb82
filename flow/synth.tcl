yosys -import
source flow/common.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

# SOURCES
if {[file exists design.json]} {
    package require json
    set channel [open design.json]
    set description [json::json2dict [read $channel]]
    close $channel
    set sources [dict get $description files]
    set includes [lmap folder [dict get $description inc] {string cat -I $folder}]
} else {
    set sources [lsort [glob rtl/*.sv]]
    set includes {}
}

read_liberty -lib $cell_libs(slow) $sram_libs(slow)
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$includes {*}$sources
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -hieropt -nofsm -run :fine
opt -full -purge
synth -top $design -nofsm -run fine:check

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
set dont_use_args [lmap cell $dont_use_cells {string cat "-dont_use $cell"}]
set dont_use_args [concat {*}$dont_use_args]
dfflibmap -liberty $cell_libs(slow) {*}$dont_use_args
opt -purge

# Undefined values become constants, and ABC's own buffering is left out
# because repair_design buffers the placed netlist.
setundef -zero
set constraints $::env(RESULTS)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_2"
puts $channel "set_load 10.0"
close $channel
abc -script flow/abc.script -liberty $cell_libs(slow) {*}$dont_use_args -constr $constraints -D 8330
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -liberty $cell_libs(slow) -liberty $sram_libs(slow) -top $design
tee -q -o $reports/synth_stat.json stat -json -liberty $cell_libs(slow) -liberty $sram_libs(slow) -top $design

# NETLIST
flatten
opt_clean -purge
tee -q -o $reports/synth_stat_flat.txt stat -liberty $cell_libs(slow) -liberty $sram_libs(slow)
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# AREA BY MODULE
# Yosys gives each instance a module of its own, with its local cell count and
# an area that includes its submodules. Both are summed here by source module,
# without submodules.
package require json
set channel [open $reports/synth_stat.json]
set statistics [json::json2dict [read $channel]]
close $channel
set modules [dict get $statistics modules]
set totals [dict create]
dict for {name figures} $modules {
    set area [dict get $figures area]
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {[dict exists $modules "\\$type"]} {
            set area [expr {$area - $count * [dict get $modules "\\$type" area]}]
        }
    }
    regsub {^\\} $name {} name
    regsub {\$.*} $name {} name
    dict update totals $name entry {
        if {![info exists entry]} { set entry {0 0 0.0} }
        lassign $entry instances cells total_area
        set entry [list [incr instances] [expr {$cells + [dict get $figures num_cells]}] [expr {$total_area + $area}]]
    }
}
set whole [dict get $statistics design]
dict set totals total [list 1 [dict get $whole num_cells] [dict get $whole area]]

set channel [open $reports/synth_area.csv w]
puts $channel "module,instances,cells,area_um2"
dict for {name entry} $totals {
    puts $channel [format "%s,%d,%d,%.1f" $name {*}$entry]
}
close $channel

# Hand-off netlist, parasitics and constraints of one level, read back

foreach name {LEVEL LIBERTY NETLIST SPEF_FILE SDC_FILES PHYSICAL_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_timing: $name is not set"
    }
}
set level $::env(LEVEL)

# Timing views of one corner, which name every cell and port that the
# constraints can match
foreach library $::env(LIBERTY) {
    read_liberty $library
}
puts "handoff: libraries [lmap library [get_libs *] {get_name $library}]"

# Netlist. The lines that start with "handoff:" are read by handoff.py,
# which fails a begin-to-end section of the log that holds a warning.
puts "handoff: begin netlist"
read_verilog $::env(NETLIST)
link_design $level
puts "handoff: end netlist"

# Taps, fill and decaps have no timing view and link as empty boxes. Any
# other cell without one is a fault of the hand-off.
set instances 0
set physical 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    incr instances
    set master [get_property $instance ref_name]
    if {[llength [get_lib_cells -quiet */$master]]} continue
    set allowed 0
    foreach pattern $::env(PHYSICAL_CELLS) {
        if {[string match $pattern $master]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        error "handoff_timing: cell $master of [get_full_name $instance] has no timing view"
    }
    incr physical
}
puts "handoff: netlist $level instances $instances physical $physical ports [llength [get_ports *]]"

# Parasitics. A driver with loads but no parasitics, or with some of them,
# means that the netlist and the SPEF disagree.
puts "handoff: begin spef"
read_spef $::env(SPEF_FILE)
puts "handoff: end spef"
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
set found [lsearch -regexp $lines {^Found [0-9]+ unannotated drivers}]
set partial [lsearch -inline -regexp $lines {^Found [0-9]+ partially unannotated drivers}]
if {$found < 0 || $partial eq ""} {
    error "handoff_timing: report_parasitic_annotation gave no counts"
}
set loaded 0
foreach line [lrange $lines [expr {$found + 1}] end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} break
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
    }
}
puts "handoff: spef $level unannotated [lindex [lindex $lines $found] 1] loaded $loaded partial [lindex $partial 1]"

# Constraints, each mode on its own, so that one that stops leaves the
# others read
foreach {mode sdc} $::env(SDC_FILES) {
    puts "handoff: begin sdc $mode"
    if {[catch {read_sdc -mode $mode $sdc} message]} {
        puts "handoff: end sdc $mode"
        puts "handoff: sdc $mode failed: [string map {"\n" " "} $message]"
        continue
    }
    puts "handoff: end sdc $mode"
    sta::set_mode $mode
    puts "handoff: sdc $mode clocks [llength [all_clocks]]"
}

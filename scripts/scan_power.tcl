# Scan shift power of one level, set against the streaming workload's power
# from that level's sign-off report

package require json
source [file join [file dirname [info script]] flat_design.tcl]

set out_dir [setting OUT_DIR]
file mkdir $out_dir

# Shift activity: every scan flop and lockup latch toggles with activity
# 0.5 at the shift clock, the scan inputs likewise, every other input is
# held and the memories are idle. Their clock pins still toggle, since the
# clock gates are held open in shift.
set shift_clock [get_clocks [setting SHIFT_CLOCK core_clk]]
set activity [setting SHIFT_ACTIVITY 0.5]
set shift_period [get_property $shift_clock period]
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports [setting SCAN_INPUTS]] -activity $activity -clock $shift_clock

# Power that the limits add to every memory, which sign-off counts in the
# streaming figure as well
set memory_adders [dict create]
foreach limits [setting LIMITS] {
    set stream [open [require_file $limits]]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
            dict set memory_adders $master $milliwatts
        }
    }
    close $stream
}

set scan_outputs {}
set memory_inputs {}
set scan_count 0
set memory_count 0
set memory_added_mw 0.0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set master [get_property $instance ref_name]
    foreach pattern [setting SCAN_CELLS] {
        if {[string match $pattern $master]} {
            lappend scan_outputs {*}[get_pins -of_objects $instance -filter "direction == output"]
            incr scan_count
            break
        }
    }
    foreach pattern [setting MEMORY_CELLS] {
        if {[string match $pattern $master]} {
            foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
                if {![sta::is_clock $pin]} {
                    lappend memory_inputs $pin
                }
            }
            if {![dict exists $memory_adders $master]} {
                error "the limits give no power for memory $master"
            }
            set memory_added_mw [expr {$memory_added_mw + [dict get $memory_adders $master]}]
            incr memory_count
            break
        }
    }
}
if {!$scan_count} {
    error "no scan cell matches [setting SCAN_CELLS]"
}
set_power_activity -pins $scan_outputs -activity $activity -clock $shift_clock
if {[llength $memory_inputs]} {
    set_power_activity -pins $memory_inputs -activity 0
}

# Power of the level, and of each hardened block inside it
set report $out_dir/activity.rpt
report_activity_annotation > $report
require_report $report
set report $out_dir/power.rpt
report_power -digits 4 > $report
require_report $report
set json_file $out_dir/power.json
report_power -format json -digits 6 > $json_file
require_report $json_file
set stream [open $json_file]
set power [json::json2dict [read $stream]]
close $stream

proc group_mw {power group} {
    foreach key [list $group [string totitle $group]] {
        if {[dict exists $power $key total]} {
            return [expr {[dict get $power $key total] * 1e3}]
        }
    }
    error "the power report has no $group group"
}
set shift_mw [group_mw $power total]

set block_mw 0.0
if {[llength $blocks]} {
    set json_file $out_dir/blocks.json
    report_power -instances $blocks -format json -digits 6 > $json_file
    require_report $json_file
    set stream [open $json_file]
    set block_power [json::json2dict [read $stream]]
    close $stream
    foreach entry $block_power {
        set block_mw [expr {$block_mw + [dict get $entry total] * 1e3}]
    }
}

set counted_mw [expr {$shift_mw + $memory_added_mw}]
set shift_file $out_dir/shift.txt
set stream [open $shift_file w]
puts $stream [format "%s shift power %.2f mW (Liberty %.2f mW, of which blocks %.2f mW, and memories as the limits count them %.2f mW)" \
    $top $counted_mw $shift_mw $block_mw $memory_added_mw]
close $stream
require_report $shift_file

# Streaming power from sign-off. The report records the digest of the
# layout it judged, and a figure of another layout is marked as such.
set report_file [setting STREAMING_REPORT]
if {![file isfile $report_file] || [file size $report_file] == 0} {
    error "no sign-off report $report_file for the streaming power of $top (shift power [format %.2f $counted_mw] mW)"
}
set stream [open $report_file]
set signoff [json::json2dict [read $stream]]
close $stream
if {![dict exists $signoff figures power_mw]} {
    error "$report_file has no power_mw figure (shift power [format %.2f $counted_mw] mW)"
}
set streaming_mw [dict get $signoff figures power_mw]
set layout_digest [lindex [exec sha256sum [require_file [setting LAYOUT_DEF]]] 0]
set same_layout no
if {[dict exists $signoff inputs]} {
    dict for {path digest} [dict get $signoff inputs] {
        if {[string match *.def $path] && $digest eq $layout_digest} {
            set same_layout yes
        }
    }
}

if {$counted_mw > $streaming_mw} {
    set heavier shift
} else {
    set heavier streaming
}
set load_mw [expr {1.25 * max($counted_mw, $streaming_mw)}]

set figures [dict create level $top \
    shift_mw [format %.2f $shift_mw] \
    shift_sequential_mw [format %.2f [group_mw $power sequential]] \
    shift_combinational_mw [format %.2f [group_mw $power combinational]] \
    shift_clock_mw [format %.2f [group_mw $power clock]] \
    shift_macro_mw [format %.2f [group_mw $power macro]] \
    shift_blocks_mw [format %.2f $block_mw] \
    shift_own_mw [format %.2f [expr {$shift_mw - $block_mw}]] \
    memory_added_mw [format %.2f $memory_added_mw] shift_counted_mw [format %.2f $counted_mw] \
    streaming_mw [format %.2f $streaming_mw] \
    same_layout $same_layout heavier $heavier ir_load_mw [format %.2f $load_mw] \
    shift_period_ps [format %.0f $shift_period] scan_cells $scan_count memories $memory_count]
set summary_file $out_dir/summary.txt
set stream [open $summary_file w]
puts $stream [dict keys $figures]
puts $stream [dict values $figures]
close $stream
require_report $summary_file
puts "scan_power: $top shift [dict get $figures shift_counted_mw] mW, streaming [dict get $figures streaming_mw] mW, $heavier is heavier"

# Sign-off's IR check runs at the streaming workload's power, so it covers
# the target only while that load is the heavier one
if {$heavier eq "shift"} {
    error "scan shift ([dict get $figures shift_counted_mw] mW) is heavier than streaming ([dict get $figures streaming_mw] mW) at $top"
}

# Top power grid: rails and M5, M6 straps for the top's own cells as in the
# slice, M7 over everything, M8 and M9 under the bumps

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set core_west [um [[$block getCoreArea] xMin]]
set core_south [um [[$block getCoreArea] yMin]]

# Bumps on a checkerboard centred on the die, VDD where column and row add
# up even. A bump whose pad would reach into the keep-out is left out.
set columns [expr {int($width / $bump_pitch)}]
set rows [expr {int($height / $bump_pitch)}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
set keepout_west [expr {$width - $keepout}]
set keepout_south [expr {$height - $keepout}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        if {$x + $bump_pad / 2.0 > $keepout_west && $y + $bump_pad / 2.0 > $keepout_south} {
            continue
        }
        lappend bumps [list [expr {($column + $row) % 2 ? {VSS} : {VDD}}] $x $y]
    }
}

# Core grid. The M5 straps leave the east rows' pin edges midway between
# two pairs, as the floorplan placed them. An M8 and an M9 pair is centred
# on every bump row and column, and the others follow at their pitch.
set first_memory [lindex [find_macros fakeram_256x128 $weight_a_macros] 0]
set m5_offset [strap_offset_for_edge [expr {[um [[$first_memory getBBox] xMax]] - $core_west}] $strap_pitch $m5_pair]
set m8_offset [expr {fmod($first_y - $core_south - ($m8_strap_width + $m8_strap_spacing) / 2.0 + 100 * $m8_strap_pitch, $m8_strap_pitch)}]
set m9_offset [expr {fmod($first_x - $core_west - ($m9_strap_width + $m9_strap_spacing) / 2.0 + 100 * $m9_strap_pitch, $m9_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Slices: M7 straps of their own, which their M6 supply pins meet
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $slice_m7_strap_pitch -offset [expr {$slice_m7_strap_pitch / 2.0 - $m7_strap_width}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

# Memories: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Each bump feeds the M9 straps of its own net under its pad: those pieces
# are the supply pins of the top, one pin shape for each.
set m9 [[[ord::get_db] getTech] findLayer M9]
set report [open [report_file bumps.tsv] w]
puts $report "net\tx\ty\tfeeds"
set feed_report [open [report_file bump_feeds.tsv] w]
puts $feed_report "net\tlayer\tx_min\ty_min\tx_max\ty_max\tstrap_width"
foreach bump $bumps {
    lassign $bump net_name x y
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
        $port setSigType [$net getSigType]
        $port setIoType INOUT
    }
    set pad [list [expr {$x - $bump_pad / 2.0}] [expr {$y - $bump_pad / 2.0}] [expr {$x + $bump_pad / 2.0}] [expr {$y + $bump_pad / 2.0}]]
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
                continue
            }
            set west [expr {max([um [$wire xMin]], [lindex $pad 0])}]
            set east [expr {min([um [$wire xMax]], [lindex $pad 2])}]
            if {$east <= $west} {
                continue
            }
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $m9 [ord::microns_to_dbu $west] [ord::microns_to_dbu [lindex $pad 1]] \
                [ord::microns_to_dbu $east] [ord::microns_to_dbu [lindex $pad 3]]
            $pin setPlacementStatus FIRM
            puts $feed_report [join [list $net_name M9 [format %.3f $west] [format %.3f [lindex $pad 1]] [format %.3f $east] [format %.3f [lindex $pad 3]] \
                [format %.3f [um [expr {[$wire xMax] - [$wire xMin]}]]]] \t]
            incr feeds
        }
    }
    if {!$feeds} {
        error "pdn: the bump at $x $y meets no $net_name strap"
    }
    puts $report "$net_name\t[format %.3f $x]\t[format %.3f $y]\t$feeds"
}
close $report
close $feed_report

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file grid_$net.txt]
}

save_stage pdn

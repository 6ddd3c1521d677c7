# Hand-off Liberty files, read back

if {![info exists ::env(LIBERTY_FILES)] || $::env(LIBERTY_FILES) eq ""} {
    error "handoff_liberty: LIBERTY_FILES is not set"
}

# Each file is read on its own, so that one that fails leaves the others
# read. The lines that start with "handoff:" are read by handoff.py.
foreach file $::env(LIBERTY_FILES) {
    set name [file tail $file]
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    puts "handoff: begin liberty $name"
    if {[catch {read_liberty $file} message]} {
        puts "handoff: end liberty $name"
        puts "handoff: liberty $name failed: [string map {"\n" " "} $message]"
        continue
    }
    puts "handoff: end liberty $name"
    set added [lmap library [get_libs -quiet *] {
        set library_name [get_name $library]
        if {$library_name in $before} continue
        set library_name
    }]
    if {[llength $added] != 1} {
        puts "handoff: liberty $name failed: [llength $added] libraries read"
        continue
    }
    set library [lindex $added 0]
    set cells [lmap cell [get_lib_cells -quiet $library/*] {get_name $cell}]
    set pins [llength [get_lib_pins -quiet $library/*/*]]
    puts "handoff: liberty $name library $library cells $cells pins $pins"
}

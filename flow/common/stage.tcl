# Stage databases under build/LEVEL: an .odb for the next stage, a DEF for
# the picture and the checks

proc load_stage {stage} {
    read_db $::env(BUILD_DIR)/$stage.odb
    read_timing_views
    read_constraints
}

proc save_stage {stage} {
    write_db $::env(BUILD_DIR)/$stage.odb.new
    write_def $::env(BUILD_DIR)/$stage.def
    file rename -force $::env(BUILD_DIR)/$stage.odb.new $::env(BUILD_DIR)/$stage.odb
}

proc report_file {name} {
    return $::env(BUILD_DIR)/reports/$name
}

# After global routing of the top, before its database is written: the tile
# tree's route guides, whose detours the stage stops on (top_tile_clock_routes.tcl)

source [file join [file dirname [info script]] top_tile_clock_routes.tcl]
check_tile_clock_guides [ord::get_db_block] $::env(REPORTS_DIR)/tile_clock_guides.txt

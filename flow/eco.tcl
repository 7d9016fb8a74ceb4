source flow/settings.tcl

# ECO
# The last violations on the trimmed database, each repair only where its
# own check fails, with an incremental route.
set stage_name eco
set stage_input 5_trim
set stage_output 6_eco
set stage_trim 0
source flow/incremental.tcl

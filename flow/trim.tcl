source flow/settings.tcl

# STAGE BALANCE TRIM
# On the routed database: stage clock delays and threshold twins for the
# association stage balance, with hold repair and an incremental route.
set stage_name trim
set stage_input 5_route
set stage_output 5_trim
set stage_trim 1
source flow/incremental.tcl

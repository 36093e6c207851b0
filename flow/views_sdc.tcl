source [file join [file dirname [info script]] views_session.tcl]
log_cmd read_spef $::env(VIEWS_DIR)/kaunas_rcb.spef

# CONSTRAINTS
# The project's SDC as sign-off reads it in one mode, with the port budgets
# resolved against the routed tree's mean clock arrival.
set mode $::env(VIEWS_MODE)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
log_cmd read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# OUTPUT
# write_sdc gives no units. Its times and loads are in the kit's ps and fF,
# so the file states them first, and a reader with other units is warned.
set sdc $::env(VIEWS_DIR)/kaunas_rcb_$mode.sdc
log_cmd write_sdc -no_timestamp $sdc.body
set body [open $sdc.body]
set stream [open $sdc w]
puts $stream "set_units -time ps -capacitance fF"
fcopy $body $stream
close $body
close $stream
file delete $sdc.body

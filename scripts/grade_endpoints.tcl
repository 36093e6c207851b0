# ENDPOINTS BELOW A MARGIN
# Times a routed database with its extracted parasitics at one corner in
# func mode, under the constraints named, and writes every endpoint whose
# worst setup slack is below the margin, with its worst path's startpoint,
# as tab-separated lines for scripts/grade_endpoints.py. The output ports'
# arcs are written as well, so that the output budgets can be read.
#   openroad -exit scripts/grade_endpoints.tcl with ENDPOINTS_ODB, _SPEF,
#   _SDC, _LIBS (a list), _MARGIN_PS and _OUT set in the environment.
foreach lib $::env(ENDPOINTS_LIBS) { read_liberty $lib }
read_db $::env(ENDPOINTS_ODB)
read_spef $::env(ENDPOINTS_SPEF)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }

set margin [sta::time_sta_ui [expr {$::env(ENDPOINTS_MARGIN_PS) * 1e-12}]]
set out [open $::env(ENDPOINTS_OUT) w]
puts $out "kind\tendpoint\tstartpoint\tslack_ps\tclock\tdata_ps"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
foreach path $paths {
  set end [get_full_name [$path pin]]
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_name [$path target_clk]]
  puts $out [format "endpoint\t%s\t%s\t%.1f\t%s\t%.1f" $end $start \
    [expr {[$path slack] * 1e12}] $clock [expr {[$path data_arrival_time] * 1e12}]]
}
# Every output port's worst arc, whatever its slack.
foreach port [all_outputs] {
  set path [lindex [find_timing_paths -path_delay max -to $port] 0]
  if {$path eq ""} continue
  puts $out [format "output\t%s\t%s\t%.1f\t%s\t%.1f" [get_full_name $port] \
    [get_full_name [get_property $path startpoint]] [expr {[$path slack] * 1e12}] \
    [get_name [$path target_clk]] [expr {[$path data_arrival_time] * 1e12}]]
}
close $out
puts "ENDPOINTS: [llength $paths] endpoints below $::env(ENDPOINTS_MARGIN_PS) ps"
report_worst_slack -max -digits 1
report_tns -digits 1

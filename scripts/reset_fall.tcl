# Delay from the fall of rst_n at its pin to the ports that the core
# synchronizer's hold takes low, at the slow corner with the constraints'
# late derate, without the port budgets. Fails above the interface's bounds, which let the ports refuse
# at every clock edge at least 740 ps after the fall.
source [file join [file dirname [info script]] .. flow lib load.tcl]
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
} else {
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# The synchronizer's set arc is left out of path tracing unless asked for.
set sta_preset_clear_arcs_enabled 1
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports rst_n]
set_load 10 [get_ports {req_ready fill_ready res_valid}]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set failed 0
foreach {port limit} {req_ready 320 res_valid 320 fill_ready 270} {
  set ends [find_timing_paths -unconstrained -fall_from [get_ports rst_n] -to [get_ports $port]]
  if {![llength $ends]} {
    puts "FAIL: no path from the fall of rst_n to $port"
    set failed 1
    continue
  }
  set delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
  set verdict [expr {$delay <= $limit ? "pass" : "FAIL"}]
  puts [format "rst_n fall to %-10s %6.1f ps, at most %d: %s" $port $delay $limit $verdict]
  if {$verdict ne "pass"} {
    set failed 1
  }
}
report_checks -unconstrained -fall_from [get_ports rst_n] -to [get_ports fill_ready]
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"

# Delay from the fall of each reset pin to the ports that its synchronizer's
# hold takes low, at the slow corner with the constraints' late derate and
# without the port budgets. Fails above the interface's bounds: 380 ps to
# req_ready and res_valid, so that every clock edge at least 800 ps after the
# fall of rst_n sees them refuse, and 344 ps to the AXI ports, so that a fall
# of axi_rst_n within its 750 ps budget is refused at the next aclk edge.
# fill_ready takes the reset from the synchronizer's clocked stages only, so
# the check fails if the fall of rst_n reaches it at all.
source [file join [file dirname [info script]] .. flow lib load.tcl]
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
} else {
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# The synchronizers' set arcs are left out of path tracing unless asked for.
set sta_preset_clear_arcs_enabled 1
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n axi_rst_n}]
set_load 10 [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set limits {
  rst_n req_ready 380 rst_n res_valid 380
  axi_rst_n s_axi_awready 344 axi_rst_n s_axi_wready 344 axi_rst_n s_axi_arready 344
  axi_rst_n s_axi_bvalid 344 axi_rst_n s_axi_rvalid 344
}
set failed 0
foreach {pin port limit} $limits {
  set ends [find_timing_paths -unconstrained -fall_from [get_ports $pin] -to [get_ports $port]]
  if {![llength $ends]} {
    puts "FAIL: no path from the fall of $pin to $port"
    set failed 1
    continue
  }
  set delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
  set verdict [expr {$delay <= $limit ? "pass" : "FAIL"}]
  puts [format "%-9s fall to %-13s %6.1f ps, at most %d: %s" $pin $port $delay $limit $verdict]
  if {$verdict ne "pass"} {
    set failed 1
  }
}
report_checks -unconstrained -fall_from [get_ports rst_n] -to [get_ports req_ready]

if {[llength [find_timing_paths -unconstrained -fall_from [get_ports rst_n] -to [get_ports fill_ready]]]} {
  puts "FAIL: the fall of rst_n reaches fill_ready"
  report_checks -unconstrained -fall_from [get_ports rst_n] -to [get_ports fill_ready]
  set failed 1
} else {
  puts "rst_n     fall to fill_ready    no path: pass"
}
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"

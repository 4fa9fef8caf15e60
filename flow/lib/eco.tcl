source [file join [file dirname [info script]] load.tcl]
read_db $out_dir/8_detail_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/8_detail_route.spef

# SETUP ON EXTRACTED PARASITICS
# Only threshold flavours are swapped. The flavours of a cell share its
# footprint and pins, so placement and wires stay as they are.
utl::info FLW 40 [format "routed: setup %.1f ps at slow, hold %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
source [file join [file dirname [info script]] vt_swap.tcl]
swap_setup $eco_setup_margin
utl::info FLW 41 [format "after the swap: setup %.1f ps at slow, hold %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# HOLD ON EXTRACTED PARASITICS
# Cells on each path with less than hold_margin of hold slack at the fast
# corner are moved one flavour slower where their setup slack at the slow
# corner keeps eco_setup_margin, and moved back where setup then misses.
# Flops count too, since most of these paths are scan hops from one flop's
# output straight to the next one's scan input.
proc slower_master {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $master $to slower] && [llength [get_lib_cells -quiet $slower]]} {
      return $slower
    }
  }
  return {}
}
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  # The paths go stale once a cell is replaced, so their output pins are
  # collected first.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [get_property $pin slack_max] < $eco_setup_margin} {
      continue
    }
    set slower [slower_master $master]
    if {$slower ne {}} {
      replace_cell $inst $slower
      if {[get_property $pin slack_max] < 0} {
        replace_cell $inst $master
      } else {
        incr swapped
      }
    }
  }
  utl::info FLW 43 [format "hold round %d: %d cells swapped, hold %.1f ps at fast, setup %.1f ps at slow" $round $swapped \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -max]]
  if {$swapped == 0} {
    break
  }
}

write_stage 9_eco
write_def $out_dir/9_eco.def
write_verilog $out_dir/9_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_eco.spef
read_spef $out_dir/9_eco.spef
report_stage 9_eco

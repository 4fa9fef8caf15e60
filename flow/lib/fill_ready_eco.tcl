# FILL READY MEND ON THE ROUTED DATABASE
# fill_ready takes the core reset from the synchronizer's clocked stages,
# no longer from its asynchronous flop. On a database laid out before that
# change, the gate ahead of the port's buffers is an AND4 with one input on
# that flop. It becomes an AND3 of the other three in the same place, and
# the changed nets get new guides for eco_route.tcl. A database whose
# fill_ready cone is already free of the flop is copied unchanged.
source [file join [file dirname [info script]] load.tcl]
set source_stage $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
read_db $out_dir/$source_stage.odb
set block [ord::get_db_block]

proc fill_ready_starts {} {
  lmap pin [get_fanin -to [get_ports fill_ready] -startpoints_only -flat] {get_full_name $pin}
}

set sync_name {u_core_reset.sync$_DFF_PN1_}
set sync [$block findInst $sync_name]
if {$sync eq "NULL"} {
  error "no instance $sync_name"
}
set starts [fill_ready_starts]
set from_sync [lsearch -all -inline -glob $starts "${sync_name}/*"]
utl::info FLW 120 "fill_ready starts at [llength $starts] pins: [join $starts {, }]"

# ALREADY MENDED
if {![llength $from_sync]} {
  utl::info FLW 121 "The asynchronous flop does not reach fill_ready; $source_stage is copied as $eco_stage."
  file delete $out_dir/${eco_stage}_placed.odb
  foreach suffix {odb def v spef} {
    file copy -force $out_dir/$source_stage.$suffix $out_dir/$eco_stage.$suffix
  }
  exit
}

# GATE AHEAD OF THE PORT BUFFERS
set net [[$block findBTerm fill_ready] getNet]
while 1 {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "no driver on [$net getName]"
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![string match BUF* $master]} {
    break
  }
  set net [[$gate findITerm A] getNet]
}
set sync_net [[$sync findITerm QN] getNet]
if {![regexp {^AND4(x\d+_ASAP7_75t_\w+)$} $master -> size]} {
  error "fill_ready is driven through $master [$gate getName], not an AND4"
}
set kept {}
set dropped {}
foreach pin {A B C D} {
  set input [[$gate findITerm $pin] getNet]
  if {$input eq $sync_net} {
    lappend dropped $pin
  } else {
    lappend kept $input
  }
}
if {[llength $dropped] != 1} {
  error "[$gate getName] has [llength $dropped] inputs on [$sync_net getName]"
}
set output [[$gate findITerm Y] getNet]
set new_master [[ord::get_db] findMaster AND3$size]
if {$new_master eq "NULL"} {
  error "no master AND3$size"
}

# SWAP
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -start_incremental

set old_name [$gate getName]
lassign [$gate getLocation] x y
set orient [$gate getOrient]
foreach iterm [$gate getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
odb::dbInst_destroy $gate
set and3 [odb::dbInst_create $block $new_master fill_ready_and3]
$and3 setOrient $orient
$and3 setLocation $x $y
$and3 setPlacementStatus PLACED
foreach pin {A B C} input $kept {
  [$and3 findITerm $pin] connect $input
}
[$and3 findITerm Y] connect $output
utl::info FLW 122 "$old_name ($master) replaced by fill_ready_and3 (AND3$size); input $dropped on [$sync_net getName] left out"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set starts [fill_ready_starts]
if {[llength [lsearch -all -inline -glob $starts "${sync_name}/*"]]} {
  error "the asynchronous flop still reaches fill_ready"
}
utl::info FLW 123 "fill_ready now starts at [llength $starts] pins: [join $starts {, }]"

# NEW GUIDES
foreach changed [concat $kept [list $output $sync_net]] {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_${eco_stage}.rpt
write_db $out_dir/${eco_stage}_placed.odb

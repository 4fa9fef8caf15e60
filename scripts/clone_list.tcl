fconfigure stdout -buffering line
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "clone_list: FAIL ($message)"
  exit 1
}

# INPUTS
# A netlist is read by sta or openroad, a database by openroad only.
if {![info exists ::env(CLONE_INPUT)] || $::env(CLONE_INPUT) eq ""} {
  fail "CLONE_INPUT names no netlist or database"
}
set input [file normalize $::env(CLONE_INPUT)]
if {![file readable $input] || [file size $input] == 0} {
  fail "missing input: $input"
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set vt_flavours {LVT RVT SLVT}
set block ""
if {[file extension $input] ne ".odb"} {
  set netlist [open $input]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> block]} {
      break
    }
  }
  close $netlist
}
if {[info exists ::env(CLONE_BLOCK)] && $::env(CLONE_BLOCK) ne ""} {
  set block $::env(CLONE_BLOCK)
}

# LIBRARIES
source $root/flow/lib/procs.tcl
suppress_msg 1111 1212
foreach vt $vt_flavours {
  foreach lib [kit_liberty_files SS $vt] {
    read_liberty $lib
  }
}
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# DESIGN
if {[file extension $input] eq ".odb"} {
  if {[info commands read_db] eq ""} {
    fail "a database needs openroad"
  }
  if {[catch {read_db $input} message]} {
    fail "database $input: $message"
  }
  set block [[ord::get_db_block] getName]
} else {
  if {$block eq ""} {
    fail "no module in $input"
  }
  if {[catch {read_verilog $input} message] || [catch {link_design $block} message]} {
    fail "netlist $input: $message"
  }
}

# FAMILIES
# Each family is a pattern on the register's RTL name and the least number
# of flops the RTL gives it. The top's copies are one per tile.
set families {
  rtu_tile {
    {mode_select {^sel_(add|mul)\d+_s\d+(\[\d+\])?} 1}
  }
  doilyn_rtu {
    {broadcast_kind {^u_broadcast[./]bc_kind\[\d+\]} 12}
    {tile_reset {^tile_rst\[\d+\]} 12}
  }
}
if {![dict exists $families $block]} {
  fail "no register families are known for $block"
}
set families [dict get $families $block]

# Yosys appends the cell type to a register's name ($_DFF_P_ and the like),
# and that suffix is not part of the RTL name.
proc rtl_name {cell} {
  regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] {} name
  return $name
}

# NEXT-STATE SIGNATURES
# Two flops are copies when their D inputs come from the same logic. The
# signature follows the D net back through buffers and inverter pairs and
# describes each gate by its function (cell name without drive and
# threshold) and its inputs, down to registers, ports and macros, or to the
# driver pin itself below a depth of six gates.
set register_cells [all_registers -cells]
set registers {}
foreach cell $register_cells {
  dict set registers [get_full_name $cell] 1
}

proc net_signature {net depth} {
  set key "[get_full_name $net]:$depth"
  if {[info exists ::signature_of($key)]} {
    return $::signature_of($key)
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction != input"]
  if {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] == 0} {
      set signature ""
    } else {
      set signature "port [get_full_name [lindex $ports 0]]"
    }
    set ::signature_of($key) $signature
    return $signature
  }
  set driver [lindex $drivers 0]
  set cell [get_cells -of_objects $driver]
  set library_cell [get_property $cell liberty_cell]
  set cell_name [get_full_name $cell]
  if {$library_cell eq "" || [dict exists $::registers $cell_name] || $depth == 0} {
    set signature "pin [get_full_name $driver]"
  } else {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} [get_property $library_cell name] {} function
    if {[get_property $library_cell is_buffer]} {
      set signature [net_signature [get_nets -of_objects [lindex $inputs 0]] $depth]
    } else {
      set terms {}
      foreach pin $inputs {
        set input_net [get_nets -quiet -of_objects $pin]
        if {$input_net eq ""} {
          set term ""
        } else {
          set term [net_signature $input_net [expr {$depth - 1}]]
        }
        if {$term eq ""} {
          set ::signature_of($key) ""
          return ""
        }
        lappend terms "[get_property $pin lib_pin_name]=$term"
      }
      set signature "$function ([join [lsort $terms] {, }])"
      if {[get_property $library_cell is_inverter] && [regexp {^INV \(A=INV \(A=(.*)\)\)$} $signature -> inner]} {
        set signature $inner
      }
    }
  }
  set ::signature_of($key) $signature
  return $signature
}

# GROUPS
# The original of a group is the flop with an RTL name that sorts first
# (lowest index, adders before multipliers, lower unit and stage number
# first). A flop whose name carries more than the RTL name is a copy added
# after synthesis and is never taken as the original.
set rows {}
set summary {}
foreach family $families {
  lassign $family family_name pattern least
  set members {}
  foreach cell $register_cells {
    set cell_name [get_full_name $cell]
    set name [rtl_name $cell]
    if {![regexp $pattern $name]} {
      continue
    }
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
      fail "$cell_name of $family_name has no D pin"
    }
    set data_net [get_nets -quiet -of_objects $data]
    set signature [expr {$data_net eq "" ? "" : [net_signature $data_net 6]}]
    if {$signature eq ""} {
      fail "$cell_name of $family_name has an undriven D input, so it has no identifiable original"
    }
    dict lappend members $signature [list $name $cell_name [regexp "${pattern}\$" $name]]
  }
  set count [tcl::mathop::+ 0 {*}[lmap group [dict values $members] {llength $group}]]
  if {$count == 0} {
    fail "family $family_name ($pattern) is missing from $block"
  }
  if {$count < $least} {
    fail "family $family_name has $count flops, the RTL gives it $least, so synthesis merged copies"
  }
  set clones 0
  dict for {signature group} $members {
    set originals [lsort -dictionary -index 0 [lsearch -all -inline -index 2 $group 1]]
    if {[llength $originals] == 0} {
      fail "[lindex $group 0 1] of $family_name has no identifiable original"
    }
    set original [lindex $originals 0]
    foreach member [lsort -dictionary -index 0 $group] {
      if {$member eq $original} {
        continue
      }
      lappend rows [list $family_name [lindex $member 1] [lindex $original 1]]
      incr clones
    }
  }
  lappend summary [list $family_name $count [dict size $members] $clones]
}

# TABLE
set out_file [expr {[info exists ::env(CLONE_OUT)] && $::env(CLONE_OUT) ne "" ? $::env(CLONE_OUT) : "$root/build/clones/$block.clones"}]
file mkdir [file dirname $out_file]
set table [open $out_file w]
puts $table [format "%-16s %-36s %s" family clone original]
foreach row [lsort -index 0 [lsort -dictionary -index 1 $rows]] {
  puts $table [format "%-16s %-36s %s" {*}$row]
}
close $table

puts [format "%-16s %6s %10s %7s" family flops originals clones]
foreach entry $summary {
  puts [format "%-16s %6d %10d %7d" {*}$entry]
}
puts "clone_list: [llength $rows] clones of $block from $input written to $out_file"
puts "clone_list: PASS"

# SUPPLY STRIPES THROUGH THE TILES' CENTRES
# The sign-off's drop analysis of the first ECO's database read each tile's
# supply at one point, the tile's centre, and the drop there grew with the
# distance from the centre to the net's nearest M8 stripe: VSS 7.7, 11.8 and
# 14.6 mV in rows 0, 1 and 2, where that stripe lies 1.4, 3.9 and 6.4 um
# off the centre (the M8 pitch of 20 um does not divide the row pitch of
# 122.5 um). 14.6 mV is 2.08% against 2%. The same analysis, run on that
# database with one more VSS stripe through the centres of row 2 (with the
# stacks of the stripe nearest to them copied there), read 1.69%.
# So each tile whose nearest stripe of a net lies more than
# centre_stripe_offset um off its centre gets one more M8 stripe of that net
# over its width, as close to the centre as the spacing to the other M8
# stripes allows (centre_stripe_spacing), with copies of that nearest
# stripe's stacks down to the tile's M5 pins and its vias up to M9.
# pdn_extra runs after pdngen (flow/lib/pdn.tcl) and in the second ECO
# (flow/lib/hold_eco.tcl); where the stripes are already there it adds
# nothing. It returns the new shapes as {layer xmin ymin xmax ymax} in
# database units.
set centre_stripe_offset 3.5
set centre_stripe_spacing 1.6

proc pdn_extra {} {
  global centre_stripe_offset centre_stripe_spacing
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m8 [$tech findLayer M8]
  set offset_limit [expr {round($centre_stripe_offset * $dbu)}]
  set spacing [expr {round($centre_stripe_spacing * $dbu)}]
  set shapes {}
  set stripes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtu_tile"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set centre [expr {($y0 + $y1) / 2}]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      # M8 stripes of both nets across the tile
      set nearest {}
      set taken {}
      foreach other_name {VDD VSS} {
        foreach swire [[$block findNet $other_name] getSWires] {
          foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m8} {
              continue
            }
            if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
              continue
            }
            lappend taken [list [$shape yMin] [$shape yMax]]
            if {$other_name eq $net_name && [$shape xMin] <= $x0 && [$shape xMax] >= $x1} {
              set off [expr {abs(([$shape yMin] + [$shape yMax]) / 2 - $centre)}]
              if {$nearest eq {} || $off < [lindex $nearest 0]} {
                set nearest [list $off [$shape yMin] [$shape yMax]]
              }
            }
          }
        }
      }
      if {$nearest eq {}} {
        error "pdn_extra: no $net_name M8 stripe crosses [$inst getName]"
      }
      lassign $nearest off from_y0 from_y1
      if {$off <= $offset_limit} {
        continue
      }
      # The place nearest the centre, in steps of 0.1 um, with the spacing
      # to every M8 stripe across the tile.
      set height [expr {$from_y1 - $from_y0}]
      set step [expr {$dbu / 10}]
      set found {}
      for {set k 0} {$k * $step < $off} {incr k} {
        foreach sign {1 -1} {
          set lower [expr {$centre - $height / 2 + $sign * $k * $step}]
          set upper [expr {$lower + $height}]
          set clear 1
          foreach span $taken {
            lassign $span a b
            if {$lower < $b + $spacing && $upper > $a - $spacing} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set found $lower
            break
          }
        }
        if {$found ne {}} {
          break
        }
      }
      if {$found eq {} || abs($found + $height / 2 - $centre) >= $off} {
        utl::warn FLW 91 "No room for a $net_name stripe nearer the centre of [$inst getName]."
        continue
      }
      set dy [expr {$found - $from_y0}]
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $m8 $x0 $found $x1 [expr {$found + $height}] STRIPE
      lappend shapes [list M8 $x0 $found $x1 [expr {$found + $height}]]
      set copies {}
      foreach swire [$net getSWires] {
        if {$swire eq $wire} {
          continue
        }
        foreach shape [$swire getWires] {
          if {[$shape xMin] < $x0 || [$shape xMax] > $x1 || [$shape yMin] < $from_y0 || [$shape yMax] > $from_y1} {
            continue
          }
          if {[$shape isVia]} {
            lassign [$shape getViaXY] vx vy
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
              set via [$shape getTechVia]
            }
            lappend copies [list via $via $vx [expr {$vy + $dy}]]
            foreach layer {M6 M7} {
              lappend shapes [list $layer [$shape xMin] [expr {[$shape yMin] + $dy}] [$shape xMax] \
                [expr {[$shape yMax] + $dy}]]
            }
          } elseif {[$shape getTechLayer] ne $m8} {
            lappend copies [list rect [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $dy}] \
              [$shape xMax] [expr {[$shape yMax] + $dy}]]
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [expr {[$shape yMin] + $dy}] \
              [$shape xMax] [expr {[$shape yMax] + $dy}]]
          }
        }
      }
      foreach copy $copies {
        if {[lindex $copy 0] eq "via"} {
          lassign $copy kind via vx vy
          odb::dbSBox_create $wire $via $vx $vy STRIPE
        } else {
          lassign $copy kind layer a b c d
          odb::dbSBox_create $wire $layer $a $b $c $d STRIPE
        }
      }
      utl::info FLW 92 [format "%s stripe over %s at %.3f um, %.1f um off its centre (was %.1f), %d shapes copied" \
        $net_name [$inst getName] [expr {double($found) / $dbu}] \
        [expr {abs($found + $height / 2 - $centre) / double($dbu)}] [expr {double($off) / $dbu}] [llength $copies]]
      incr stripes
    }
  }
  utl::info FLW 93 "$stripes supply stripes through the tiles' centres."
  return $shapes
}

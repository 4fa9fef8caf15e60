# TRUNK GUIDES
# The global router took the trunk's east-west nets out of their channels:
# on the fifth tree row 2's relay and spine ran on M6 27 to 29 um south of
# their channel, over row 1's tiles, with their M7 legs down and up again,
# and row 2's tile pins came at 424 to 427 ps at the slow corner against
# 358 to 375 ps for rows 0 and 1, whose nets strayed less. The channel's M6
# had room: the routed design used about half its tracks in every row.
#
# channel_guides gives each trunk net (rule clock_trunk) whose guides leave
# its pins' comb by more than trunk_guide_slack um a comb of its own: a
# band of 2 * trunk_band + 1 gcells on the layer along the net (M6 for an
# east-west net, M7 for a north-south one) through its driver, a leg of
# three gcells on the other layer from the band to each pin, and the pin's
# gcell and its neighbours on every layer up to the band. The detailed
# router keeps to guides, so the net then runs in its channel. It returns
# the nets it changed.
set trunk_guide_slack 3.0
set trunk_band 3

proc guide_box {net layer via_layer x0 y0 x1 y1 {term 0}} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

proc channel_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set slack [expr {round($::trunk_guide_slack * $dbu)}]
  set band $::trunk_band
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  set changed {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    # The gcell is the smallest guide's side.
    set gcell {}
    foreach guide $guides {
      set box [$guide getBox]
      foreach side [list [$box dx] [$box dy]] {
        if {$gcell eq {} || $side < $gcell} {
          set gcell $side
        }
      }
    }
    set pins {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      }
    }
    if {$driver eq {} || [llength $pins] < 2} {
      continue
    }
    set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
    set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set gxs {}
    set gys {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend gxs [$box xMin] [$box xMax]
      lappend gys [$box yMin] [$box yMax]
    }
    set gxs [lsort -integer $gxs]
    set gys [lsort -integer $gys]
    set leave [expr {max([lindex $xs 0] - [lindex $gxs 0], [lindex $gxs end] - [lindex $xs end],
      [lindex $ys 0] - [lindex $gys 0], [lindex $gys end] - [lindex $ys end])}]
    if {$leave <= $slack} {
      continue
    }
    set east_west [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]
    set along [$tech findLayer [expr {$east_west ? "M6" : "M7"}]]
    set across [$tech findLayer [expr {$east_west ? "M7" : "M6"}]]
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    lassign $driver driver_x driver_y
    set driver_column [expr {$driver_x / $gcell}]
    set driver_row [expr {$driver_y / $gcell}]
    set columns [lmap x $xs {expr {$x / $gcell}}]
    set rows [lmap y $ys {expr {$y / $gcell}}]
    if {$east_west} {
      set x0 [expr {([lindex $columns 0] - 1) * $gcell}]
      set x1 [expr {([lindex $columns end] + 2) * $gcell}]
      set y0 [expr {($driver_row - $band) * $gcell}]
      set y1 [expr {($driver_row + $band + 1) * $gcell}]
    } else {
      set x0 [expr {($driver_column - $band) * $gcell}]
      set x1 [expr {($driver_column + $band + 1) * $gcell}]
      set y0 [expr {([lindex $rows 0] - 1) * $gcell}]
      set y1 [expr {([lindex $rows end] + 2) * $gcell}]
    }
    guide_box $net $along $along $x0 $y0 $x1 $y1
    guide_box $net $across $across $x0 $y0 $x1 $y1
    foreach pin $pins {
      lassign $pin x y
      set pin_column [expr {$x / $gcell}]
      set pin_row [expr {$y / $gcell}]
      # The leg from the band to the pin.
      if {$east_west} {
        set leg [list [expr {($pin_column - 1) * $gcell}] [expr {(min($pin_row, $driver_row - $band) - 1) * $gcell}] \
          [expr {($pin_column + 2) * $gcell}] [expr {(max($pin_row, $driver_row + $band) + 2) * $gcell}]]
      } else {
        set leg [list [expr {(min($pin_column, $driver_column - $band) - 1) * $gcell}] [expr {($pin_row - 1) * $gcell}] \
          [expr {(max($pin_column, $driver_column + $band) + 2) * $gcell}] [expr {($pin_row + 2) * $gcell}]]
      }
      guide_box $net $across $across {*}$leg
      guide_box $net $along $along {*}$leg
      # The pin's gcell and its neighbours on every layer below the band.
      set stack [list [expr {($pin_column - 1) * $gcell}] [expr {($pin_row - 1) * $gcell}] \
        [expr {($pin_column + 2) * $gcell}] [expr {($pin_row + 2) * $gcell}]]
      for {set index 0} {$index < 5} {incr index} {
        guide_box $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] {*}$stack [expr {$index == 0}]
      }
    }
    utl::info FLW 95 [format "%s: guides left its pins by %.1f um; new %s band through its driver" \
      [$net getName] [expr {$leave / double($dbu)}] [$along getName]]
    lappend changed $net
  }
  return $changed
}

# Spare cell groups

# One group: a scan flop of the level's own type, twelve gates, a diode and four ties
proc ::spare_group_cells {} {
  list \
    flop $::env(SPARE_FLOP_CELL) \
    inv0 sg13g2_inv_1 \
    inv1 sg13g2_inv_1 \
    nand2 sg13g2_nand2_1 \
    nor2 sg13g2_nor2_1 \
    aoi21 sg13g2_a21oi_1 \
    oai21 sg13g2_o21ai_1 \
    xor2 sg13g2_xor2_1 \
    xnor2 sg13g2_xnor2_1 \
    mux2 sg13g2_mux2_1 \
    buf sg13g2_buf_2 \
    delay sg13g2_dlygate4sd3_1 \
    diode sg13g2_antennanp \
    tielo0 sg13g2_tielo \
    tielo1 sg13g2_tielo \
    tiehi0 sg13g2_tiehi \
    tiehi1 sg13g2_tiehi
}

# Count the lattice points: full rows of SPARE_COLUMNS alternate with rows one shorter
proc ::spare_group_count {} {
  set rows $::env(SPARE_ROWS)
  set columns $::env(SPARE_COLUMNS)
  expr {(($rows + 1) / 2) * $columns + ($rows / 2) * ($columns - 1)}
}

proc ::spare_group_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach {role name} [spare_group_cells] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare: no cell $name"
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Lattice points over the rows' extent, rows staggered by half a column
proc ::spare_lattice {x0 y0 x1 y1} {
  set rows $::env(SPARE_ROWS)
  set columns $::env(SPARE_COLUMNS)
  set pitch_y [expr {($y1 - $y0) / ($rows - 1)}]
  set pitch_x [expr {($x1 - $x0) / ($columns - 1)}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch_y}]
    if {$row % 2 == 0} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + $column * $pitch_x}] $y]
      }
    } else {
      for {set column 0} {$column < $columns - 1} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * $pitch_x}] $y]
      }
    }
  }
  return $points
}

# Extent of the standard-cell rows in microns
proc ::spare_row_extent {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [lmap row [$block getRows] {$row getBBox}]
  list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]
}

# Farthest point of a row stretch from every group centre, by Manhattan distance
# Each centre gives a V over the row. Only the Vs that no other V lies under count, and
# the distance peaks at the stretch's ends or where two neighbouring Vs cross.
proc ::spare_row_farthest {x0 x1 y centres} {
  set tips {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend tips [list $cx [expr {abs($y - $cy)}]]
  }
  set kept {}
  foreach tip $tips {
    lassign $tip tx tc
    set under 0
    foreach other $tips {
      lassign $other ox oc
      if {$other ne $tip && $oc + abs($tx - $ox) < $tc - 1e-9} {
        set under 1
        break
      }
    }
    if {!$under} {
      lappend kept $tip
    }
  }
  set kept [lsort -real -index 0 $kept]
  set points [list $x0 $x1]
  for {set i 1} {$i < [llength $kept]} {incr i} {
    lassign [lindex $kept [expr {$i - 1}]] ax ac
    lassign [lindex $kept $i] bx bc
    set x [expr {($ax + $bx + $bc - $ac) / 2.0}]
    if {$x > $x0 && $x < $x1} {
      lappend points $x
    }
  }
  set best -1.0
  set best_x $x0
  foreach x $points {
    set distance 1e30
    foreach tip $kept {
      lassign $tip tx tc
      set distance [expr {min($distance, $tc + abs($x - $tx))}]
    }
    if {$distance > $best} {
      set best $distance
      set best_x $x
    }
  }
  list $best $best_x
}

proc ::spare_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Keep-outs: the die edges that carry pins, each macro edge's signal pins and the hard blockages
# The soft blockages of the macro halos stay open, because the cells that serve the
# SRAM pins are legalized into them.
# The ports are placed after the groups, so a whole edge with pins is kept clear.
proc ::spare_zones {block keepout} {
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {spare_microns $value}] x0 y0 x1 y1
  set zones {}
  foreach {side box} [list \
    NORTH [list $x0 [expr {$y1 - $keepout}] $x1 $y1] \
    SOUTH [list $x0 $y0 $x1 [expr {$y0 + $keepout}]] \
    EAST [list [expr {$x1 - $keepout}] $y0 $x1 $y1] \
    WEST [list $x0 $y0 [expr {$x0 + $keepout}] $y1]] {
    if {[info exists ::env(PINS_$side)] && [string trim $::env(PINS_$side)] ne ""} {
      lappend zones $box
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
      set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      dict lappend edges $edge $box
    }
    dict for {edge boxes} $edges {
      lappend zones [list \
        [expr {[spare_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] - $keepout}] \
        [expr {[spare_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] - $keepout}] \
        [expr {[spare_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + $keepout}] \
        [expr {[spare_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] + $keepout}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend zones [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {spare_microns $value}]
  }
  return $zones
}

proc ::spare_overlaps {box boxes spacing} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $spacing && $a0 < $x1 + $spacing && $y0 < $b1 + $spacing && $b0 < $y1 + $spacing} {
      return 1
    }
  }
  return 0
}

proc ::spare_width {} {
  set width 0.0
  foreach {role name} [spare_group_cells] {
    set width [expr {$width + [spare_microns [[[ord::get_db] findMaster $name] getWidth]]}]
  }
  return $width
}

# Row stretches as {x0 y0 x1 y1 site_width name}
proc ::spare_rows {block} {
  lmap row [$block getRows] {
    set box [$row getBBox]
    list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] \
      [spare_microns [$box yMax]] [spare_microns [[$row getSite] getWidth]] [$row getName]
  }
}

# Plan every group's place as {name x y row}
# A lattice point takes the nearest free row stretch. A point with no row within half a
# pitch (over a macro) gives its group to the site farthest from the groups placed so far.
proc ::spare_plan {block keepout} {
  set zones [spare_zones $block $keepout]
  set width [spare_width]
  set rows [spare_rows $block]
  lassign [spare_row_extent $block] ex0 ey0 ex1 ey1
  set pitch_x [expr {($ex1 - $ex0) / ($::env(SPARE_COLUMNS) - 1)}]
  set pitch_y [expr {($ey1 - $ey0) / ($::env(SPARE_ROWS) - 1)}]
  set placed {}
  set displaced 0
  foreach point [spare_lattice $ex0 $ey0 $ex1 $ey1] {
    lassign $point px py
    set best ""
    set best_cost 1e30
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1 site name
      if {$rx1 - $rx0 < $width} continue
      set x [expr {min(max($px - $width / 2.0, $rx0), $rx1 - $width)}]
      set x [expr {$rx0 + floor(($x - $rx0) / $site + 1e-6) * $site}]
      set box [list $x $ry0 [expr {$x + $width}] $ry1]
      set dx [expr {abs($x + $width / 2.0 - $px)}]
      set dy [expr {abs(($ry0 + $ry1) / 2.0 - $py)}]
      if {$dx + $dy >= $best_cost || $dx > $pitch_x / 2.0 || $dy > $pitch_y / 2.0} continue
      if {[spare_overlaps $box $zones 0.0] || [spare_overlaps $box [lmap entry $placed {lindex $entry 0}] 5.0]} continue
      set best [list $box $name]
      set best_cost [expr {$dx + $dy}]
    }
    if {$best eq ""} {
      incr displaced
    } else {
      lappend placed [list [lindex $best 0] [lindex $best 1]]
    }
  }

  # Put each displaced group at the farthest free point
  for {set group 0} {$group < $displaced} {incr group} {
    set centres [lmap entry $placed {
      lassign [lindex $entry 0] x0 y0 x1 y1
      list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }]
    set best ""
    set best_distance -1.0
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1 site name
      if {$rx1 - $rx0 < $width} continue
      set y [expr {($ry0 + $ry1) / 2.0}]
      set samples [lindex [spare_row_farthest $rx0 $rx1 $y $centres] 1]
      for {set x [expr {$rx0 + $width / 2.0}]} {$x < $rx1} {set x [expr {$x + 10.0}]} {
        lappend samples $x
      }
      foreach px $samples {
        set x [expr {min(max($px - $width / 2.0, $rx0), $rx1 - $width)}]
        set x [expr {$rx0 + floor(($x - $rx0) / $site + 1e-6) * $site}]
        set cx [expr {$x + $width / 2.0}]
        set distance 1e30
        foreach centre $centres {
          lassign $centre gx gy
          set distance [expr {min($distance, abs($cx - $gx) + abs($y - $gy))}]
        }
        if {$distance <= $best_distance} continue
        set box [list $x $ry0 [expr {$x + $width}] $ry1]
        if {[spare_overlaps $box $zones 0.0] || [spare_overlaps $box [lmap entry $placed {lindex $entry 0}] 5.0]} continue
        set best [list $box $name]
        set best_distance $distance
      }
    }
    set found [expr {$best ne ""}]
    if {$found} {
      lappend placed $best
    }
    if {!$found} {
      error "spare: no free row stretch for a displaced group"
    }
  }
  set plan {}
  set index 0
  foreach entry $placed {
    lassign $entry box name
    lappend plan [list [format "spare_g%02d" $index] [lindex $box 0] [lindex $box 1] $name]
    incr index
  }
  return $plan
}

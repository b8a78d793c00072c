# ECO 2 route of the changed nets, every other wire held

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set nets {}
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
  if {$name ne ""} {
    dict set nets $name 1
  }
}
close $list

# Double spacing on Metal4 and Metal5
# New wires keep twice the spacing from the clock wires there, because the coupling of a
# new wire beside an unchanged clock leaf moves its arrival.
set rule [odb::dbTechNonDefaultRule_create $block eco2_spacing]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  if {$name in {Metal4 Metal5}} {
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  } else {
    $layer_rule setSpacing [$layer getSpacing]
  }
}

# Hold every other net as special wiring with its own shapes
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]]} {
    $net setNonDefaultRule $rule
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco2: net [$net getName] has a block via, which the hold does not copy"
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2: $held nets held, [dict size $nets] to route"

# Keep the bank's new wires under its released abstract
# The top routes over a bank wherever its LEF leaves a layer free, so a bank wire there
# could meet a top wire in the merged layout.
if {[info exists ::env(ECO_ABSTRACT_HOLES)]} {
  source $::env(ECO_ABSTRACT_HOLES)
}

# Route the changed nets on Metal2 to Metal4
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal4
global_route -guide_file $::env(ECO_DIR)/route.guide -congestion_report_file $::env(ECO_DIR)/congestion.rpt -verbose
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

# Write the changed nets' wiring alone
# The held copies go, since some of their patches can't be written as special wires.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(ECO_SCRATCH_DEF)

# ECO 2 routing of the changed nets alone
# The router moves neighbouring wires and the clock trunk even on held nets, so every net
# that the change leaves alone becomes a special net here, with its wires as special shapes,
# which the router only avoids. The changed nets are routed among them, and the splice that
# follows takes only their wiring into the connected database.
source flow/common/setup.tcl
source flow/roif_top/settings.tcl
source flow/roif_top_eco2/settings.tcl

read_db $layout_dir/1_connect.odb
set block [ord::get_db_block]
set reports $layout_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

set file [open $reports/eco_changed_nets.txt]
set changed {}
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $file

# Held wires as special shapes
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
utl::info FLW 330 "$held_nets nets held as $held_shapes special shapes, [dict size $changed] nets to route"

# Route
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/eco_global_route_overflow.rpt -verbose
set_thread_count $eco_route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4

# Every changed net with more than one pin must now have wires
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 331 "[llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}

# Only the changed nets leave this session, so the held shapes go before the DEF is written
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $layout_dir/2_route_alone.def

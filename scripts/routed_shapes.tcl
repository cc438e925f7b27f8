# ============================================================
# routed_shapes.tcl
# Layers of the routed wires of a layout
# ============================================================

# Walks every signal and supply wire of the block once. Returns a dict with
# the routing layers that each class (signal, supply) touches, as layer name
# and shape count, and under "inside" the shapes of each class that overlap
# the box, as pairs of net and layer. A via counts on both its layers.
proc routed_shapes {block {box ""}} {
  array set counts {}
  set inside {signal {} supply {}}

  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]

  foreach net [$block getNets] {
    set class [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set shapes {}

    # Signal routes
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$shape getTechLayer]]
          }
          lappend shapes $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # Special routes
    foreach special [$net getSWires] {
      foreach shape [$special getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        lappend shapes $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }

    foreach {layers corners} $shapes {
      lassign $corners x_min y_min x_max y_max
      set overlaps [expr {$box ne "" && $x_max > [$box xMin] && $x_min < [$box xMax]
                          && $y_max > [$box yMin] && $y_min < [$box yMax]}]
      foreach layer $layers {
        set name [$layer getName]
        incr counts($class,$name)
        if {$overlaps} {
          dict lappend inside $class [list [$net getName] $name]
        }
      }
    }
  }

  set result [dict create signal {} supply {} inside $inside]
  foreach key [array names counts] {
    lassign [split $key ,] class name
    dict set result $class $name $counts($key)
  }
  return $result
}

# Highest routing layer among the names, by routing level
proc highest_layer {tech names} {
  set highest ""
  set level   0
  foreach name $names {
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] > $level} {
      set level   [$layer getRoutingLevel]
      set highest $name
    }
  }
  return $highest
}

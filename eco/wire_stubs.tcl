# Degenerate wire ends left by the ECO's incremental detailed route
#
# Run r16's router ended five M2 wires with a second point 3 database units back along the wire and an
# extension of 0, for example "( 200640 * ) ( 200637 * 0 )". That end segment lies inside the extension
# of the segment before it, so it adds no metal. The GDS writer's DEF reader joins it into the path
# ("short-edged begin or end segments") and moves the wire's end, so the GDS lost the end of each
# wire's extension. Each such end point is removed from the database here, which leaves the metal as
# it was, and the wire is written again point by point.

namespace eval wire_stubs {
  variable ops
  array set ops {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set ops([set ::odb::dbWireDecoder_$name]) $name
  }
}

# A point's property is written back only as 0, the one value that the encoder takes from Tcl.
proc wire_stubs::property {decoder} {
  set property [$decoder getProperty]
  if {$property != 0} {
    error "a point with property $property"
  }
  return 0
}

# every instruction of a wire, as a list of records
#
# A branch (JUNCTION) is written by the encoder as the junction and a point on top of it, with or without
# an extension, and the decoder returns that point as the next POINT or POINT_EXT. It is folded into the
# JUNCTION record here. A non-default rule is returned after its path's start and again every few points.
proc wire_stubs::decode {wire} {
  variable ops
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while 1 {
    set op $ops([$decoder next])
    if {$op eq "END_DECODE"} {
      break
    }
    set last [lindex $records end]
    set branch_point [expr {$last ne "" && [dict get $last op] eq "JUNCTION" && ![dict exists $last x]}]
    if {$branch_point && $op ni {POINT POINT_EXT RULE}} {
      error "a branch starts with $op"
    }
    switch $op {
      PATH {
        lappend records [dict create op PATH layer [$decoder getLayer] type [$decoder getWireType] rule NULL]
      }
      JUNCTION {
        lappend records [dict create op JUNCTION junction [$decoder getJunctionValue] \
          type [$decoder getWireType] rule NULL]
      }
      SHORT - VWIRE {
        lappend records [dict create op $op junction [$decoder getJunctionValue] layer [$decoder getLayer] \
          type [$decoder getWireType] rule NULL]
      }
      RULE {
        set rule [$decoder getRule]
        set index [expr {[llength $records] - 1}]
        while {$index >= 0 && [dict get [lindex $records $index] op] ni {PATH JUNCTION SHORT VWIRE}} {
          incr index -1
        }
        if {$index < 0} {
          error "a rule before any path"
        }
        set path [lindex $records $index]
        if {[dict get $path rule] eq "NULL"} {
          lset records $index [dict set path rule $rule]
        } elseif {[dict get $path rule] ne $rule} {
          error "two rules in one path"
        }
      }
      POINT - POINT_EXT {
        if {$op eq "POINT"} {
          lassign [$decoder getPoint] x y
          set ext ""
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        set point [dict create x $x y $y ext $ext id [$decoder getJunctionId] layer [$decoder getLayer] \
          property [property $decoder]]
        if {$branch_point} {
          lset records end [dict merge $last $point]
        } else {
          lappend records [dict merge [dict create op $op] $point]
        }
      }
      VIA {
        lappend records [dict create op VIA via [$decoder getVia] id [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend records [dict create op TECH_VIA via [$decoder getTechVia] id [$decoder getJunctionId]]
      }
      RECT {
        # getRect takes references, which Tcl can't pass: the four offsets are read from the wire's data
        set index [$decoder getJunctionId]
        if {[$wire getOpcode $index] != 14 || [lsort -unique [lmap step {1 2 3} {
              $wire getOpcode [expr {$index + $step}]}]] ne "11"} {
          error "a rectangle at $index that is not coded as the reader expects"
        }
        lappend records [dict create op RECT rect [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]]
      }
      ITERM {
        lappend records [dict create op ITERM iterm [$decoder getITerm]]
      }
      BTERM {
        lappend records [dict create op BTERM bterm [$decoder getBTerm]]
      }
    }
    if {$op ni {RECT ITERM BTERM RULE} && [$decoder getColor] ne "NULL"} {
      error "a coloured $op"
    }
  }
  return $records
}

# the records of a wire, written into it again
proc wire_stubs::encode {wire records} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set ids {}
  foreach record $records {
    set op [dict get $record op]
    set rule [expr {[dict exists $record rule] && [dict get $record rule] ne "NULL" ? [dict get $record rule] : ""}]
    switch $op {
      PATH {
        $encoder newPath [dict get $record layer] [dict get $record type] {*}$rule
      }
      JUNCTION {
        set junction $ids([dict get $record junction])
        if {[dict get $record ext] eq ""} {
          $encoder newPath $junction [dict get $record type] {*}$rule
        } else {
          $encoder newPathExt $junction [dict get $record ext] [dict get $record type] {*}$rule
        }
        # the point on the junction is the junction, for any later branch from it
        set ids([dict get $record id]) $junction
      }
      SHORT {
        $encoder newPathShort $ids([dict get $record junction]) [dict get $record layer] \
          [dict get $record type] {*}$rule
      }
      VWIRE {
        $encoder newPathVirtualWire $ids([dict get $record junction]) [dict get $record layer] \
          [dict get $record type] {*}$rule
      }
      POINT {
        set ids([dict get $record id]) [$encoder addPoint [dict get $record x] [dict get $record y]]
      }
      POINT_EXT {
        set ids([dict get $record id]) [$encoder addPoint [dict get $record x] [dict get $record y] \
          [dict get $record ext]]
      }
      VIA {
        set ids([dict get $record id]) [$encoder addVia [dict get $record via]]
      }
      TECH_VIA {
        set ids([dict get $record id]) [$encoder addTechVia [dict get $record via]]
      }
      RECT {
        $encoder addRect {*}[dict get $record rect]
      }
      ITERM {
        $encoder addITerm [dict get $record iterm]
      }
      BTERM {
        $encoder addBTerm [dict get $record bterm]
      }
    }
  }
  $encoder end
}

# Indexes of the end points to remove: an end point with extension 0, in line with the point before it
# on the same layer, no further from it than half the wire's width, where no branch starts.
proc wire_stubs::find {records} {
  set branches {}
  foreach record $records {
    if {[dict get $record op] in {JUNCTION SHORT VWIRE}} {
      lappend branches [dict get $record junction]
    }
  }
  set stubs {}
  set count [llength $records]
  for {set index 1} {$index < $count} {incr index} {
    set record [lindex $records $index]
    if {[dict get $record op] ne "POINT_EXT" || [dict get $record ext] != 0} {
      continue
    }
    set back [expr {$index - 1}]
    while {$back > 0 && [dict get [lindex $records $back] op] in {ITERM BTERM}} {
      incr back -1
    }
    set before [lindex $records $back]
    if {[dict get $before op] ni {POINT POINT_EXT JUNCTION} || ![dict exists $before layer]
        || [dict get $before layer] ne [dict get $record layer]} {
      continue
    }
    set dx [expr {abs([dict get $record x] - [dict get $before x])}]
    set dy [expr {abs([dict get $record y] - [dict get $before y])}]
    set half [expr {[[dict get $record layer] getWidth] / 2}]
    if {($dx != 0 && $dy != 0) || $dx + $dy == 0 || $dx + $dy > $half} {
      continue
    }
    if {[dict get $before ext] ne "" && [dict get $before ext] < $dx + $dy} {
      continue
    }
    if {[dict get $record id] in $branches} {
      continue
    }
    # the stub must end its path: nothing but pins may follow it before the next path or the end
    set next [expr {$index + 1}]
    while {$next < $count && [dict get [lindex $records $next] op] in {ITERM BTERM}} {
      incr next
    }
    if {$next < $count && [dict get [lindex $records $next] op] ni {PATH JUNCTION SHORT VWIRE}} {
      continue
    }
    lappend stubs $index
  }
  return $stubs
}

# Removes the stubs of every net, writes each changed wire again and returns each changed net's name
# with its count of stubs. MODE copy writes every wire again without removing anything, which the test
# check (scripts/wire_stubs_check.tcl) compares with the original.
proc wire_stubs::clean {block {mode stubs}} {
  set cleaned {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set records [decode $wire]
    set stubs [expr {$mode eq "copy" ? {} : [find $records]}]
    if {[llength $stubs] == 0 && $mode ne "copy"} {
      continue
    }
    foreach index [lsort -integer -decreasing $stubs] {
      # the stub's ITERM or BTERM goes too where the point before it already has it
      set next [expr {$index + 1}]
      set after [lindex $records $next]
      if {$after ne "" && [dict get $after op] in {ITERM BTERM} && [lsearch -exact \
            [lrange $records [expr {$index - 3}] [expr {$index - 1}]] $after] >= 0} {
        set records [lreplace $records $next $next]
      }
      set records [lreplace $records $index $index]
    }
    encode $wire $records
    if {[llength $stubs] > 0} {
      lappend cleaned [list [$net getName] [llength $stubs]]
    }
  }
  return $cleaned
}

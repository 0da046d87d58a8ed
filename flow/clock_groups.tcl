# Clock load groups

# Split a group of pins across its longer side into parts of at most limit pins
# The parts are as even as the limit allows, so 35 pins make five parts of seven. A diameter, where
# given, also halves every part whose half-perimeter exceeds it. Each point is a list of x, y and the
# pin.
proc split_by_count {points limit {diameter 0}} {
  set parts [expr {([llength $points] + $limit - 1) / $limit}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1 && ($diameter == 0 || $width + $height <= $diameter || [llength $points] == 1)} {
    return [list $points]
  }
  set parts [expr {max($parts, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {round([llength $sorted] * ($parts / 2) / double($parts))}]
  return [concat [split_by_count [lrange $sorted 0 [expr {$first - 1}]] $limit $diameter] \
    [split_by_count [lrange $sorted $first end] $limit $diameter]]
}

# Centre of a group's bounding box, in database units
proc group_centre {group} {
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

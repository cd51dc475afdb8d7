# Clock drivers with more loads than the fanout limit get one buffer per group
# of loads.

# The tree builder can leave its root driving all sixteen leaf buffers of a
# small tree (the SPI tree in run 28), which breaks the sign-off fanout limit
# of 8. The loads are sorted along the wider side of their bounding box and
# cut into groups of at most the limit, each driven by a buffer at its centre.
# This runs before the balance step, which pads the new level away.
source [file join [file dirname [info script]] clock_nets.tcl]

set limit $::env(CLOCK_FANOUT_LIMIT)
set added 0
foreach net $clock_nets {
  set loads [::clock_loads $net]
  set count [llength $loads]
  if { $count <= $limit || [$net getFirstDriverInst] == "NULL" } {
    continue
  }

  # Loads by position
  set points {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend points [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]

  # One buffer per group
  set groups [expr { ($count + $limit - 1) / $limit }]
  set size [expr { ($count + $groups - 1) / $groups }]
  for { set first 0 } { $first < $count } { incr first $size } {
    set group [lrange $points $first [expr { $first + $size - 1 }]]
    set pins {}
    set x 0
    set y 0
    foreach point $group {
      lassign $point iterm load_x load_y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr x $load_x
      incr y $load_y
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set name clock_fanout_$added
    insert_buffer -buffer_cell $::env(CLOCK_FANOUT_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    incr added
  }
  utl::report "Clock fanout: [$net getName] drove $count loads, now $groups buffers"
}
utl::report "Clock fanout: $added buffers added"

# Liberty view against the block's timing

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set view $::env(VIEW_LIB)
set database $::env(VIEW_DB)
set figures $::env(VIEW_FIGURES)
puts "Checking [file tail $view] against [file tail $database], $mode mode at the $corner corner"

# Bar
# Scalar arcs are printed to 0.01 ps and capacitances to 0.1 fF. An output table puts each load
# straight on the port's driver, where the block has it at the far end of the port net, behind the
# net's resistance. The table then misses that resistance times the load, up to 16% of what the load
# adds at the driver (core_busy's strong driver at the fast corner, release 1.0), so a fifth of it is
# allowed. At the port's own load the table is interpolated between two points, and its slew is the
# driver's, before the port net rounds the edge (4.4 ps on gate_extract at the slow corner).
set bar_time 0.002
set bar_transition 0.005
set bar_fraction 0.20
set bar_capacitance 0.0001

# Proc to read a view
# Every line must take one of the forms that write_timing_model writes, and every attribute inside
# the cell one that this check compares, so that nothing in the view goes unread.
proc read_view {file} {
  if {![file readable $file]} {
    error "The view $file is missing"
  }
  set input [open $file]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input

  set allowed {
    cell {area is_macro_cell}
    bus {bus_type direction capacitance}
    pin {direction capacitance clock}
    timing {related_pin timing_type timing_sense}
    table {index_1 values}
  }
  set tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
  set pins {}
  set timings {}
  set stack {}
  set units {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    set context [lindex $stack end]
    set unparsed 0

    # Group openings
    if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $text -> group argument]} {
      switch -- $group {
        library - lu_table_template - type {
          if {$context ni {"" library}} { set unparsed 1 }
        }
        cell {
          if {$context ne "library"} { set unparsed 1 }
        }
        bus - pin {
          if {$context ni {cell bus}} { set unparsed 1 }
          set pin $argument
          if {$group eq "pin"} {
            if {[dict exists $pins $pin]} { error "$file line $number: pin $pin appears twice" }
            dict set pins $pin {}
          }
        }
        timing {
          if {$context ne "pin" || $argument ne ""} { set unparsed 1 }
          set timing {}
        }
        default {
          if {$context ne "timing" || $group ni $tables} { set unparsed 1 }
          set table [dict create name $group index {} values {}]
          set group table
        }
      }
      if {$unparsed} { error "$file line $number: unparsed line: $text" }
      lappend stack $group
      continue
    }

    # Group closings
    if {$text eq "\}"} {
      if {![llength $stack]} { error "$file line $number: unparsed line: $text" }
      switch -- $context {
        table {
          if {![llength [dict get $table values]]} { error "$file line $number: table without values" }
          dict set timing tables [dict get $table name] [list [dict get $table index] [dict get $table values]]
        }
        timing {
          dict lappend timings $pin $timing
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    # Simple attributes
    # write_timing_model leaves the semicolon off the cell's area.
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $text -> name value]} {
      set value [string trim $value {"}]
      switch -- $context {
        library - lu_table_template - type {
          dict set units $name $value
        }
        cell - bus - pin - timing - table {
          if {$name ni [dict get $allowed $context]} { error "$file line $number: unparsed line: $text" }
          switch -- $context {
            bus { dict set pins "bus $pin" $name $value }
            pin { dict set pins $pin $name $value }
            timing { dict set timing $name $value }
          }
        }
        default { error "$file line $number: unparsed line: $text" }
      }
      continue
    }

    # Complex attributes
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> name value]} {
      switch -- $context {
        library - lu_table_template { dict set units $name $value }
        table {
          if {$name ni [dict get $allowed table]} { error "$file line $number: unparsed line: $text" }
          set numbers [split [string map {"\"" "" " " ""} $value] ,]
          foreach item $numbers {
            if {![string is double -strict $item]} { error "$file line $number: unparsed number $item" }
          }
          dict set table [expr {$name eq "index_1" ? "index" : "values"}] $numbers
        }
        default { error "$file line $number: unparsed line: $text" }
      }
      continue
    }

    # Blank lines and the title
    if {$text eq "" || ($number == 1 && [regexp {^/\*.*\*/$} $text])} {
      continue
    }
    error "$file line $number: unparsed line: $text"
  }
  if {[llength $stack]} {
    error "$file ends inside [join $stack /]"
  }
  if {[dict get $units time_unit] ne "1ns" || [dict get $units capacitive_load_unit] ne "1,pF"} {
    error "$file has units [dict get $units time_unit] and [dict get $units capacitive_load_unit], not ns and pF"
  }
  return [list $pins $timings]
}

# Proc to interpolate a one-dimensional table
proc interpolate {index values point} {
  set last [expr {[llength $index] - 1}]
  set lower 0
  while {$lower < $last - 1 && $point > [lindex $index [expr {$lower + 1}]]} {
    incr lower
  }
  set upper [expr {$lower + 1}]
  set x0 [lindex $index $lower]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $lower]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# Read the view
lassign [read_view $view] pins timings
set expected {}
set kinds {
  setup_rising {setup rise max} setup_falling {setup fall max}
  hold_rising {hold rise min} hold_falling {hold fall min}
  recovery_rising {setup rise max} recovery_falling {setup fall max}
  removal_rising {hold rise min} removal_falling {hold fall min}
  rising_edge {output rise max} falling_edge {output fall max}
  combinational {combinational - max}
  max_clock_tree_path {tree - max} min_clock_tree_path {tree - min}
}
dict for {pin attributes} $pins {
  if {[string match "bus *" $pin]} {
    continue
  }
  if {![dict exists $attributes direction] || ![dict exists $attributes capacitance]} {
    error "Pin $pin has no direction or capacitance in [file tail $view]"
  }
  dict set expected [list capacitance $pin - -] [list {} [dict get $attributes capacitance]]
  foreach timing [expr {[dict exists $timings $pin] ? [dict get $timings $pin] : {}}] {
    set type [expr {[dict exists $timing timing_type] ? [dict get $timing timing_type] : "combinational"}]
    if {![dict exists $kinds $type]} {
      error "Pin $pin has a timing group of type $type, which this check does not time"
    }
    lassign [dict get $kinds $type] kind edge side
    set related [expr {$kind eq "tree" ? $pin : [dict get $timing related_pin]}]
    dict for {name table} [dict get $timing tables] {
      set quantity [string map {cell_ "" _constraint ""} $name]
      set key [list $kind.$side $pin $related $edge $quantity]
      if {[dict exists $expected $key]} {
        error "Pin $pin has two $type groups for $related"
      }
      dict set expected $key $table
    }
  }
}
puts "Read [dict size $expected] arc tables and capacitances from [file tail $view]"

# Read the routed block with the corner's Liberty and extraction
read_db $database
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_spef $spef

# Leave the clock ports undriven
# The view is written with no driving cell on the ports that carry a clock, and OpenSTA can't remove
# one once set, so set_driving_cell passes over those ports here too.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
}

# Leave out the port budgets, port loads and derating
# write_timing_model sets these aside while it writes the view, and a port delay with a reference pin
# can't be removed once set, so the commands are passed over while the constraints are read.
foreach command {set_input_delay set_output_delay set_load set_timing_derate} {
  rename $command ${command}_kept
  proc $command {args} {}
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Proc to convert a time from the timer to ns
proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Proc to keep the larger of two figures with the check that set it
proc keep {name key value role} {
  upvar $name found
  if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
    dict set found $key [list $value $role]
  }
}

# Ports
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [sta::port_direction $port]
  if {$direction eq "input" && $name ni $clock_ports} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}
puts "[llength $inputs] data inputs, [llength $outputs] outputs, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Port capacitances
set timed {}
set scene [sta::cmd_scene]
foreach port [get_ports *] {
  set term [[sta::get_port_pin $port] term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  set capacitance [expr {$net eq "NULL" ? 0.0 : [$net capacitance $scene max] * 1e12}]
  dict set timed [list capacitance [get_full_name $port] - -] [list $capacitance capacitance]
}

# Time the input setup and hold checks against each clock
# Each input arrives at time zero from the clock that it is timed against, so that the exceptions
# between clocks leave these paths alone. A setup arc is the latest arrival at the check less the
# clock latency plus the setup time, and a hold arc the clock latency less the earliest arrival plus
# the hold time.
set slews {}
foreach port $inputs {
  foreach edge {rise fall} {
    lappend slews [get_property $port slew_max_$edge]
  }
}
puts [format "Input slew %.1f to %.1f ps" [expr {1e3 * [tcl::mathfunc::min {*}$slews]}] \
  [expr {1e3 * [tcl::mathfunc::max {*}$slews]}]]
set start [clock seconds]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set launch [ns [lindex [$clock waveform] 0]]
  set_input_delay_kept 0 -clock $clock $inputs
  puts "Timing the inputs against $clock_name"
  foreach port $inputs {
    set name [get_full_name $port]
    foreach input_edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${input_edge}_from $port -to $clock -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set arrival [expr {[ns [[$end path] arrival]] - $launch}]
          set latency [ns [$end target_clk_delay]]
          set margin [ns [$end margin]]
          set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          set kind [expr {$side eq "max" ? "setup" : "hold"}]
          keep timed [list $kind.$side $name $clock_name $capture $input_edge] $value [$end check_role]
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}
puts "Timed the inputs in [expr {[clock seconds] - $start}] s"

# Find the paths from inputs to outputs
# As in the view, an input arrives at time zero from no clock.
set_input_delay_kept 0 $inputs
set through {}
foreach port $inputs {
  set ends [find_timing_paths -from $port -to $outputs -unconstrained -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    dict set through [get_full_name $port] [get_full_name [get_property $end endpoint]] 1
  }
}
unset_input_delay $inputs
puts "[dict size $through] inputs reach an output"

# Proc to time the arrivals at an output
# Every path to the port is listed, because with -ignore_clock_latency the worst slack need not be
# the latest arrival.
proc time_output {port} {
  upvar timed timed through through inputs inputs step step
  set name [get_full_name $port]
  set limit 1000
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to $port -unconstrained -path_delay max \
      -group_path_count $limit -endpoint_path_count $limit]
    if {[llength $ends] >= $limit} {
      error "More than $limit paths reach $name"
    }
    foreach end $ends {
      if {[[get_property $end startpoint] is_top_level_port]} {
        continue
      }
      set tag [[$end path] tag]
      if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } $tag -> clock_name clock_edge]} {
        error "No launching clock in the tag $tag of a path to $name"
      }
      set clock [get_clocks $clock_name]
      set launch_edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
      set launch [ns [lindex [$clock waveform] [expr {$launch_edge eq "rise" ? 0 : 1}]]]
      keep timed [list output.max $name $clock_name $launch_edge $edge $step] \
        [expr {[ns [[$end path] arrival]] - $launch}] output
      keep timed [list output.max $name $clock_name $launch_edge ${edge}_transition $step] \
        [get_property $port slew_max_$edge] transition
    }
    foreach input [dict keys $through] {
      if {![dict exists $through $input $name]} {
        continue
      }
      set ends [find_timing_paths -from [get_ports $input] -${edge}_to $port -unconstrained \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        keep timed [list combinational.max $name $input - $edge $step] [ns [[$end path] arrival]] combinational
        keep timed [list combinational.max $name $input - ${edge}_transition $step] \
          [get_property $port slew_max_$edge] transition
      }
    }
  }
}

# Time the outputs at their own load and at each table point above it
# A table point is the whole load on the driver, and the port net brings its own capacitance. The
# inputs arrive from no clock again for the paths through, which time_output tells apart by their
# startpoint.
set_input_delay_kept 0 $inputs
set loads {}
foreach port $outputs {
  set name [get_full_name $port]
  set index {}
  dict for {key table} $expected {
    if {[lindex $key 1] eq $name && [lindex $key 0] in {output.max combinational.max}} {
      set index [lindex $table 0]
    }
  }
  set own [lindex [dict get $timed [list capacitance $name - -]] 0]
  dict set loads $name [list $own {*}[lmap point $index {expr {$point > $own ? $point : "-"}}]]
}
set start [clock seconds]
set steps [tcl::mathfunc::max {*}[lmap {name load} $loads {llength $load}]]
for {set step 0} {$step < $steps} {incr step} {
  set timed_outputs {}
  foreach port $outputs {
    set name [get_full_name $port]
    set load [lindex [dict get $loads $name] $step]
    if {$load ne "" && $load ne "-"} {
      set_load_kept [expr {$load - [lindex [dict get $loads $name] 0]}] $port
      lappend timed_outputs $port
    }
  }

  # Read the extraction again with the new loads
  # OpenSTA keeps a net's reduced parasitics from its first timing, so a port load set afterwards
  # is only partly seen. Read anew, the extraction takes the load as a session that set it first.
  if {$step > 0} {
    read_spef $spef
  }
  foreach port $timed_outputs {
    time_output $port
  }
  puts "Timed [llength $timed_outputs] outputs at load step $step"
}
set_load_kept 0 $outputs
unset_input_delay $inputs
puts "Timed the outputs in [expr {[clock seconds] - $start}] s"

# Clock tree paths, from each clock port to its register clock pins
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set sinks [all_registers -clock $clock -clock_pins]
  foreach edge {rise fall} position {0 1} {
    set time [ns [lindex [$clock waveform] $position]]
    set late [lmap pin $sinks {get_property $pin arrival_max_$edge}]
    set early [lmap pin $sinks {get_property $pin arrival_min_$edge}]
    dict set timed [list tree.max $port $port - $edge] [list [expr {[tcl::mathfunc::max {*}$late] - $time}] tree]
    dict set timed [list tree.min $port $port - $edge] [list [expr {[tcl::mathfunc::min {*}$early] - $time}] tree]
  }
  puts "Clock [get_name $clock]: [llength $sinks] register clock pins"
}

# Compare each arc of the view with the block
# An output table is compared at each load that was timed, and the part of the bar that scales
# takes what the table adds over the port's own load.
set failed 0
set rows {}
set counts {}
set over {}
set listing {}
set compared 0
dict for {key table} $expected {
  lassign $key kind pin related edge quantity
  lassign $table index values
  if {[llength $index] == 0} {
    if {![dict exists $timed $key]} {
      puts "FAIL [join $key " "]: the block has no such path"
      set failed 1
      continue
    }
    lassign [dict get $timed $key] block role
    set points [list [list [lindex $values 0] $block $role -]]
  } else {
    set points {}
    set steps [dict get $loads $pin]
    for {set step 0} {$step < [llength $steps]} {incr step} {
      set load [lindex $steps $step]
      if {$load eq "-"} {
        continue
      }
      set timed_key [list {*}$key $step]
      if {![dict exists $timed $timed_key]} {
        puts "FAIL [join $key " "] at [format %.4f $load] pF: the block has no such path"
        set failed 1
        continue
      }
      lassign [dict get $timed $timed_key] block role
      set model [interpolate $index $values $load]
      set slope [expr {abs($model - [interpolate $index $values [lindex $steps 0]])}]
      lappend points [list $model $block $role $load $slope]
    }
  }
  foreach point $points {
    lassign $point model block role load slope
    set difference [expr {abs($model - $block)}]
    if {$kind eq "capacitance"} {
      set bar $bar_capacitance
    } elseif {[string match *transition $quantity]} {
      set bar [expr {$bar_transition + $bar_fraction * $slope}]
    } else {
      set bar [expr {$bar_time + ($slope eq "" ? 0 : $bar_fraction * $slope)}]
    }
    switch -- $kind {
      capacitance { set row "pin capacitance" }
      tree.max { set row "max clock tree path $related" }
      tree.min { set row "min clock tree path $related" }
      output.max { set row [expr {[string match *transition $quantity] ? "output transition from $related" : "clock to output from $related"}] }
      combinational.max { set row [expr {[string match *transition $quantity] ? "combinational transition" : "combinational"}] }
      default { set row "[expr {$kind eq "setup.max" ? ($role eq "recovery" ? "recovery" : "setup") : ($role eq "removal" ? "removal" : "hold")}] to $related" }
    }
    set where "$pin $quantity[expr {$load eq "-" ? "" : [format " at %.4f pF" $load]}]"
    if {![dict exists $rows $row] || $difference > [dict get $rows $row difference]} {
      dict set rows $row [dict create difference $difference bar $bar where $where]
    }
    dict incr counts $row
    incr compared
    lappend listing [format "%-34s %-44s %10.5f %10.5f %9.2f %9.2f" $row $where $model $block \
      [expr {1e3 * ($block - $model)}] [expr {1e3 * $bar}]]
    if {$difference > $bar} {
      puts [format "FAIL %s %s: view %.5f, block %.5f, difference %.5f over the bar %.5f" $row $where \
        $model $block $difference $bar]
      dict incr over $row
      set failed 1
    }
  }
}

# Arcs that the block has and the view lacks
dict for {key figure} $timed {
  set base [expr {[lindex $key 0] in {output.max combinational.max} ? [lrange $key 0 end-1] : $key}]
  if {![dict exists $expected $base]} {
    puts "FAIL [join $key " "]: the block has this path and the view has no such arc"
    set failed 1
  }
}

# Report the largest difference of each kind
if {![dict size $through]} {
  dict set rows combinational [dict create difference 0 bar 0 where "no input reaches an output"]
  dict set counts combinational 0
}
set output [open $figures w]
set heading [format "%-34s %6s %12s %12s %5s  %s" kind values "largest" "bar there" over "largest at"]
puts $output $heading
puts $heading
foreach row [lsort [dict keys $rows]] {
  set unit [expr {$row eq "pin capacitance" ? "fF" : "ps"}]
  set line [format "%-34s %6d %9.2f %s %9.2f %s %5d  %s" $row [dict get $counts $row] \
    [expr {1e3 * [dict get $rows $row difference]}] $unit [expr {1e3 * [dict get $rows $row bar]}] $unit \
    [expr {[dict exists $over $row] ? [dict get $over $row] : 0}] [dict get $rows $row where]]
  puts $output $line
  puts $line
}
puts $output ""
puts $output [format "%-34s %-44s %10s %10s %9s %9s" kind arc view block "block-view" bar]
puts $output [join $listing "\n"]
close $output
puts "Compared $compared values of [file tail $view]"
if {$failed} {
  puts "FAIL $mode $corner: the view differs from the block"
  exit 1
}
puts "PASS $mode $corner: every arc within its bar"

# Endpoints under each timing exception

foreach name {LEF_FILES CORNER_LIB_FILES LAYOUT_DEF TIMING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "exceptions: FAIL, $name is not given"
    exit 1
  }
}
set sdc_name [file tail $::env(TIMING_SDC)]

# Read the layout at one corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
puts "exceptions: $::env(LAYOUT_DEF)"

# Read the constraints with the exceptions held back
# Counted commands are kept with their SDC line. Any other exception stops the count, since its reach is not measured here.
set counted {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set uncounted {set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
  unset_path_exceptions unset_case_analysis unset_disable_timing}
set held {}
set script_file [file normalize [info script]]
proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::script_file} {
      return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return "?"
}
proc hold_back {command args} {
  lappend ::held [list $command [sdc_line] $args]
}
foreach command [concat $counted $uncounted] {
  rename ::$command ::real_$command
  interp alias {} ::$command {} hold_back $command
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
source $::env(TIMING_SDC)
foreach command [concat $counted $uncounted] {
  interp alias {} ::$command {}
  rename ::real_$command ::$command
}
set_propagated_clock [all_clocks]

# Stop at anything that can't be counted
set unknown 0
foreach entry $held {
  lassign $entry command line arguments
  if {$command in $uncounted} {
    puts "exceptions: FAIL, $command at $line is not counted by this script"
    incr unknown
  }
}
if {$unknown} {
  exit 1
}
puts "exceptions: $sdc_name, [llength $held] exceptions"

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

# Print an exception with its objects by name
proc label {command arguments} {
  set words {}
  foreach word $arguments {
    if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
      set names [lmap object $word {object_name $object}]
      lappend words [expr {[llength $names] == 1 ? $names : "{$names}"}]
    } else {
      lappend words $word
    }
  }
  return "$command [join $words]"
}

# Collect the distinct endpoints of the paths found, and count them by pin kind
proc endpoints {args} {
  set found {}
  foreach end [find_timing_paths -group_path_count 100000000 {*}$args] {
    dict set found [object_name [$end pin]] [$end pin]
  }
  return $found
}
proc kinds {pins} {
  set count {}
  dict for {name pin} $pins {
    if {[$pin is_top_level_port]} {
      set kind port
    } elseif {[get_property [$pin instance] is_macro]} {
      set kind "SRAM [get_property $pin lib_pin_name]"
      regsub {\[\d+\]$} $kind {} kind
    } else {
      set kind [get_property $pin lib_pin_name]
    }
    dict incr count $kind
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $count]
  return [join [lmap {kind number} $ranked {string cat $kind " " $number}] ", "]
}

# Turn a path exception into a path filter and a side
proc path_filter {command arguments} {
  set side [dict get {set_max_delay max set_min_delay min set_false_path min_max set_multicycle_path min_max} $command]
  set filter {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr index]]
    } elseif {$word eq "-setup"} {
      set side max
    } elseif {$word eq "-hold"} {
      set side min
    } elseif {$word eq "-comment"} {
      incr index
    } elseif {$word in {-ignore_clock_latency -reset_path -start -end} || [string is double -strict $word]} {
      continue
    } else {
      error "option $word of $command is not counted by this script"
    }
  }
  return [list $side $filter]
}

# Apply the constant pins and the delay bounds
# The path exceptions act within the mode's constants. A bound removes no path, and it can end one at a pin that no clock times.
foreach entry $held {
  lassign $entry command line arguments
  if {$command in {set_case_analysis set_max_delay set_min_delay}} {
    $command {*}$arguments
  }
}

# Count the endpoints of each path exception
set path_union {}
set path_sum 0
foreach entry $held {
  lassign $entry command line arguments
  if {$command eq "set_case_analysis"} {
    continue
  }
  if {[catch {path_filter $command $arguments} result]} {
    puts "exceptions: FAIL, $result at $line"
    exit 1
  }
  lassign $result side filter
  set pins [endpoints -path_delay $side {*}$filter]
  puts "exceptions: $line [label $command $arguments]: [dict size $pins] endpoints ([kinds $pins])"
  set path_union [dict merge $path_union $pins]
  incr path_sum [dict size $pins]
}
set union $path_union

# Count the endpoints of each constant pin with that pin free
# An endpoint reached from the pin loses those paths. Those that keep no path at all leave timing.
set timed [endpoints -path_delay min_max]
foreach entry $held {
  lassign $entry command line arguments
  if {$command ne "set_case_analysis"} {
    continue
  }
  set objects [lindex $arguments end]
  unset_case_analysis $objects
  set reached [endpoints -path_delay min_max -through $objects]
  set free [endpoints -path_delay min_max]
  set_case_analysis {*}$arguments
  set leaving 0
  dict for {name pin} $free {
    if {![dict exists $timed $name]} {
      incr leaving
    }
  }
  puts "exceptions: $line [label $command $arguments]: [dict size $reached] endpoints ([kinds $reached]), $leaving leave timing"
  set union [dict merge $union $reached]
}

# Report the mode's totals
puts "exceptions: $sdc_name: [dict size $timed] timed endpoints"
puts "exceptions: $sdc_name: path exceptions cover [dict size $path_union] endpoints, $path_sum counted once for each exception"
puts "exceptions: $sdc_name: all exceptions cover [dict size $union] endpoints"

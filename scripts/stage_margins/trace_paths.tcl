source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl

set stage $::env(STAGE)
set out $::env(TRACE_OUT)
file delete -force $out

# STAGE DATABASE
# The stages are loaded as in stage_slacks.tcl. Sign-off is the final
# database with the extracted SS parasitics alone, read before the
# constraints, as sign-off reads them.
switch $stage {
  placement {
    load_stage
    read_constraints
    set_assigned_transition 30 [all_registers -clock_pins]
    estimate_parasitics -placement
    set scenes {}
  }
  cts {
    load_corners
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
    set scenes {-scenes SS}
  }
  global_route {
    load_corners
    set ::clock_tree_built 1
    read_constraints
    set_routing_layers \
      -signal [join $::tech_signal_layers -] \
      -clock [join $::tech_clock_layers -]
    set bare 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getTermCount] > 1 && ![$net isConnectedByAbutment] &&
          [llength [$net getGuides]] == 0} {
        incr bare
      }
    }
    if {$bare > 0 || ![grt::have_routes]} {
      error "trace: $::env(STAGE_IN) holds no global route ($bare routable nets without guides)"
    }
    estimate_parasitics -global_routing
    set scenes {-scenes SS}
  }
  signoff {
    read_libraries
    read_db $::env(STAGE_IN)

    # The extractor writes | as its divider, which the reader must be told.
    set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_constraints
    set scenes {}
  }
  default {
    error "trace: unknown stage $stage"
  }
}
set_cmd_units -time ps -capacitance fF

# PATHS
# One line per path: endpoint, then the startpoint pin or port of
# sign-off's worst path to it.
set stream [open $::env(PATHS)]
set paths {}
foreach line [split [string trim [read $stream]] "\n"] {
  lappend paths [split $line "\t"]
}
close $stream

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc clock_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

proc end_object {endpoint} {
  set object [get_pins -quiet [escaped $endpoint]]
  if {$object eq ""} {
    set object [get_ports -quiet [escaped $endpoint]]
  }
  return $object
}

# Paths are asked for from sign-off's startpoint through its launching pin,
# so the stage times the same pair that sign-off found worst, through
# whatever cells the stage had between them.
proc start_arguments {startpoint} {
  set port [get_ports -quiet [escaped $startpoint]]
  if {$port ne ""} {
    return [list -from $port]
  }
  set pin [get_pins -quiet [escaped $startpoint]]
  if {$pin eq ""} {
    return ""
  }
  return [list -from [get_cells -of_objects $pin] -through $pin]
}

set lines {}
set pins {}
set nets {}

proc emit {args} {
  lappend ::lines [join $args "\t"]
}

# A search from a startpoint is the slow part, and most of the worst paths
# share a few startpoints, so each startpoint is searched once in each pass
# for the worst path to each of its endpoints.
proc trace {pass} {
  global paths scenes
  set options {-format full_clock_expanded -fields {capacitance slew input_pin} -digits 3 -no_line_splits}
  sta::parse_report_path_options trace options full_clock_expanded 0
  set groups {}
  set index 0
  foreach entry $paths {
    lassign $entry endpoint startpoint
    dict lappend groups $startpoint [list $index $endpoint]
    incr index
  }
  dict for {startpoint members} $groups {
    set from [start_arguments $startpoint]
    set ends {}
    foreach member $members {
      set object [end_object [lindex $member 1]]
      if {$from ne "" && $object ne ""} {
        lappend ends $object
      }
    }
    set found {}
    if {[llength $ends]} {
      foreach path [find_timing_paths {*}$from -to $ends -path_delay max {*}$scenes \
                      -group_path_count [llength $ends] -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $found $name]} {
          dict set found $name $path
        }
      }
    }
    foreach member $members {
      lassign $member index endpoint
      if {$from eq "" || [end_object $endpoint] eq ""} {
        emit missing $index $pass $endpoint $startpoint
      } elseif {![dict exists $found $endpoint]} {
        emit unconstrained $index $pass $endpoint $startpoint
      } else {
        report_path $index $pass $endpoint $startpoint [dict get $found $endpoint]
      }
    }
  }
}

proc report_path {index pass endpoint startpoint path} {
  global pins nets
  emit path $index $pass $endpoint $startpoint [format %.3f [get_property $path slack]]
  sta::redirect_string_begin
  sta::report_path_ends [list $path]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    emit report $index $pass $line
  }
  if {$pass ne "derated"} {
    return
  }

  # Input pins of the data path and both clock pins take sign-off's slews
  # in the stages, and the driven nets get their lengths.
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      dict set pins [get_full_name $pin] $pin
    } elseif {![get_property $pin is_port]} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach end {startpoint endpoint} {
    set object [get_property $path $end]
    if {[get_property $object is_port]} {
      continue
    }
    set pin [clock_pin [get_cells -of_objects $object]]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
}

proc net_lengths {kind} {
  foreach net [dict keys $::nets] {
    sta::redirect_string_begin
    report_wire_length -net [get_nets [escaped $net]] -$kind
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string trim $line] ne ""} {
        emit length $kind $net $line
      }
    }
  }
}

# PASSES
# As the stage times them, then without derates, then, in a stage, without
# derates and with sign-off's slews on every input pin of the path, so that
# the change in cell delay and setup time is the part that slew explains.
trace derated
unset_timing_derate
trace underated

if {$stage eq "signoff"} {
  dict for {name pin} $pins {
    emit slew $name [format %.4f [get_property $pin slew_max_rise]] [format %.4f [get_property $pin slew_max_fall]]
  }
  net_lengths detailed_route
} else {
  set stream [open $::env(SLEWS)]
  set annotated 0
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] kind name rise fall
    if {$kind ne "slew"} {
      continue
    }
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq ""} {
      continue
    }
    set_assigned_transition -rise {*}[string map {-scenes -scene} $scenes] $rise $pin
    set_assigned_transition -fall {*}[string map {-scenes -scene} $scenes] $fall $pin
    incr annotated
  }
  close $stream
  if {$annotated == 0} {
    error "trace: no sign-off slew found a pin in $::env(STAGE_IN)"
  }
  emit annotated $annotated
  trace slews
  if {$stage eq "global_route"} {
    net_lengths global_route
  }
}
emit end

# The file is written whole at the end, so a stopped session leaves none.
set stream [open $out.part w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $out.part $out
puts "trace: $stage, [llength $paths] paths in $out"

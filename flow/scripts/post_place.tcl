# SLOW AND FAST CORNERS
# Stages from the clock tree on time setup and hold at SS and FF in one
# session. The SRAMs have a typical view only. Its second read, for FF, is
# dropped with STA-1140, and the first then serves both corners.
proc load_corners {} {
  global platform tech_dir
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
        if {![regexp {FAKE} $lib]} {
          read_liberty -corner $corner $lib
        }
      }
    }
    foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
  read_db $::env(STAGE_IN)
  source $tech_dir/layer_rc.tcl
  set_dont_use $::tech_dont_use
}

proc report_corners {name} {
  puts "== $name"
  foreach corner {SS FF} {
    foreach {delay label} {max setup min hold} {
      set path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
      puts "$label $corner worst slack $slack"
    }
  }
  report_tns -digits 1
  report_design_area
  puts "instances [llength [[ord::get_db_block] getInsts]]"
}

# DETAILED ROUTE
# The router's result depends on its thread count, so the count is fixed here
# and not taken from the command line. The stage fails on any router
# violation, antenna violation or net left without wires.
proc route_details {stage} {
  set_thread_count 10
  file delete -force $stage.drc.rpt
  detailed_route \
    -output_drc $stage.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  set violations 0
  if {[file exists $stage.drc.rpt]} {
    set report [open $stage.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "route: $violations router violations"
  if {$violations > 0} {
    error "route: $violations router violations left, see $stage.drc.rpt"
  }

  set antenna_nets [check_antennas -report_file $stage.antenna.rpt]
  if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break the antenna rules"
  }

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
  }
}

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# FINAL VIEWS
# The GDS is streamed from the DEF with the platform's .lyt read in place. The
# database is written after it, so that a failed stream leaves no database
# that make would take as up to date.
proc write_views {} {
  global platform root
  set stage [file rootname $::env(STAGE_OUT)]
  set top [[ord::get_db_block] getName]

  write_def $stage.def
  write_verilog $stage.v

  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set gds {}
  foreach vt {L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
    lappend lefs $platform/lef/$macro.lef
  }
  exec klayout -zz -r $root/flow/scripts/stream_gds.py \
    -rd tech=$platform/KLayout/asap7.lyt \
    -rd lefs=$lefs \
    -rd gds=$gds \
    -rd def_file=$stage.def \
    -rd top=$top \
    -rd out=$stage.gds >@ stdout 2>@ stderr
  write_db $::env(STAGE_OUT)

  gui::show "save_image -resolution 0.4 $stage.png" false
}

# DESIGN REPAIR
# Each register output net costs repair_design a delay update of about
# 0.1 s once other nets have been repaired, whether it is repaired or not,
# which made the 39,000 of them take over an hour, against two minutes for
# the other 135,000 nets. Register outputs are held out: those with more
# than 16 loads already have a fanout tree, and every net that still breaks
# a slew or capacitance limit is listed after the repair.
proc repair_design_outside_registers {} {
  set held [get_nets -of_objects [get_pins -of_objects [all_registers] -filter "direction == output"]]
  puts "repair: [llength $held] register output nets held"
  set_dont_touch $held
  repair_design -verbose
  unset_dont_touch $held

  # Register outputs that break a limit get a second pass of their own,
  # with every other net held.
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set failing {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] == 1} {
        dict set failing [[sta::sta_to_db_net [get_nets -of_objects $pin]] getId] 1
      }
    }
  }
  puts "repair: [dict size $failing] nets still break a slew or capacitance limit"
  if {[dict size $failing] == 0} {
    return
  }
  set others {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $failing [$net getId]]} {
      $net setDoNotTouch 1
      lappend others $net
    }
  }
  repair_design -verbose
  foreach net $others {
    $net setDoNotTouch 0
  }
  report_check_types -max_slew -max_capacitance -violators
}

# FANOUT TREES
# repair_design buffers a net of a few hundred loads as a chain of buffers,
# each taking about 20 loads and the next buffer, which put 25 buffers in
# series on the worst path of run 005. Nets with more than 16 loads get a
# balanced tree by location first: leaves of up to 16 loads, upper levels
# of up to 8 buffers. Clock nets wait for the tree builder.
proc group_by_location {items size} {
  set count [llength $items]
  set columns [expr {max(1, int(ceil(sqrt(double($count) / $size))))}]
  set per_column [expr {int(ceil(double($count) / $columns / $size)) * $size}]
  set by_x [lsort -integer -index 1 $items]
  set groups {}
  for {set c 0} {$c < $count} {incr c $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $c [expr {$c + $per_column - 1}]]]
    for {set g 0} {$g < [llength $column]} {incr g $size} {
      lappend groups [lrange $column $g [expr {$g + $size - 1}]]
    }
  }
  return $groups
}

proc build_fanout_trees {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set items {}
    set driven 0
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr driven
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
    if {$clocked || [llength $items] <= 16} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr driven
      }
    }
    if {$driven != 1} {
      continue
    }

    set level 0
    set size 16
    while {[llength $items] > 8} {
      set parents {}
      set index 0
      foreach group [group_by_location $items $size] {
        set name "fanout_[$net getId]_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $leaf
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item iterm x y
          $iterm disconnect
          $iterm connect $leaf
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend parents [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
      }
      set items $parents
      set size 8
      incr level
    }
    foreach item $items {
      [lindex $item 0] connect $net
    }
    incr nets
  }
  global_connect
  puts "fanout trees: $nets nets, $buffers buffers of $master_name"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(MOCO_ROOT)
set tech_dir $::env(TECH_DIR)
set flow_dir $::env(FLOW_DIR)

suppress_message STA 1212
source $tech_dir/tech.tcl

# LIBRARIES
proc read_libraries {} {
  global platform
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
      if {![regexp {FAKE} $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage {} {
  global tech_dir
  read_db $::env(STAGE_IN)
  read_libraries
  source $tech_dir/layer_rc.tcl
  set_dont_use $::tech_dont_use
}

proc write_stage {} {
  write_db $::env(STAGE_OUT)
}

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# stage stops on any STA warning while the file is read.
proc read_constraints {{sdc ""}} {
  global root
  if {$sdc eq ""} {
    set sdc $root/constraints/func.sdc
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages found]} {
    error "constraints: $found"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "check_setup is not clean"
  }
  foreach {from to} {fabric_clk core_clk fabric_clk ctl_clk core_clk fabric_clk ctl_clk fabric_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -unconstrained]
    if {[llength $paths] > 0} {
      error "constraints: a path runs from $from to $to"
    }
  }
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is [$inst getOrient], not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % 54 || ([$box yMin] - [$core yMin]) % 270} {
      error "macro $name is off the site and row grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst &&
          [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] legal"
}

# SLVT SHARE
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$total ? double($slvt) / $total : 0.0}]
}

proc check_slvt_share {} {
  set share [slvt_share]
  puts [format "SLVT share %.1f%% (cap %.0f%%)" [expr {100 * $share}] [expr {100 * $::tech_slvt_cap}]]
  if {$share > $::tech_slvt_cap} {
    error "SLVT share over the cap"
  }
}

# STAGE MARGINS
# The setup repair of each stage that flow/stage_margins.tsv names aims at
# that stage's margin, the optimism of its estimate against sign-off, so
# that sign-off reads about zero where the stage reads the margin. The
# table is in picoseconds, the kit's Liberty time unit.
proc stage_margin {stage} {
  global root
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "stage margins: the table is in picoseconds, the libraries use [sta::unit_scale_suffix time]"
  }
  set stream [open $root/flow/stage_margins.tsv]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[lindex $lines 0] ne "stage\tmargin_ps"} {
    error "stage margins: flow/stage_margins.tsv does not start with stage<TAB>margin_ps"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "stage margins: unparsed line '$line' in flow/stage_margins.tsv"
    }
    lassign $fields name margin
    if {$name ne $stage} {
      continue
    }
    if {![string is double -strict $margin]} {
      error "stage margins: the $stage margin '$margin' is not a number"
    }
    puts "stage margin: $stage $margin ps"
    return $margin
  }
  error "stage margins: flow/stage_margins.tsv has no margin for $stage"
}

# REPORTS
proc report_stage {name} {
  puts "== $name"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
  puts "instances [llength [[ord::get_db_block] getInsts]]"
}

source $::env(MOCO_ROOT)/flow/scripts/common.tcl

# ONE CORNER
# A view session loads one corner only. With several loaded, OpenSTA mixes
# the corners in the control clock's latency, and write_timing_model gives
# every corner the slow clock-to-output.
proc load_corner {corner} {
  global platform
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {![regexp {FAKE} $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(VIEWS_DB)
}

# PARASITICS
# A driver that the SPEF leaves out is allowed only on a net without loads
# (unread inputs, the tree's dummy loads, unused SRAM outputs). Any other
# means that the SPEF belongs to another database.
proc read_parasitics {spef} {
  if {![file exists $spef]} {
    error "views: $spef is missing, run sign-off on $::env(VIEWS_DB) first"
  }
  read_spef $spef
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]

  set section ""
  set idle 0
  set loaded {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "partially unannotated"} {
      lappend loaded $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "views: unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr idle
    }
  }
  puts "views: $spef read, $idle unannotated drivers without loads"
  if {[llength $loaded]} {
    error "views: [llength $loaded] drivers with loads lack parasitics in $spef, first [lindex $loaded 0]"
  }
}

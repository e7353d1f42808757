source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

switch $::env(MODE) {
  estimate {
    # GLOBAL ROUTE ESTIMATE
    # The stage's own estimate, written out. The writer leaves out the
    # capacitance on pin nodes.
    load_corners
    set ::clock_tree_built 1
    read_constraints
    set_routing_layers \
      -signal [join $::tech_signal_layers -] \
      -clock [join $::tech_clock_layers -]
    estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
  }
  clock_nets {
    read_libraries
    read_db $::env(STAGE_IN)

    # CLOCK NETS
    # Nets on register and macro clock pins, and up through the buffers,
    # inverters and clock gates that drive them.
    set todo {}
    foreach pin [all_registers -clock_pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && $db_pin ne "" && [$db_pin getNet] ne "NULL"} {
        lappend todo [$db_pin getNet]
      }
    }
    set clock_nets {}
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $clock_nets [$net getId]]} {
        continue
      }
      dict set clock_nets [$net getId] [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            (![string match ICG* $master] || [[$iterm getMTerm] getName] eq "CLK")} {
          lappend todo [$iterm getNet]
        }
      }
    }
    set stream [open $::env(CLOCK_NETS_OUT) w]
    puts $stream [join [dict values $clock_nets] "\n"]
    close $stream
    puts "spef swap: [dict size $clock_nets] clock nets"
  }
  time {
    read_libraries
    read_db $::env(STAGE_IN)

    # TIMING
    # Sign-off's parasitics first, as sign-off reads them, then each swap
    # read over what is there, so a swap replaces only the nets it holds.
    read_parasitics $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints
    set_cmd_units -time ps -capacitance fF

    set stream [open $::env(ENDPOINTS)]
    set endpoints [split [string trim [read $stream]] "\n"]
    close $stream
    set out [open $::env(SLACKS_OUT) w]
    foreach {label files} [concat {signoff {}} $::env(SWAPS)] {
      foreach file $files {
        read_parasitics $file
      }
      foreach name $endpoints {
        set object [sta::find_pin $name]
        if {$object eq "NULL" || $object eq ""} {
          set object [get_ports -quiet [escaped $name]]
        }
        set slack ""
        foreach path [find_timing_paths -to $object -path_delay max -group_path_count 1 -endpoint_path_count 1] {
          set value [get_property $path slack]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
        puts $out "$label\t$name\t$slack"
      }
      flush $out
      puts "spef swap: $label timed"
    }
    close $out
  }
  default {
    error "spef swap: unknown mode $::env(MODE)"
  }
}

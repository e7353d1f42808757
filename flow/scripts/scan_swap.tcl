source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# OpenROAD's scan_replace crashes on ASAP7, so each plain flop is replaced by
# hand. SDFH has only QN, like the DFFHQN it replaces. The reset
# synchronizers keep their plain flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx1_} $master]} {
    if {![regexp {reset_sync} $name]} {
      error "scan: $name has an asynchronous reset outside the synchronizers"
    }
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      error "scan: $name is a $master, which has no scan twin"
    }
    continue
  }
  if {[regexp {reset_sync} $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI takes the flop's own QN until the chains are stitched after
  # placement, so that no input floats and every endpoint stays timed.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept {
  puts "scan: kept $name"
}
if {$swapped == 0} {
  error "scan: no flop was swapped"
}

write_stage

# MEMORIES
# Small memories become flip-flops here, before the coarse passes, as the
# comparison with the RTL reads them. The coarse passes reshape a memory and
# memory_map then names its flip-flops after the new shape. opt_mem drops the
# never-written bit 0 of every word of the dispatcher's older, so that each
# flip-flop took its neighbour's name, and the compare's pipe stages were
# merged into one wide word. Larger memories stay with the synth step's guard.
memory_collect
set small {}
foreach path [tee -q -s result.string select -list t:\$mem_v2] {
  set index [string first "/" $path]
  set module [string range $path 0 [expr { $index - 1 }]]
  set instance [string range $path [expr { $index + 1 }] end]
  set width [rtlil::get_param -uint $module $instance WIDTH]
  set size [rtlil::get_param -uint $module $instance SIZE]
  if { $width * $size <= $::env(SYNTH_MEMORY_MAX_BITS) } {
    lappend small $path
  }
}
if { [llength $small] > 0 } {
  memory_map {*}$small
}

# STATE ENCODING
# Every register keeps the RTL's encoding. Yosys would recode each state
# machine to one-hot under the register's old name, and the comparison with
# the RTL then pairs one-hot bits with binary ones.
setattr -set fsm_encoding "\"none\"" t:\$*dff* %co1:+\[Q\] w:* %i

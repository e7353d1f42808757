source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# MACRO ROLES
# Every macro is found by its instance name, and each role must be filled
# exactly once, so a renamed wrapper stops the stage here.
set roles {
  {head 0 {engine0.*head}}
  {even 0 {engine0.*even}}
  {odd 0 {engine0.*odd}}
  {counts 0 {engine0.*(count|cnt)}}
  {chain 0 {engine0.*chain}}
  {tokens 0 {engine0.*tok}}
  {head 1 {engine1.*head}}
  {even 1 {engine1.*even}}
  {odd 1 {engine1.*odd}}
  {counts 1 {engine1.*(count|cnt)}}
  {chain 1 {engine1.*chain}}
  {tokens 1 {engine1.*tok}}
  {code - {backend.*code}}
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach role $roles {
    lassign $role name engine pattern
    if {[regexp $pattern [$inst getName]]} {
      if {[dict exists $macros $name,$engine]} {
        error "macros: [$inst getName] and [[dict get $macros $name,$engine] getName] both match $pattern"
      }
      dict set macros $name,$engine $inst
      set found 1
      break
    }
  }
  if {!$found} {
    error "macros: [$inst getName] has no place in the floorplan"
  }
}
if {[dict size $macros] != [llength $roles]} {
  error "macros: found [dict size $macros] of [llength $roles] macros"
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# COLUMNS
# The macro columns have fixed widths. What is left of the core width goes to
# the I/O strip and the three logic columns in the plan's proportions of
# 18, 25, 24 and 25. The east column is flush with the core edge.
set halo 2.16
lassign [macro_size [dict get $macros head,0]] small_width
lassign [macro_size [dict get $macros chain,0]] tall_width tall_height
set fixed [expr {2 * $small_width + 4 * $tall_width + 7 * $halo}]
set spare [expr {$core_width - $fixed}]
if {$spare < 40} {
  error "macros: only $spare um left for logic columns"
}
set io_width [expr {$spare * 18 / 92.0}]
set engine_width [expr {$spare * 25 / 92.0}]
set backend_width [expr {$spare * 24 / 92.0}]

set x_small0 [expr {$core_left + $io_width + $halo}]
set x_pair0 [expr {$x_small0 + $small_width + 2 * $halo + $engine_width}]
set x_pair1 [expr {$x_pair0 + 2 * $tall_width + 2 * $halo + $backend_width}]
set x_small1 [expr {$core_right - $small_width - 0.054}]

puts [format "columns: io %.1f, engine %.1f, back end %.1f um" $io_width $engine_width $backend_width]

# PLACEMENT
# A macro's x is on the site grid and its y a multiple of 2.16 um, which is
# both a row boundary and an M4 track offset of the SRAM pins. Positions are
# rounded up, so a neighbour is placed from the actual edge of the one before.
proc snap {value pitch origin} {
  return [expr {$origin + $pitch * ceil(($value - $origin) / $pitch - 1e-6)}]
}

proc right_edge {inst} {
  global dbu
  return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

proc put_macro {inst x y orientation} {
  global core_left core_bottom
  set x [snap $x 0.054 $core_left]
  set y [snap $y 2.160 0.0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Tall macros are centered on the core height.
set y_tall [expr {$core_bottom + ($core_height - $tall_height) / 2}]
put_macro [dict get $macros chain,0] $x_pair0 $y_tall R0
put_macro [dict get $macros tokens,0] [right_edge [dict get $macros chain,0]] $y_tall MY
put_macro [dict get $macros tokens,1] $x_pair1 $y_tall R0
put_macro [dict get $macros chain,1] [right_edge [dict get $macros tokens,1]] $y_tall MY

# Each engine's small macros are stacked in one column with their pins toward
# the engine logic, MY in the west column and R0 in the east one. The narrower
# count file is aligned east, so the space beside it joins a logic column
# rather than leaving a pocket against the core edge.
set stack_height 0.0
foreach name {even odd head counts} {
  lassign [macro_size [dict get $macros $name,0]] width height
  set stack_height [expr {$stack_height + $height}]
}
foreach {engine x_column orientation} [list 0 $x_small0 MY 1 $x_small1 R0] {
  set y [expr {$core_bottom + ($core_height - $stack_height) / 2}]
  foreach name {counts head odd even} {
    set inst [dict get $macros $name,$engine]
    lassign [macro_size $inst] width height
    set x [expr {$x_column + $small_width - $width}]
    put_macro $inst $x $y $orientation
    set y [expr {double([[$inst getBBox] yMax]) / $dbu}]
  }
}

# The code table sits against the engine 0 token buffer, pins east.
set code [dict get $macros code,-]
lassign [macro_size $code] code_width code_height
put_macro $code [expr {[right_edge [dict get $macros tokens,0]] + 2 * $halo}] \
  [expr {$core_bottom + ($core_height - $code_height) / 2}] MY

# HALOS
# A halo on every side keeps rows and cells away from the macro edges, which
# leaves room for the hold buffers on the SRAM pins.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [dict values $macros] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
}

check_macros

# TAPS
# Taps go in once the macros are fixed, so the rows cut around each halo get
# their own end caps.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

write_stage

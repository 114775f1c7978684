read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The DEF is flat, and highlights need a window, so each unit becomes a module of its own
# here and the module view gives it a color. Buffers and unnamed gates keep the top's color.
set units {
  delay_towers_0_15 {^u_delay_line\.half\[0\]}
  delay_towers_16_31 {^u_delay_line\.half\[1\]}
  sort_network {^u_sort_network\.}
  median_to_multiply {^u_(median|eta_smoother|area_multiply)\.}
  framer_and_subtract {^u_(framer|subtract)\.}
  registers_and_bridge {^u_(regs|apb_bridge|core_reset_sync|apb_reset_sync)\.}
}
# PICTURE_UNITS gives other groups, as pairs of name and pattern.
if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS) ne ""} {
  set units $::env(PICTURE_UNITS)
}
set block [ord::get_db_block]
set top [$block getTopModule]
foreach {unit pattern} $units {
  set module [odb::dbModule_create $block $unit]
  odb::dbModInst_create $top $module $unit
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $module addInst $inst
    }
  }
}

# PICTURE_MARKS gives pairs of layer and pattern, for cells too small to see at this scale.
# Each matching cell gets a square obstruction on its layer, in this session only, and every
# cell then keeps one color.
set marked 0
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
  set tech [[ord::get_db] getTech]
  set reach [expr {[[$block getDieArea] xMax] / 100}]
  foreach {layer_name pattern} $::env(PICTURE_MARKS) {
    set layer [$tech findLayer $layer_name]
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbObstruction_create $block $layer [expr {$x - $reach}] [expr {$y - $reach}] \
          [expr {$x + $reach}] [expr {$y + $reach}]
        incr marked
      }
    }
  }
}

# cells, the notch and the pins, without the grid
set options [list -display_option [list {Misc/Module view} [expr {$marked == 0}]] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]
foreach control {Names Pins Blockages} {
  lappend options -display_option [list Misc/Instances/$control false]
}
foreach control {{Fill cell}} {
  lappend options -display_option [list Instances/Physical/$control false]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(PICTURE_LAYERS)} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)

# Local cell density of a database in 10 um bins (diagnostic): DENSITY_DB=build/flow/cts.odb
# Each bin's standard-cell area (taps and fill left out) is divided by its area outside the macros; bins
# that macros cover for more than 70% are skipped. Prints a histogram in 5% steps and the densest bins.
set database $::env(DENSITY_DB)
if {![file exists $database]} {
  puts "FAIL density: $database does not exist"
  exit 1
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_db $database
set block [ord::get_db_block]
set bin [ord::microns_to_dbu 10.0]
set cells [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      set dx [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
      set dy [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
      if {$dx > 0 && $dy > 0} {
        if {[$master isBlock]} {
          dict incr macros "$x $y" [expr {wide($dx) * $dy}]
        } else {
          dict incr cells "$x $y" [expr {wide($dx) * $dy}]
        }
      }
    }
  }
}
set full [expr {double($bin) * $bin}]
set histogram [dict create]
set bins {}
foreach key [dict keys $cells] {
  set free [expr {$full - ([dict exists $macros $key] ? [dict get $macros $key] : 0)}]
  if {$free < 0.3 * $full} {
    continue
  }
  set density [expr {[dict get $cells $key] / $free}]
  dict incr histogram [expr {min(100, int($density * 20) * 5)}]
  lappend bins [list $key $density]
}
if {[llength $bins] == 0} {
  puts "FAIL density: no bins with cells"
  exit 1
}
foreach step [lsort -integer [dict keys $histogram]] {
  puts [format "density %3d%% to %3d%%: %d bins" $step [expr {$step + 5}] [dict get $histogram $step]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $bins] 0 9] {
  lassign [lindex $item 0] x y
  puts [format "dense bin at (%d, %d) um: %.0f%%" [expr {$x * 10}] [expr {$y * 10}] [expr {100.0 * [lindex $item 1]}]]
}
puts "density map: [llength $bins] bins"

# Floorplan: outline, macros, taps, power grid and pins
source [file join [file dirname [info script]] common.tcl]

read_verilog $build/synth.v
link_design $top
read_sdc constraints/func.sdc

# ABC's buffers
# The netlist still has the few buffers that ABC placed on wide fanouts; repair buffers those nets
# from placement instead.
set abc_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
puts "Removing [llength $abc_buffers] buffers from synthesis"
if {[llength $abc_buffers]} {
  remove_buffers $abc_buffers
}

set block [ord::get_db_block]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Outline
# The outline is frozen at RTL freeze: a core of 203.904 x 125.820 um (466 rows) inside a die of
# 208.224 x 130.140 um, with a margin of eight rows (2.16 um) all round. Its derivation is in the plan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 2.16
set core_width 203.904
set core_height 125.820
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height [expr {round($core_height / 0.27)}] $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Outline: cells %.1f um2 + macros %.1f um2 = %.1f um2, starting utilization %.2f%%" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
design_settings

# Macro band
# From west to east along the south edge: the AHB-Lite region, four bank pairs, a gap, and the merge
# pair flush with the east edge. In each pair the west macro is flipped so that both pin edges face a
# shared channel, and neighbouring pairs abut back to back.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of fakeregfile_64x64]
set merges [macros_of fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $merges] != 2} {
  error "floorplan: expected 8 bank and 2 merge macros, found [llength $banks] and [llength $merges]"
}

set macro_width [microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set channel 14.0
set pair_width [expr {2.0 * $macro_width + $channel}]
set band_spare [expr {$core_width - 5.0 * $pair_width}]
set site_width 0.054
set ahb_region [expr {round($band_spare / 2.0 / $site_width) * $site_width}]
set merge_gap [expr {$band_spare - $ahb_region}]
puts [format "Macro band: 5 pairs of %.2f um (%.2f + %.1f channel + %.2f), AHB region %.2f um, gap %.2f um" \
  $pair_width $macro_width $channel $macro_width $ahb_region $merge_gap]
if {$ahb_region < $channel || $merge_gap < $channel} {
  error "floorplan: the core is too narrow for the macro band (AHB region $ahb_region um, gap $merge_gap um)"
}

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_x0 + $ahb_region + $pair * $pair_width}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $core_y0] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $macro_width + $channel}] $core_y0] -orientation R0
}
set x [expr {$core_x1 - $pair_width}]
place_macro -macro_name [lindex $merges 0] -location [list $x $core_y0] -orientation MY
place_macro -macro_name [lindex $merges 1] \
  -location [list [expr {$x + $macro_width + $channel}] $core_y0] -orientation R0

foreach name [concat $banks $merges] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Macro %-40s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Rows and taps
# A keep-out of 2 um around each macro leaves its pin edge to the router, and the channel keeps 10 um
# of rows, each with a tap at both ends.
set keep_out 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Power grid
# M1 and M2 follow the rows, M5 and M6 carry the core, M7 straps join M6 to M8, and the M8 and M9
# straps hold the supply pins. Each register file draws several milliwatts through its M4 stripes,
# so the drop gathers at the macro band: with a VDD and VSS pair of M7 straps every 43.2 um, M6 carried
# each macro's current up to 40 um sideways and the first full pass dropped 9.4% on VDD. A pair every
# 7.2 um, with the macros' M5 straps at 1.08 um, brings the estimate on the placed design from 10.1% to
# 1.7% (runs/07); the straps take about a fifth of M7's tracks, a layer that routing left almost empty.
# Via arrays between M6 and M7 and between M8 and M9 use a wider cut pitch, because the default
# arrays break the kit's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 7.2 -offset 1.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The register files bring VDD and VSS as horizontal M4 stripes 1.5 um apart, which M5 straps every
# 1.08 um cross and tie to M6.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -orient {R0 MY} -halo [list $keep_out $keep_out $keep_out $keep_out] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Pins
# Each interface has its own block of its edge and is spread over it in bit order: the tile input in the
# middle of the north edge, the candidates on the east edge beside the record queue, the AHB-Lite slave
# in its region at the west end of the south edge, the clocks and resets in the gap before the merge
# pair, and the scan chains along the west edge with chain 47 (hclk) nearest the AHB-Lite region.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc place_pin_block {names layer edge from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
    set size [list 0.024 0.5]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set size [list 0.5 0.024]
  }
  set spacing [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [ord::microns_to_dbu [expr {$from + $index * $spacing}]]
    set along [ord::dbu_to_microns [expr {$origin + round(double($along - $origin) / $step) * $step}]]
    switch $edge {
      north {set location [list $along [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $along [ord::dbu_to_microns [$die yMin]]]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Pins %-5s %3d on %s from %.2f to %.2f um, %.3f um apart" $edge [llength $names] $layer \
    $from $to $spacing]
}

set north_pins [port_names {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready s_axis_tdata*}]
set east_pins [port_names {cand_valid cand_ready cand_data*}]
set ahb_pins [port_names {hsel hready htrans* hwrite hsize* haddr* hwdata* hrdata* hreadyout hresp}]
set clock_pins [port_names {hclk hresetn clk rst_n}]
set scan_pins [list scan_in\[47\] scan_out\[47\]]
for {set chain 0} {$chain < 47} {incr chain} {
  lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
set scan_pins [linsert $scan_pins 48 scan_en]

set band_top [expr {$core_y0 + [microns [[[$block findInst [lindex $merges 0]] getMaster] getHeight]]}]
set clock_gap_x0 [expr {$core_x1 - $pair_width - $merge_gap}]
place_pin_block $north_pins M5 north [expr {$core_x0 + $core_width / 6.0}] [expr {$core_x1 - $core_width / 6.0}]
place_pin_block $east_pins M4 east [expr {$band_top + $keep_out}] [expr {$band_top + $keep_out + 40.0}]
place_pin_block $ahb_pins M5 south [expr {$core_x0 + 1.0}] [expr {$core_x0 + $ahb_region - 1.0}]
place_pin_block $clock_pins M5 south [expr {$clock_gap_x0 + 2.0}] [expr {$clock_gap_x0 + $merge_gap - 2.0}]
place_pin_block $scan_pins M4 west [expr {$core_y0 + 2.0}] [expr {$core_y1 - 2.0}]

write_db $build/floorplan.odb

# Static drop estimate of a power grid variant on a placed database (openroad -exit)
# The grid analyser feeds each net over its M9 shapes, as sign-off does, and loads every register file
# with 2 mW on top of its Liberty power. Cell power comes from default activities (inputs 0.2, the rest
# 0.15), which give about the workload's total, so the figures serve to compare grids, not to sign off.
# The grid is the one of flow/floorplan.tcl with the M7 pitch, the macros' M5 pitch and the M6 width as
# parameters.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [setting IR_DB build/flow/place.odb]
set m7_pitch [setting M7_PITCH 7.2]
set macro_m5_pitch [setting MACRO_M5_PITCH 1.08]
set m6_width [setting M6_WIDTH 0.288]
set out [setting IR_OUT build/checks/ir]
set ::env(BUILD) [file dirname $database]
source [file join [file dirname [info script]] .. flow common.tcl]

if {![file exists $database]} {
  puts "FAIL ir_estimate: $database does not exist"
  exit 1
}
read_db $database
read_sdc constraints/func.sdc
design_settings
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.15
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach corner {ss ff} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner $corner
    }
  }
}

# The database's grid goes, and the variant takes its place.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

file mkdir $out
set label [format "M7 %.2f um, macro M5 %.2f um, M6 %.3f um" $m7_pitch $macro_m5_pitch $m6_width]
foreach name {VDD VSS} {
  set file $out/[format "m7_%s_m5_%s_m6_%s_%s.csv" $m7_pitch $macro_m5_pitch $m6_width $name]
  analyze_power_grid -net $name -corner ss -source_type FULL -voltage_file $file
  # The worst pin: the lowest VDD or the highest VSS voltage in the analyser's table.
  set channel [open $file]
  gets $channel
  set worst_drop -1.0
  set worst ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$name eq "VDD" ? 0.63 - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst "$instance at ($x, $y)"
    }
  }
  close $channel
  if {$worst_drop < 0} {
    puts "FAIL ir_estimate: no pin voltages in $file"
    exit 1
  }
  puts [format "IR %s %s: %.1f mV, %.2f%% of 0.63 V, worst at %s" $label $name [expr {1000 * $worst_drop}] \
    [expr {100 * $worst_drop / 0.63}] $worst]
}

# Liberty view of the routed block at one corner (CORNER = ss or ff)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set suffix [string toupper $corner]

read_db $build/final.odb

# One corner per session
# With both corners loaded, the fast view takes the slow clock-to-output and hides hold at the top.
foreach flavour {LVT RVT SLVT} {
  foreach {group release extension} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${release}.lib$extension
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Constraints without a driving cell
# The view would otherwise count the clock port's driver into every arc, which the top adds again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/func_undriven.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS)/${top}_$corner.lib

# Supply pins
# write_timing_model lists VDD and VSS as plain inputs. They are turned into pg_pins, as in the kit's
# cell libraries, so that the parent reads them as supplies and not as unconnected inputs.
set file $::env(VIEWS)/${top}_$corner.lib
set channel [open $file]
set text [read $channel]
close $channel
set edits 0
foreach {name type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text \
    "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
}
incr edits [regsub {nom_voltage\s*:\s*([0-9.]+);} $text "&\n  voltage_map (VDD, \\1);\n  voltage_map (VSS, 0);" text]
if {$edits != 3} {
  error "timing model: $file has not exactly one VDD pin, VSS pin and nominal voltage"
}
set channel [open $file w]
puts -nonewline $channel $text
close $channel

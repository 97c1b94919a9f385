# Kit views, corners and settings shared by every OpenROAD stage
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Timing views
# The register files have one typical view, which serves both corners.
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group release extension} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${release}.lib$extension
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Settings that need a linked design
# Stages before timing repair keep every cell LVT; repair may add RVT and SLVT later.
proc design_settings {{flavours {L}}} {
  global platform

  # Cells left out of repair
  # Clock gates come from the RTL and flops from synthesis and the scan step, so repair only sizes them.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
  foreach flavour {R SL} {
    if {$flavour ni $flavours} {
      set_dont_use *_ASAP7_75t_$flavour
    }
  }

  # Parasitic estimates
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  # Routing layers
  # M8 and M9 belong to the grid, so signals and clocks stay on M2 to M7.
  set_routing_layers -signal M2-M7 -clock M2-M7
}

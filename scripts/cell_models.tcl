# Simulation models of the kit's standard cells, built from their Liberty functions (yosys -c)
yosys -import

set nldm $::env(PLATFORM_DIR)/lib/NLDM
set output $::env(CELL_MODELS)

# The clock gates have no Liberty function, so they come from the project's own model in tb/macros.
foreach flavour {LVT RVT SLVT} {
  foreach library [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib] {
    read_liberty -ignore_miss_func $nldm/asap7sc7p5t_$library
  }
}
write_verilog -noattr $output

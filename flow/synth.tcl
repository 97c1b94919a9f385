# Synthesis of carambola_ipa to ASAP7 LVT at the slow corner (yosys -c)
yosys -import

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)
set lib_dir $build/lib

# Run-time copies of the slow-corner Liberty
file mkdir $lib_dir
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  set source [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz] 0]
  set target $lib_dir/[file rootname [file tail $source]]
  exec gzip -dc $source > $target
  lappend cell_libs $target
}
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

# Cells kept out of mapping
# DFFHQx4 and the wider DFFHQN have no scan twin of the same footprint, so every flop becomes DFFHQNx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* DFFASR*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read
foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  read_liberty -lib $lib
}
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
hierarchy -check -top $top

# Generic synthesis
# Immediate assertions in the RTL are for simulation only.
synth -top $top -noabc
chformal -remove
delete {t:$print}
opt_clean -purge

# Register names
# Each flop takes the name of the register bit it drives while the hierarchy still stands, so that after
# flattening it keeps its RTL path (u_core_counters.snapshot_data[0]) rather than the name of the net
# that its module port joins.
splitnets
yosys rename -wire {t:$_*DFF*}
flatten
opt -purge

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic, mapped for delay at the core period
# The script is ABC's delay flow without its final buffering pass, so that no ABC buffer reaches placement.
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D 1000 {*}$liberty_args {*}$dont_use_args \
  -script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;upsize,{D};dnsize,{D};stime,-p"

# Clean-up and constants
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Checks and reports
tee -o $build/synth_check.rpt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs [list $seq_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/synth_stat.rpt stat {*}$stat_args

# Logic cells, as sign-off counts them: every cell but buffers and ties
set channel [open $build/synth_stat.rpt]
set logic_cells 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+([0-9]+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeregfile_\S+)$} $line -> count cell] &&
      ![string match BUF* $cell] && ![string match TIE* $cell]} {
    incr logic_cells $count
  }
}
close $channel
log "Logic cells: $logic_cells"

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

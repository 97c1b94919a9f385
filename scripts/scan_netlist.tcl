# Netlist and chain table of a placed or routed database for the scan shift simulation
set database $::env(SCAN_DB)
set report_file $::env(SCAN_REPORT)
set folder $::env(SCAN_FOLDER)

if {![file exists $database]} {
  puts "FAIL scan_database: $database does not exist"
  exit 1
}
if {![file exists $report_file]} {
  puts "FAIL scan_report: $report_file does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Netlist
# Taps, fill and decap cells have no Liberty function, so they get empty modules.
write_verilog $folder/netlist.v
set stubs [open $folder/physical.v w]
puts $stubs "// Empty modules of physical-only cells, written by scripts/scan_netlist.tcl"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && ![$master isBlock]} {
      puts $stubs "module [$master getName] ();\nendmodule"
    }
  }
}
close $stubs

# Chains of the scan report
set chains {}
set clocks {}
set channel [open $report_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)} $line -> chain clock length]} {
    dict set chains $chain {}
    dict set clocks $chain [list $clock $length]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  }
}
close $channel

# Chains of the database
# Each chain is followed from its scan_in port through buffers and inverters to the next SI pin, and
# from each QN on to the next SI or to its scan_out port.
# Whether a net is driven from an input port through buffers only
proc from_port {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc next_stage {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop [$inst getName]]
      } elseif {[string match AND2* $master] && [[$iterm getMTerm] getName] eq "A" \
          && [from_port [[$inst findITerm B] getNet] scan_en]} {
        # The gate on scan_out passes the chain while scan_en is high.
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $ends
}

set mismatches {}
set lengths {}
for {set chain 0} {$chain < 48} {incr chain} {
  set expected [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
  set traced {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set ends {}
  while {$net ne "NULL" && [llength $traced] <= 2000} {
    set ends [next_stage $net]
    set flops [lsearch -all -inline -index 0 $ends flop]
    if {[llength $flops] == 1} {
      set name [lindex $flops 0 1]
      lappend traced $name
      set net [[[$block findInst $name] findITerm QN] getNet]
    } else {
      break
    }
  }
  set ending [lmap end $ends {join $end " "}]
  if {$traced ne $expected} {
    lappend mismatches "chain $chain: [llength $traced] flops in the database, [llength $expected] in the report, ends at [join $ending ", "]"
  } elseif {$ending ne [list "port scan_out\[$chain\]"]} {
    lappend mismatches "chain $chain ends at [join $ending ", "]"
  }
  lappend lengths [llength $expected]
}

if {[llength $mismatches] == 0} {
  puts "PASS scan_report: the database has the 48 chains of $report_file, flop for flop"
} else {
  puts "FAIL scan_report: [llength $mismatches] chains differ from $report_file, e.g. [lindex $mismatches 0]"
}

# Chain table for the bench
# One line a chain: length, then 1 for hclk or 0 for clk, in hex.
set table [open $folder/chains.hex w]
for {set chain 0} {$chain < 48} {incr chain} {
  set clock [expr {[dict exists $clocks $chain] ? [lindex [dict get $clocks $chain] 0] : "none"}]
  puts $table [format "%03x %x" [lindex $lengths $chain] [expr {$clock eq "hclk"}]]
}
close $table

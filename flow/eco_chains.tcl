# Scan chains of the base layout

set views_only 1
source flow/settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/update

read_db $::env(FLOW_BASE)/route.odb
set block [ord::get_db_block]

# Follow a net back through buffers, inverter pairs and delay cells to a flip-flop's output or a port
# Hold repair puts delay cells on the scan paths, timing repair inverter pairs, and the scan ports have
# buffers of their own.
proc chain_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? {} : [list port [$bterm getName]]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      return [expr {$inverted ? {} : [list flop [$inst getName]]}]
    }
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Write each scan flip-flop with the cell and source of its scan input, and each chain's last flip-flop
set handle [open $build/update/chains.txt w]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set source [chain_source [[$inst findITerm SCD] getNet]]
  if {[llength $source] == 0} {
    error "Scan: no flip-flop or scan input reaches [$inst getName]/SCD"
  }
  puts $handle [join [list flop [$inst getName] [[$inst getMaster] getName] {*}$source] \t]
  incr flops
}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match "$scan_output_port\\\[*" [$bterm getName]]} {
    continue
  }
  set source [chain_source [$bterm getNet]]
  if {[lindex $source 0] ne "flop"} {
    error "Scan: no flip-flop reaches [$bterm getName]"
  }
  puts $handle [join [list end [$bterm getName] [lindex $source 1]] \t]
  incr chains
}

# Write each spare cell with its ties, and the clock port of the spare flip-flops
# The patched RTL has no spare cells, so the ECO netlist takes them from here. The flip-flops' clock,
# scan enable and scan pins are left out, because the netlist step wires those as the flow does.
set spares 0
set spare_clock ""
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}_*" [$inst getName]]} {
    continue
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isOutputSignal] && [[$inst getMaster] findMTerm SCD] ne "NULL" || \
          [[$iterm getMTerm] getSigType] ne "SIGNAL" || $pin in $spare_flow_pins} {
      continue
    }
    lappend ties $pin [$net getName]
  }
  puts $handle [join [list spare [$inst getName] [[$inst getMaster] getName] {*}$ties] \t]
  incr spares

  # Follow the clock back through the tree to its port
  if {[$inst findITerm CLK] ne "NULL" && $spare_clock eq ""} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "Scan: no clock port reaches [$inst getName]/CLK"
    }
    set spare_clock [[lindex [$net getBTerms] 0] getName]
    puts $handle [join [list clock $spare_clock] \t]
  }
}
close $handle
puts "Scan: $flops flip-flops in $chains chains of the base layout, $spares spare cells"

# Scan netlist of the ECO

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)

# Read the patched RTL's synthesized netlist
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# Swap the flip-flops as the floorplan does
source flow/scan_swap.tcl

# Read the base layout's chains
set sources [dict create]
set masters [dict create]
set ends [dict create]
set spares [dict create]
set spare_clock ""
set handle [open $build/update/chains.txt]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    flop {
      lassign $fields kind name master source_kind source
      dict set masters $name $master
      dict set sources $name [list $source_kind $source]
    }
    end {
      dict set ends [lindex $fields 1] [lindex $fields 2]
    }
    spare {
      dict set spares [lindex $fields 1] [lrange $fields 2 end]
    }
    clock {
      set spare_clock [lindex $fields 1]
    }
  }
}
close $handle

# Carry the spare cells over from the base layout with their names and ties
# Their flip-flops take the clock port and scan_en, and join their chains below like the others.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
dict for {name fields} $spares {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $fields 0]] $name]
  foreach {pin net_name} [lrange $fields 1 end] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    [$inst findITerm CLK] connect [[$block findBTerm $spare_clock] getNet]
    [$inst findITerm SCE] connect $enable_net
  }
}
puts "Scan: [dict size $spares] spare cells carried over from the base layout"

# Give each flip-flop of the base its layout's cell
# The layout sized some flip-flops up, and the netlist update would otherwise size them back.
set resized 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Scan: flip-flop $name of the base layout is not in the ECO netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
}

# Find or make the net on an output pin
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the base layout's chains
dict for {name source} $sources {
  set scan_data [[$block findInst $name] findITerm SCD]
  lassign $source kind from
  if {$kind eq "port"} {
    set net [[$block findBTerm $from] getNet]
  } else {
    set driver [$block findInst $from]
    set net [output_net [$driver findITerm Q] "[$driver getName]_scan_q"]
  }
  $scan_data connect $net
}

# Drive each scan output from its chain's last flip-flop as the placement does
# Synthesis ties the scan outputs low through buffers, which go with their tie cell once it drives
# nothing else.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {port last} $ends {
  set bterm [$block findBTerm $port]
  set chain [regsub {.*\[(\d+)\]$} $port {\1}]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] > 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_${chain}_out_buffer"]
  [$buffer findITerm A] connect [output_net [[$block findInst $last] findITerm Q] "${last}_scan_q"]
  [$buffer findITerm X] connect $out_net
}

# Name the flip-flops that no chain holds yet
set new {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $masters [$inst getName]]} {
    lappend new [$inst getName]
  }
}
puts "Scan: [dict size $sources] flip-flops stitched as in the base layout, $resized of them resized,\
  [llength $new] new: $new"

write_verilog $build/update/netlist.v

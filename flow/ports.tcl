# Port buffers

# List the ports that reach logic without a buffer of their own
# Clock inputs are left out, since the clock tree's root buffer stands at each.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} {
        lappend cells [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $cells] != 1 || ![is_buffer [lindex $cells 0]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Tell whether a library cell is a buffer or a delay cell
proc is_buffer {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Buffer the input ports that buffer_ports left out
# buffer_ports skips inputs under case analysis. The test controls are freed before it runs, and any
# input that it still leaves gets its buffer here.
proc buffer_remaining_ports {} {
  global port_buffer
  set count 0
  foreach bterm [unbuffered_ports] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
      -buffer_name port_buffer -net_name port_net
    incr count
  }
  return $count
}

# Report the ports still without a buffer
proc report_unbuffered_ports {stage} {
  set names [lmap bterm [unbuffered_ports] { $bterm getName }]
  puts "Ports: [llength $names] without a buffer of their own after $stage [lrange $names 0 9]"
}

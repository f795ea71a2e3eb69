# Technology and libraries

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Take the flow platform's copy of a view where it has one
# Sign-off reads the platform's views, whose technology LEF names its vias differently from the kit's,
# and a layout made with the kit's copy cannot be read there.
proc view {folder kit_path} {
  global platform
  set copy $platform/$folder/[file tail $kit_path]
  expr {[file exists $copy] ? $copy : $kit_path}
}

# Read the physical views
read_lef [view lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [view lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach memory $memories {
  read_lef [view lef $kit/sg13g2_sram/lef/$memory.lef]
}
if {[info exists views_only]} {
  return
}

# Copy an SRAM's timing view with its read data pins' capacitance limit in picofarads
# The platform's copies of the single-port SRAMs write the kit's 0.064 pF as 6.4e-14 pF, which no load
# meets, and the routed repair undid every round that added to those pins' load. Sign-off holds these
# pins to the kit's 64 fF, so the copy that the flow reads has that limit.
proc memory_view {kit_path} {
  set path [view lib $kit_path]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {(max_capacitance\s*:\s*)"([0-9.]+e-1[0-9])"}
  if {![regexp $pattern $text]} {
    return $path
  }
  while {[regexp -indices $pattern $text whole prefix value]} {
    set farads [string range $text {*}$value]
    set text [string replace $text {*}$whole "[string range $text {*}$prefix][format %.4g [expr {$farads * 1e12}]]"]
  }
  set folder $::env(FLOW_BUILD)/liberty
  file mkdir $folder
  set copy $folder/[file tail $path]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Read the timing views at the slow corner, and at the fast corner for hold once the clock tree stands
if {[info exists corners] && "fast" in $corners} {
  define_corners slow fast
  read_liberty -corner slow [view lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  read_liberty -corner fast [view lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach memory $memories {
    read_liberty -corner slow [memory_view $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib]
    read_liberty -corner fast [memory_view $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib]
  }
} else {
  read_liberty [view lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach memory $memories {
    read_liberty [memory_view $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib]
  }
}

# Scale the wire capacitance to the corners that sign-off times
# The platform's wire values and the kit's extraction rules are nominal. Sign-off times the slow corner
# with their capacitance times 1.12 and the fast corner with it times 0.88, so estimates and extraction
# here take the same factors, and repairs aim at what sign-off will read.
set corner_capacitance {slow 1.12 fast 0.88}

# Note each via's resistance in the technology LEF
set via_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    dict set via_resistance [$layer getName] [$layer getResistance]
  }
}

# Set the platform's wire values for one corner or for all, scaled
proc scaled_wire_rc {factor {corner {}}} {
  global platform
  set handle [open $platform/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set command [string trim $line]
    if {[lindex $command 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set at [lsearch -exact $command -capacitance]
    if {$at >= 0} {
      incr at
      lset command $at [expr {[lindex $command $at] * $factor}]
    }
    if {$corner ne ""} {
      lappend command -corner $corner
    }
    {*}$command
  }
}

# Set the wire values of every corner
# Each step calls this once its design is read, since a database brings back the via values that an
# earlier step wrote into its technology.
proc set_wire_values {} {
  global corners corner_capacitance
  if {[info exists corners] && "fast" in $corners} {
    foreach corner $corners {
      scaled_wire_rc [dict get $corner_capacitance $corner] $corner
    }
  } else {
    scaled_wire_rc [dict get $corner_capacitance slow]
  }
  set_extraction_vias platform
}

# Give the technology the via resistance that extraction is to take
# Extraction here takes each via's resistance from the database's technology, sign-off's from the LEF.
# The platform's values are a tenth of the LEF's and read the clock tree about 70 ps faster. The
# routed repair first extracts with them all the same: its rounds at the LEF's values stalled from
# 0.8 to 1.6 ns short of setup, while at the platform's they closed. A second pass and the final report
# then take the LEF's, which cost the closed layout 0.05 to 0.3 ns on a few paths.
proc set_extraction_vias {source} {
  global platform via_resistance
  set values $via_resistance
  if {$source eq "platform"} {
    set handle [open $platform/setRC.tcl]
    foreach line [split [read $handle] \n] {
      set command [string trim $line]
      if {[lindex $command 0] eq "set_layer_rc" && [set at [lsearch -exact $command -via]] >= 0} {
        set kilohms [lindex $command [lsearch -exact $command -resistance]+1]
        dict set values [lindex $command $at+1] [expr {$kilohms * 1000.0}]
      }
    }
    close $handle
  }
  dict for {via ohms} $values {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
}

# Write the extraction rules of a corner
# Only the coupling and fringe columns of the capacitance tables are scaled. Resistance tables, whose
# middle columns are spacings, stay as they are.
proc corner_rules {corner} {
  global platform corner_capacitance
  set factor [dict get $corner_capacitance $corner]
  set folder $::env(FLOW_BUILD)/rules
  file mkdir $folder
  set path $folder/rcx_$corner.rules
  set input [open $platform/rcx_patterns.rules]
  set output [open $path w]
  set capacitance 0
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "Metal"} {
      set capacitance [expr {[lindex $fields 2] ne "RESOVER"}]
    } elseif {$capacitance && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $path
}

# Keep layout repairs off special cells
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

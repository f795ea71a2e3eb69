# Scan flip-flop swap

# Each plain flip-flop is replaced in place by the scan flip-flop of the settings, with the same name and
# nets, and its scan enable on the scan_en net. The scan data pins stay open until stitching.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $scan_replaced} {
    continue
  }

  # Note the old connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set placed [$inst getPlacementStatus]

  # Put the scan flip-flop in its place
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  if {$placed ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $placed
  }
  incr swapped
}

# Put scan enable on the flip-flops that already have scan pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_kept} {
    [$inst findITerm SCE] connect $enable_net
  }
}

puts "Scan: $swapped flip-flops swapped to $scan_cell"

# Abstract read back

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
read_lef $::env(ABSTRACT_LEF)

# Report the block's outline, pins and blockages as the reader sees them
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "Abstract: no macro $design in $::env(ABSTRACT_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}
puts "Abstract: macro $design class [$master getType] size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "Pin: [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "Blockage: [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
    [microns [$box xMax]] [microns [$box yMax]]"
}

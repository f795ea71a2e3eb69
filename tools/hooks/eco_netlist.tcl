# Functional netlist update of the ECO

# laypnr's update_netlist pairs registers, macros and ports by name, proves which of their inputs get
# another function, and brings in only the gates of the new netlist behind those, placed near the cells
# that they join but not yet legal. flow/eco.tcl sources this file, since OpenROAD has no such command.
puts "ECO: [update_netlist $eco_netlist] nets changed by the netlist update"

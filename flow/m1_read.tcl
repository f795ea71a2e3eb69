# Database of the metal revision

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
set build $::env(FLOW_BUILD)

# Read the spliced layout and save it as the routed database
read_def $build/update/spliced.def
write_db $build/route.odb
write_def $build/route.def

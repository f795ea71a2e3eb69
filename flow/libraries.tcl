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

# Read the timing views at the slow corner, and at the fast corner for hold once the clock tree stands
if {[info exists corners] && "fast" in $corners} {
  define_corners slow fast
  read_liberty -corner slow [view lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  read_liberty -corner fast [view lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach memory $memories {
    read_liberty -corner slow [view lib $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib]
    read_liberty -corner fast [view lib $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib]
  }
} else {
  read_liberty [view lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach memory $memories {
    read_liberty [view lib $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib]
  }
}

# Set wire parasitics from the kit's flow platform
source $platform/setRC.tcl

# Keep layout repairs off special cells
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# the kit and the SRAMs at the slow and fast corners, then the stage's database
set fast_lib $pdk_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_corners ss ff
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty -corner ss $slow_lib
read_liberty -corner ff $fast_lib
foreach lib $sram_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
read_db $design_db

# tie cells abutting some cells break the implant spacing rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

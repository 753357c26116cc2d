# run by openroad with LAYOUT_DEF and LAYOUT_PICTURE set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# cells, macros, blockages and the supply straps
set options {}
foreach { control visible } {
  Layers/* false Layers/Metal5 true Layers/TopMetal1 true
  Nets/* false Nets/Power true Nets/Ground true
  Misc/Instances/* true Misc/Instances/Pins false Misc/Scale\ bar true Shape\ Types/Pins false
} {
  lappend options [list $control $visible]
}
save_image -resolution 1.5 {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(LAYOUT_PICTURE)

# ============================================================================
# pictures.tcl : layout and congestion pictures from a routed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set folder $::env(PICTURE_DIR)
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}]

# ---------------------------------------------------------------- layout
# Pictures are drawn without a window, so each view is given to the command,
# and a view that hides something holds for the pictures after it.
save_image -resolution $resolution $folder/power_grid.png
save_image -resolution $resolution -display_option {{Layers/*} false} $folder/layout.png

# ---------------------------------------------------------------- density
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
    $folder/density.png

# ---------------------------------------------------------------- congestion
# The DEF holds no global routes, so they are made again here with the flow's
# layers and capacities, and drawn as a heat map.
source $::env(FLOW_DIR)/fastroute.tcl
global_route -allow_congestion
save_image -resolution $resolution -display_option {{Heat Maps/Routing Congestion} true} \
    $folder/congestion.png

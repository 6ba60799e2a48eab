# ============================================================================
# route_pictures.tcl : pictures of the routed layout from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set folder $::env(PICTURE_DIR)
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2000.0}]

# ---------------------------------------------------------------- whole die
# Each view is given to the command, and a view that hides something holds
# for the pictures after it.
save_image -resolution $resolution $folder/routed.png
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} $folder/routed_signals.png

# ---------------------------------------------------------------- close-up
# A window of 120 x 80 um in the south band, where the cells are densest.
set core [$block getCoreArea]
set centre [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set bottom [ord::dbu_to_microns [$core yMin]]
set window [list [expr {$centre - 60}] [expr {$bottom + 100}] [expr {$centre + 60}] [expr {$bottom + 180}]]
save_image -area $window -resolution 0.05 $folder/routed_detail.png

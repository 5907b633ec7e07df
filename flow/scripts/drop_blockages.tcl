# Channel blockages
# The partial blockages in the SRAM pin channels only steer global placement.
# The detailed placer treats every blockage that is not soft as solid, which
# would leave the collar muxes in the channels with no legal site, so they
# are removed before the cells are legalized.
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "Channel blockages removed: $dropped"

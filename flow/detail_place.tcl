# The channel blockages limit density in global placement only. Legalization
# takes any hard blockage as full, and would leave the channel cells nowhere
# to go.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# supplies of the buffers added by repair_design
global_connect

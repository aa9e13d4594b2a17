# SPINE STRIPS BEFORE LEGALIZATION
# The legalizer takes a blockage with a density limit for a full one: it would
# empty the spine strips and heap their cells along the strips' edges, beside
# the lookahead and at the mouths of the lane channels. The strips are removed
# once global placement has spread the cells, so that legalization leaves them
# about where they are.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Placement: $released spine strips released before legalization"

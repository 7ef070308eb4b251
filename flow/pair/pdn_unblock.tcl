# STRIP BLOCKAGES
# The M6 blockages over the stream pins served only pdngen. Left in, they would keep the router
# off the M6 pins.
if {![info exists ::strip_blockages] || [llength $::strip_blockages] != 2} {
  utl::error FLW 7702 "The two M6 blockages of the strips are missing."
}
foreach blockage $::strip_blockages {
  odb::dbObstruction_destroy $blockage
}
unset ::strip_blockages
puts "PDN: M6 blockages of the strips removed."

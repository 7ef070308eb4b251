set block [ord::get_db_block]

# DIE ONE SITE WIDER
set die [$block getDieArea]
set site [expr {int([ord::microns_to_dbu 0.054])}]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]
$block setDieArea $wider
puts "widened the die by one site to [ord::dbu_to_microns [$wider dx]] um"
write_db $::env(BAD_DATABASE)

# Make the die one row taller

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Raise the die's top edge by a row, leaving the core where it is
set die [$block getDieArea]
set rise [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
set die [$block getDieArea]
puts "fault: die now [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

write_db $::env(DB_FILE)

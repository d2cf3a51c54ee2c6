# deliberate test bug: the die is made 10% taller than the 2:1 outline allows, with the
# core left where it is.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set die [$block getDieArea]
set height [expr {round([$die dy] * 1.1)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts "die now [$die dx] x $height database units"

write_db $::env(FAULT_OUT)

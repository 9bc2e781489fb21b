# The die made square, as wide as it is high
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]

# Die raised to 1.5:1, with the core and every pin left in place
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round([$die dx] / 1.5)}]]

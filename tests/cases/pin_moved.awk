# moves the slice's east_busy pin 2.16 um north, one step of the placement grid
$1 == "PIN" && $2 == "east_busy" { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + 2.16, $4, $5 + 2.16) }
$1 == "END" && $2 == "east_busy" { inside = 0 }
{ print }

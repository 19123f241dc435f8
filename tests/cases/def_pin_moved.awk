# moves the slice's east_busy pin 2.16 um north in a DEF in nanometres, one step of the placement grid
$1 == "-" && $2 == "east_busy" && $3 == "+" { inside = 1 }
inside && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") {
    $0 = sprintf("        + %s ( %d %d ) %s %s", $2, $4, $5 + 2160, $7, $8)
    inside = 0
}
{ print }

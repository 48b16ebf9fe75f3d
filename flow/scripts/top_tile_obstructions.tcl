# Tile obstructions on its pin layer at minimum-width spacing
# The tile's abstract obstructs M4 around each pin with a hole grown by the
# minimum spacing. Each obstruction is wider than 25 nm, so the router holds a
# pin to the wide-metal spacing of 72 nm and finds no access to busy, the
# topmost pin of the edge (DRT-0073 on two tile instances). The tile's own
# metal behind the obstructions is minimum-width routing, so the obstructions
# take the minimum width as their design rule width, as an abstract's
# DESIGNRULEWIDTH would give them. The merged GDS is checked in full at sign-off.
set tile [[ord::get_db] findMaster cpe_tile]
if {$tile eq "NULL"} {
  utl::error FLW 960 "No cpe_tile master in the database"
}
set pin_layer [[ord::get_db_tech] findLayer M4]
set count 0
foreach box [$tile getObstructions] {
  if {[$box getTechLayer] eq $pin_layer} {
    $box setDesignRuleWidth [$pin_layer getWidth]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 961 "cpe_tile has no obstructions on M4"
}
utl::info FLW 962 "$count tile obstructions on M4 take the minimum width for spacing"

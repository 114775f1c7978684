# A layout with signal wires is extracted. A database read back from a DEF, such as that of
# a metal-only change, holds its wires but no global routes.
set ::routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set ::routed 1
    break
  }
}

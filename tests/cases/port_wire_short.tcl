# A signal net drawn along the first port net's wire, as a port wire put back over a net that the
# router had moved into its place
set port [lindex $ports 0]
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL" && ![$net getBTermCount] } {
    set victim $net
    break
  }
}
odb::dbWire_destroy [$victim getWire]
[odb::dbWire_create $victim] append [$port getWire]
puts "[$victim getName] drawn along [$port getName]"

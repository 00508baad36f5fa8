# A buffer moved against the right edge of the first placed cell that needs padding. Only the
# padded cells are read: the stage setup wants the flow's corners.
set ::lbf_padding_only 1
source flow/common/padding.tcl
set block [ord::get_db_block]
set wide ""
set buffer ""
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { continue }
  set master [[$inst getMaster] getName]
  if { $wide eq "" && $master in $::lbf_padded_masters } { set wide $inst }
  if { $buffer eq "" && [string match sg13g2_buf_* $master] } { set buffer $inst }
}
set box [$wide getBBox]
$buffer setOrient [$wide getOrient]
$buffer setLocation [$box xMax] [$box yMin]
puts "moved [$buffer getName] against [$wide getName]"

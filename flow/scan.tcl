source [file join [file dirname [info script]] common.tcl]

read_layout
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same size and threshold. Both keep CLK, D and QN, so
# the new cell takes the old one's name and nets. The scan input is left open until stitching, and the
# reset synchronizer flops (DFFASRHQN) are not plain flops and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

global_connect

write_layout scan

# Scan flops: each DFFHQN becomes the SDFH of its size and threshold, with the same name, D, CLK and
# QN. SE goes to scan_en, and SI takes the flop's own QN (or D, where QN drives nothing) until the
# chains are stitched by location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The reset synchronizers stay plain flops, so that no chain passes through a synchronizer stage.
set synchronizers {^u_(core|axi)_reset_sync\.}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> size flavour]} continue
  set inst_name [$inst getName]
  if {[regexp $synchronizers $inst_name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFH${size}_$flavour]

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set shift_in [dict get $nets QN]
  if {$shift_in eq "NULL"} {
    set shift_in [dict get $nets D]
  }
  [$inst findITerm SI] connect $shift_in
  incr swapped
}
puts "Scan flops: $swapped swapped to SDFH, $kept synchronizer flops kept"

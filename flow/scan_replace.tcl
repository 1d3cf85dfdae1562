set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet scan_enable]
if {$enable_net eq "NULL"} {
  utl::error FLW 910 "no scan_enable net"
}

# each register becomes the scan flop of its size and threshold, which also has
# only QN, and SI is stitched after placement
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DLL|DHL|ICG)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    utl::error FLW 911 "$name ($master_name) has no scan flop to replace it"
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr replaced
}
utl::info FLW 912 "$replaced registers replaced by scan flops"

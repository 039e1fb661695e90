set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Every flop becomes the scan flop of the same drive and threshold voltage. The scan input takes the flop's own
# data until the chains are stitched after global placement, so the function is unchanged in either state of SE.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry inst drive vt
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$master eq "NULL"} {
    utl::error FLW 911 "No scan flop SDFHx${drive}_ASAP7_75t_$vt in the libraries."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  utl::error FLW 912 "Registers without a scan twin: [join [lrange $others 0 9] {, }]"
}
utl::info FLW 913 "Swapped $swapped flops for scan flops."

set block [ord::get_db_block]

# TEST PORT BUFFERS
# The flow buffered the ports before the scan chains existed, and skips inputs under case analysis, so the test
# ports get their buffers here, at the pin, and detailed placement makes them legal. The functional clock pins
# enter their root muxes directly, and clk_scan gets its buffers at the pin with the clock tree.
set core [$block getCoreArea]
set test_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk_core clk_rx clk_ring clk_scan}} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
  }
  if {!$unbuffered} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name test_port_buffer \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  incr test_port_buffers
}
utl::info FLW 927 "Buffers added at $test_port_buffers test ports."

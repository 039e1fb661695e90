source sdc/medora_prp_func.sdc

# SCAN ENABLE
# The flow leaves scan_en free, so that repair builds its fan-out tree to every scan flop and clock gate and the
# scan paths stay timed through the clock gates. Sign-off holds it at 0 in functional mode and at 1 in shift
# mode. Its hold check belongs to the tester's slow shift clock, not to clk_core.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

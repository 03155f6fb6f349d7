# ----------------------------------------------------------------------------
# flat_case.sdc
# A period that the slow path cannot meet
# ----------------------------------------------------------------------------
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]

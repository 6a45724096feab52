# ==========================================================================
# shift.sdc -- scan shift mode constraints of pbuf
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Both clocks shift at 100 MHz from one source and are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins may arrive up to 20 ps apart, as in functional mode.
set_clock_uncertainty -setup 52 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 52 -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold  28 -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift mode holds scan_en high, which selects SI at every scan flop, opens
# every clock gate and holds the macro enables low.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Environment
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical Liberty view, so their delays carry twice
# the standard derate.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg  [at_mean_arrival reg_clk]

# Every port gets 40% of the shift period against its interface's clock.
set core_inputs  [get_ports {wr_valid wr_port wr_class wr_sop wr_eop wr_data eg_credit core_rst_n scan_en scan_in}]
set core_outputs [get_ports {wr_credit rd_valid rd_port rd_class rd_sop rd_eop rd_data scan_out}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set register_inputs  [concat [get_ports reg_rst_n] [get_ports s_axil_* -filter "direction == input"]]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay  {*}$reg  -max 4000 $register_inputs
set_input_delay  {*}$reg  -min 0    $register_inputs
set_output_delay {*}$reg  -max 4000 $register_outputs
set_output_delay {*}$reg  -min 0    $register_outputs

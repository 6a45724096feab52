# ==========================================================================
# func.sdc -- functional mode constraints of pbuf
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# reg_clk is the half-rate clock from the same source as core_clk, so the
# two are timed together at one core period and no group separates them.
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
create_clock -name reg_clk  -period 2133.4 [get_ports reg_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins may arrive up to 20 ps apart on the chip, the limit
# that the integration notes set, so paths between the clocks carry that
# skew on top of the uncertainty of each.
set_clock_uncertainty -setup 52 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 52 -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold  28 -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds scan_en low, which selects D at every scan flop and
# leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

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

# Write port
set write_inputs [get_ports {wr_valid wr_port wr_class wr_sop wr_eop wr_data}]
set_input_delay  {*}$core -max 420 $write_inputs
set_input_delay  {*}$core -min 0   $write_inputs
set_output_delay {*}$core -max 450 [get_ports wr_credit]
set_output_delay {*}$core -min 0   [get_ports wr_credit]

# Read port
set read_outputs [get_ports {rd_valid rd_port rd_class rd_sop rd_eop rd_data}]
set_output_delay {*}$core -max 450 $read_outputs
set_output_delay {*}$core -min 0   $read_outputs

# Egress credits
set_input_delay  {*}$core -max 530 [get_ports eg_credit]
set_input_delay  {*}$core -min 0   [get_ports eg_credit]

# Core reset
set_input_delay  {*}$core -max 420 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]

# Registers and register reset
set register_inputs  [concat [get_ports reg_rst_n] [get_ports s_axil_* -filter "direction == input"]]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay  {*}$reg  -max 960 $register_inputs
set_input_delay  {*}$reg  -min 0   $register_inputs
set_output_delay {*}$reg  -max 960 $register_outputs
set_output_delay {*}$reg  -min 0   $register_outputs

# Test
set test_inputs [get_ports {scan_en scan_in}]
set_input_delay  {*}$core -max 420 $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs
set_output_delay {*}$core -max 450 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]

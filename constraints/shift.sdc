# ============================================================================
# shift.sdc : scan shift mode of the nqe block, 100 MHz
# ============================================================================

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- On-chip variation ------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
# The SRAM views exist only at the typical corner, so the macros carry
# a further 10 percent on top of the common derate.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.15 -cell_delay [get_lib_cells */fakeram*]

# ---- Mode -------------------------------------------------------------------
# scan_en is not held in scan shift. It is timed as a data input with the
# shift budget (test_inputs below), at the SE pin of every scan flop and clock
# gate and at the SRAM chip enables.

# ---- Port electrical --------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Port budgets -----------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---- Host read request, read data and write ---------------------------------
set host_inputs  [get_ports {hrq_ready hrd_valid hrd_data[*] hrd_tag[*] hrd_last hwr_ready}]
set host_outputs [get_ports {hrq_valid hrq_addr[*] hrq_tag[*] hrq_count[*] hrd_ready
                             hwr_valid hwr_addr[*] hwr_data[*] hwr_strb[*]}]
set_input_delay  {*}$outside -max 4000 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 4000 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# ---- FC transmit and receive IU ---------------------------------------------
set fabric_inputs  [get_ports {ftx_ready frx_valid frx_data[*] frx_last frx_xid[*] frx_bytes[*]}]
set fabric_outputs [get_ports {ftx_valid ftx_data[*] ftx_last ftx_xid[*] ftx_port[*] frx_ready}]
set_input_delay  {*}$outside -max 4000 $fabric_inputs
set_input_delay  {*}$outside -min 0   $fabric_inputs
set_output_delay {*}$outside -max 4000 $fabric_outputs
set_output_delay {*}$outside -min 0   $fabric_outputs

# ---- Doorbell and MSI-X -----------------------------------------------------
set doorbell_inputs  [get_ports {dbc_valid dbc_data[*] dbc_last msi_ready}]
set doorbell_outputs [get_ports {dbc_ready msi_valid msi_vector[*]}]
set_input_delay  {*}$outside -max 4000 $doorbell_inputs
set_input_delay  {*}$outside -min 0   $doorbell_inputs
set_output_delay {*}$outside -max 4000 $doorbell_outputs
set_output_delay {*}$outside -min 0   $doorbell_outputs

# ---- Reset and scan ---------------------------------------------------------
set test_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 4000 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 4000 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

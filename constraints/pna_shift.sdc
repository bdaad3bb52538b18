# ------------------------------------------------------------------
# pna_shift.sdc  Scan shift mode of pna
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Shift holds scan_en and test_mode high: the clock gates open through their test enable, the SRAMs stay
# disabled and the reset synchronizers pass rst_n and host_rst_n straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/pna_common.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

set inputs_clk  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set outputs_clk [get_ports {trig_burst_start trig_burst_end trig_holdover
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}[at_mean_arrival clk] -max 12.0 $inputs_clk
set_input_delay  {*}[at_mean_arrival clk] -min 0.0  $inputs_clk
set_output_delay {*}[at_mean_arrival clk] -max 12.0 $outputs_clk
set_output_delay {*}[at_mean_arrival clk] -min 0.0  $outputs_clk

# ------------------------------------------------------------------
# Ports on host_clk
# ------------------------------------------------------------------

set inputs_host  [get_ports {m_axis_tready scan_in[7]}]
set outputs_host [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[7]}]
set_input_delay  {*}[at_mean_arrival host_clk] -max 12.0 $inputs_host
set_input_delay  {*}[at_mean_arrival host_clk] -min 0.0  $inputs_host
set_output_delay {*}[at_mean_arrival host_clk] -max 12.0 $outputs_host
set_output_delay {*}[at_mean_arrival host_clk] -min 0.0  $outputs_host

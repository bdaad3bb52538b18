# ------------------------------------------------------------------
# pna_func.sdc  Functional mode of pna
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 6.666 [get_ports clk]
create_clock -name host_clk -period 10.0  [get_ports host_clk]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Scan is off in functional mode. The layout leaves both controls free so that shift paths get hold repair too.
if {![info exists ::env(PNA_TEST_CONTROLS)] || $::env(PNA_TEST_CONTROLS) ne "free"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/pna_common.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Ingress, clk
# ------------------------------------------------------------------

set ingress [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk] -max 3.0 $ingress
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $ingress

# ------------------------------------------------------------------
# Burst markers, clk
# ------------------------------------------------------------------

set markers [get_ports {trig_burst_start trig_burst_end trig_holdover}]
set_output_delay {*}[at_mean_arrival clk] -max 3.4 $markers
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $markers

# ------------------------------------------------------------------
# Readout, host_clk
# ------------------------------------------------------------------

set readout_in  [get_ports m_axis_tready]
set readout_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay  {*}[at_mean_arrival host_clk] -max 5.0 $readout_in
set_input_delay  {*}[at_mean_arrival host_clk] -min 0.0 $readout_in
set_output_delay {*}[at_mean_arrival host_clk] -max 5.0 $readout_out
set_output_delay {*}[at_mean_arrival host_clk] -min 0.0 $readout_out

# ------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on host_clk.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}[at_mean_arrival clk]      -max 3.0 $test_controls
set_input_delay  {*}[at_mean_arrival clk]      -min 0.0 $test_controls
set test_in_clk   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_out_clk  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_in_host  [get_ports scan_in[7]]
set test_out_host [get_ports scan_out[7]]
set_input_delay  {*}[at_mean_arrival clk]      -max 3.0 $test_in_clk
set_input_delay  {*}[at_mean_arrival clk]      -min 0.0 $test_in_clk
set_input_delay  {*}[at_mean_arrival host_clk] -max 3.0 $test_in_host
set_input_delay  {*}[at_mean_arrival host_clk] -min 0.0 $test_in_host
set_output_delay {*}[at_mean_arrival clk]      -max 3.4 $test_out_clk
set_output_delay {*}[at_mean_arrival clk]      -min 0.0 $test_out_clk
set_output_delay {*}[at_mean_arrival host_clk] -max 3.4 $test_out_host
set_output_delay {*}[at_mean_arrival host_clk] -min 0.0 $test_out_host

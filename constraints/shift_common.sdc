# Scan shift constraints of every speed grade

# Clocks
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]
set_clock_uncertainty 250 [get_clocks pclk]

# Scan on
# Hold scan_en high, so that every scan flop shifts and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drive, load and derates
source [file join [file dirname [info script]] environment.sdc]

# Clock crossings and resets
source [file join [file dirname [info script]] crossings.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set apb_outside [at_mean_arrival pclk]

# Ports on dsp_clk
# Chains 0 to 14 hold dsp_clk flops, and chain 15 holds the pclk flops.
set dsp_in [get_ports {s_axis_tdata[*] s_axis_tvalid slot_strobe scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dsp_out [get_ports {m_axis_tdata[*] m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dsp_outside -max 2000 $dsp_in
set_input_delay {*}$dsp_outside -min 0 $dsp_in
set_output_delay {*}$dsp_outside -max 2000 $dsp_out
set_output_delay {*}$dsp_outside -min 0 $dsp_out

# Ports on pclk
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_outside -max 2000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 2000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

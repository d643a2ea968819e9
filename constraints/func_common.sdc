# Functional constraints of every speed grade

# Scan off
# Hold scan_en low, so that every scan flop takes its functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drive, load and derates
source [file join [file dirname [info script]] environment.sdc]

# Clock crossings and resets
source [file join [file dirname [info script]] crossings.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set apb_outside [at_mean_arrival pclk]

# Carrier input
set carrier_in [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$dsp_outside -max 400 $carrier_in
set_input_delay {*}$dsp_outside -min 0 $carrier_in

# Carrier output
set carrier_out [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$dsp_outside -max 450 $carrier_out
set_output_delay {*}$dsp_outside -min 0 $carrier_out

# Slot strobe
set_input_delay {*}$dsp_outside -max 500 [get_ports slot_strobe]
set_input_delay {*}$dsp_outside -min 0 [get_ports slot_strobe]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Scan ports
# The scan ports carry no function in this mode, so they keep the shift budget of their chain's clock only to leave no port untimed.
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dsp_outside 2000 $dsp_scan_in
set_output_delay {*}$dsp_outside 2000 $dsp_scan_out
set_input_delay {*}$apb_outside 2000 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside 2000 [get_ports {scan_out[15]}]

# Cut the paths into each chain's first flop and out of its last, because with scan_en low the chains carry no functional data. Shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

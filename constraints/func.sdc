# Functional mode

# Clocks
create_clock -name dsp_clk -period 1017.25 [get_ports dsp_clk]
create_clock -name pclk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]
set_clock_uncertainty 250 [get_clocks pclk]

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
# The scan ports carry no function in this mode, so they keep the shift budget only to leave no port untimed.
set_input_delay {*}$dsp_outside 2000 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp_outside 2000 [get_ports {scan_out[*]}]

# Cut the paths into each chain's first flop and out of its last, because with scan_en low the chains carry no functional data. Shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

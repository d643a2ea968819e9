# Clock crossings and resets

# Bridge handshake
# pclk and dsp_clk are asynchronous, and the request, acknowledge and alive flags each cross through a two-flop synchronizer. Bound the wire into the first stage to one functional dsp_clk period, the cell's functional_period in both modes, and leave its hold unchecked, because no common edge exists and the second stage resolves a late change.
set first_stage [get_pins -hierarchical {*stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $first_stage $functional_period
set_false_path -hold -from [get_clocks pclk] -to $first_stage
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to $first_stage $functional_period
set_false_path -hold -from [get_clocks dsp_clk] -to $first_stage

# Bridge request words
# Address, direction and write data are held from the request's rise until its acknowledge, and the dsp_clk side loads them two cycles after the request leaves the first stage. Bound them to one functional dsp_clk period, so they settle first, and leave hold unchecked for the same reason.
set request_words [get_pins -hierarchical {*bus_addr*/D *bus_write*/D *bus_wdata*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $request_words $functional_period
set_false_path -hold -from [get_clocks pclk] -to $request_words

# Bridge answer words
# Read data and error are held from the acknowledge's rise until the next request, and the APB side loads them two pclk cycles after the acknowledge leaves the first stage. Bound them to one pclk period.
set answer_words [get_pins -hierarchical {*apb_prdata*/D *apb_pslverr*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to $answer_words 8000
set_false_path -hold -from [get_clocks dsp_clk] -to $answer_words

# Reset inputs
# Both resets are asynchronous and reach only the first stage of their own synchronizer. Tie each to its own clock, so its first stage counts as constrained, then bound that wire to one dsp_clk period and leave hold unchecked, because the second stage resolves a late change.
set reset_inputs [get_ports {dsp_rst_n presetn}]
set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency -from $reset_inputs -to $first_stage $functional_period
set_false_path -hold -from $reset_inputs

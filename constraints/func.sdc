# Pisces-RSB functional mode

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan_en low only at sign-off. The flow leaves it free, so that the
# shift paths are repaired for hold beside the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because they have a typical view only.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# ingress
set_input_delay {*}$core_edge -max 260 [get_ports {ing_valid* ing_sync* ing_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {ing_valid* ing_sync* ing_data*}]

# emission
set emission_outputs [get_ports {fft_valid fft_data* fft_stream* fft_symbol* fft_first fft_last}]
set_output_delay {*}$core_edge -max 300 $emission_outputs
set_output_delay {*}$core_edge -min 0 $emission_outputs
set_input_delay {*}$core_edge -max 370 [get_ports fft_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fft_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan
# The scan ports are idle in this mode, and every chain begins and ends in the
# core domain. They take the ingress and emission budgets here, so that their
# wires stay short and their hold is repaired, and their own in the shift mode.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max 260 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 300 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# scan_en switches only between shift and capture, at the tester's pace, and
# sign-off holds it by case analysis in every mode. The flow gives it one
# shift cycle (13 core cycles) for setup with hold kept at the launch edge.
# Into the APB flops it is bounded to the shift period less the 2 ns port
# budget of the shift mode, because those flops see it only at 100 MHz.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path -setup 13 -from [get_ports scan_en]
    set_multicycle_path -hold 12 -from [get_ports scan_en]
    set_max_delay 8000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
}

# resets
# rst_n and presetn are asynchronous. A zero input delay on each only starts
# the timer's paths there. Each is then bounded to one core period into the
# first stage of its reset synchronizers, and hold is taken out, which means
# nothing for an asynchronous edge.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 740.7 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# APB to core
# The request passes a synchronizer, and the core reads the held address,
# data and direction only after it. Bound both to one core period, so that
# they settle before the synchronized request, and take out hold, which the
# synchronizer and the handshake make meaningless.
set request_sync [get_pins {u_config.u_req_sync.sync_stage1*/D}]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync
set apb_holds [get_cells {u_config.apb_*_hold*}]
set_max_delay 740.7 -ignore_clock_latency -from $apb_holds -to [get_clocks clk]
set_false_path -hold -from $apb_holds -to [get_clocks clk]

# core to APB
# The acknowledge and the interrupt pass synchronizers, and the APB side
# reads the held answer only after the acknowledge. They are bounded and
# lose hold for the same reasons.
set answer_syncs [get_pins {u_config.u_ack_sync.sync_stage1*/D u_config.u_irq_sync.sync_stage1*/D}]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to $answer_syncs
set_false_path -hold -from [get_clocks clk] -to $answer_syncs
set core_holds [get_cells {u_config.core_*_hold*}]
set_max_delay 740.7 -ignore_clock_latency -from $core_holds -to [get_clocks pclk]
set_false_path -hold -from $core_holds -to [get_clocks pclk]

# scan lockups
# A lockup latch passes data from one clock domain to the other only in scan
# shift, where the shift mode times it. Here its paths are bounded to one core
# period with hold taken out, like the other crossings.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay 740.7 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}

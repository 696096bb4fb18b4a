# MODE
# Sign-off names the mode. The flow times the functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
if {$shift} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
    set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
} else {
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
}
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# TEST CONTROLS
if {$shift} {
    # Shift runs the chains with the reset synchronizers bypassed and the SRAM enables held low.
    set_case_analysis 1 [get_ports test_mode]
    # Scan enable selects the scan inputs of every flop and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional use keeps the reset synchronizers and the SRAM enables in service.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Scan enable is low in functional use, so the flops take their data inputs.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
    # The flow leaves scan enable free and times its setup, because the resizer leaves a constant
    # net unbuffered and it reaches every scan flop and clock gate. It changes only between shift
    # and capture, which the tester spaces by whole shift cycles, so it has no hold relation to
    # the clock and gets no hold buffers.
    set_false_path -hold -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have only a typical view, so they carry twice the derate of the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

proc budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# REQUEST DESCRIPTORS AND VERDICTS
set delay [expr {$shift ? 2000 : 400}]
budget input $core $delay [get_ports {req_valid req_data[*]}]
budget output $core $delay [get_ports {req_ready req_verdict_valid req_verdict_tag[*] req_verdict_class[*]}]

# ATOMIC COMPLETIONS
set delay [expr {$shift ? 2000 : 500}]
budget input $core $delay [get_ports {atomic_valid atomic_data[*] atomic_tag[*]}]
budget output $core $delay [get_ports atomic_ready]

# READ-RESPONSE STREAM
set delay [expr {$shift ? 2000 : 450}]
budget input $core $delay [get_ports {rresp_tvalid rresp_tdata[*] rresp_tkeep[*] rresp_tlast rresp_tuser[*]}]
budget output $core $delay [get_ports rresp_tready]

# TRANSMIT STREAM
set delay [expr {$shift ? 2000 : 400}]
budget output $core $delay [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser[*]}]
budget input $core $delay [get_ports tx_tready]

# CONFIGURATION
set delay [expr {$shift ? 2000 : 1000}]
budget input $fabric $delay [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
budget output $fabric $delay [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# SCAN
# Chain 15 holds the fabric-clock registers, so its ports belong to the fabric clock.
set delay [expr {$shift ? 2000 : 500}]
budget input $core $delay [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14] test_mode}]
budget output $core $delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
budget input $fabric $delay [get_ports {scan_in[15]}]
budget output $fabric $delay [get_ports {scan_out[15]}]
if {$mode eq "flow"} {
    # In the flow scan enable gets the whole cycle for its buffer tree. Its functional budget does
    # not apply, because sign-off's functional mode holds it at 0.
    set_input_delay {*}$core 0 [get_ports scan_en]
}

# RESETS
if {$shift} {
    budget input $core 2000 [get_ports core_rst_n]
    budget input $fabric 2000 [get_ports fabric_rst_n]
} else {
    # Both resets assert asynchronously and are released by their own synchronizers, so only the
    # delay from the pin to the synchronizer flops is bounded.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
    if {$mode eq "flow"} {
        # The flow keeps the shift mode's hold relation on the pins, where test_mode hands them past
        # the synchronizers, so that hold repair meets removal at the synchronizer flops. Trial 8
        # missed it in sign-off's shift mode by up to 73 ps.
        set_input_delay {*}$core -min 0 [get_ports core_rst_n]
        set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
    } else {
        # The release is timed by the synchronizers, so the pins need no hold relation to a clock.
        set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
    }
}

# CLOCK CROSSINGS
set request_sync [get_pins {u_config.u_request_sync.first*/D}]
set fabric_syncs [get_pins {u_config.u_ready_sync.first*/D u_config.u_acknowledge_sync.first*/D
    u_config.u_busy_sync.first*/D u_config.u_event_sync.first*/D}]
set command_words [get_cells {u_config.command_*}]
set result_words [get_cells {u_config.result*}]

# The command request is a level that the core samples through a two-stage synchronizer, so only
# the delay up to its first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $request_sync
# The request synchronizer takes no hold relation to the fabric clock.
set_false_path -hold -from [get_clocks fabric_clk] -to $request_sync

# Core ready, the acknowledge, busy and the event toggles are levels that the fabric side samples
# through two-stage synchronizers, so only the delay up to their first stages is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_syncs
# The fabric-side synchronizers take no hold relation to the core clock.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_syncs

# The command registers hold still while the request is high, and the core copies them only after
# its synchronized request has risen, so only their delay to the copies is bounded.
set_max_delay 1000 -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
# The command registers are stable whenever the core copies them.
set_false_path -hold -from $command_words -to [get_clocks core_clk]

# The core holds the result while the acknowledge is high, and the fabric side copies it only after
# its synchronized acknowledge has risen, so only its delay to the copy is bounded.
set_max_delay 1000 -ignore_clock_latency -from $result_words -to [get_clocks fabric_clk]
# The result is stable whenever the fabric side copies it.
set_false_path -hold -from $result_words -to [get_clocks fabric_clk]

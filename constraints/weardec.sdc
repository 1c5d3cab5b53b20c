# =============================================================================
# weardec.sdc : timing constraints shared by every mode
# =============================================================================

# The mode file sets ::sdc_mode (func, scan_shift, scan_capture, mbist) and
# may set ::sdc_scan_en_free before this file is read.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode func
}
if {![info exists ::sdc_scan_en_free]} {
    set ::sdc_scan_en_free 0
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set test_modes [expr {$::sdc_mode in {scan_shift scan_capture}}]

# =============================================================================
# Clocks
# =============================================================================

# clk
if {!$test_modes} {
    create_clock -name clk -period 8.68 [get_ports clk]
}

# s_axil_aclk
# The chip divides clk's source by two, so both clocks start at time 0 and
# every other clk edge meets an s_axil_aclk edge. Paths between them are
# timed as synchronous.
if {!$test_modes} {
    create_clock -name s_axil_aclk -period 17.36 -waveform {0 8.68} [get_ports s_axil_aclk]
}

# tck
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip's skew between the clk and s_axil_aclk pins, up to 0.15 ns, is
# added to both checks between the two clocks.
if {!$test_modes} {
    set_clock_uncertainty -setup 0.41 -from [get_clocks clk] -to [get_clocks s_axil_aclk]
    set_clock_uncertainty -setup 0.41 -from [get_clocks s_axil_aclk] -to [get_clocks clk]
    set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks s_axil_aclk]
    set_clock_uncertainty -hold 0.20 -from [get_clocks s_axil_aclk] -to [get_clocks clk]
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Reset clear arcs
# The synchronized resets of clk and s_axil_aclk clear registers that the other
# clock samples, so their clear-to-output arcs are timed like data.
set sta_preset_clear_arcs_enabled 1

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# =============================================================================
# Modes
# =============================================================================

# Test clock multiplexers and reset bypass
# test_mode is static while clocks run. It selects tck on both clock
# multiplexers and the reset pins past the synchronizers.
set_case_analysis [expr {$test_modes ? 1 : 0}] [get_ports test_mode]

# Scan enable
# scan_en also drives the test enable of every clock gate. The layout flow
# leaves it free, so that shift paths get hold repair at the clk period.
if {$::sdc_mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$::sdc_scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Memory BIST
# The BIST enables of the macros are held at 1 while the BIST runs at speed.
if {$::sdc_mode eq "mbist"} {
    set bist_enables [get_pins -hierarchical *_BIST_EN]
    set_case_analysis 1 $bist_enables
}

# =============================================================================
# Ports
# =============================================================================

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set async_inputs [get_ports {rst_n s_axil_aresetn trst_n}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$test_modes} {
    # Every pin against tck
    set outside [at_mean_arrival tck]
    set test_inputs [get_ports {clk rst_n sym_valid sym_start sym_soft0[*] sym_soft1[*]
        m_axis_tready s_axil_aclk s_axil_aresetn s_axil_awvalid s_axil_awaddr[*]
        s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready
        s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready tms tdi trst_n
        test_mode scan_en scan_in[*]}]
    set_input_delay {*}$outside -max 20.0 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
    set_output_delay {*}$outside -max 20.0 [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
    # West edge: soft-symbol input and reconfiguration output
    set outside [at_mean_arrival clk]
    set west_inputs [get_ports {sym_valid sym_start sym_soft0[*] sym_soft1[*]}]
    set west_outputs [get_ports {sym_ready cfg_*}]
    set_input_delay {*}$outside -max 3.5 $west_inputs
    set_input_delay {*}$outside -min 0.0 $west_inputs
    set_output_delay {*}$outside -max 3.5 $west_outputs
    set_output_delay {*}$outside -min 0.0 $west_outputs

    # East edge: AXI4-Stream master
    set east_inputs [get_ports m_axis_tready]
    set east_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
    set_input_delay {*}$outside -max 3.9 $east_inputs
    set_input_delay {*}$outside -min 0.0 $east_inputs
    set_output_delay {*}$outside -max 3.9 $east_outputs
    set_output_delay {*}$outside -min 0.0 $east_outputs

    # North edge: AXI4-Lite slave
    set outside [at_mean_arrival s_axil_aclk]
    set north_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*]
        s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid
        s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
    set north_outputs [get_ports -filter "direction == output" s_axil_*]
    set_input_delay {*}$outside -max 8.7 $north_inputs
    set_input_delay {*}$outside -min 0.0 $north_inputs
    set_output_delay {*}$outside -max 8.7 $north_outputs
    set_output_delay {*}$outside -min 0.0 $north_outputs

    # South edge: TAP and static test pins
    set outside [at_mean_arrival tck]
    set south_inputs [get_ports {tms tdi test_mode}]
    if {!$::sdc_scan_en_free} {
        set south_inputs [get_ports {tms tdi test_mode scan_en}]
    }
    set_input_delay {*}$outside -max 20.0 $south_inputs
    set_input_delay {*}$outside -min 0.0 $south_inputs
    set_output_delay {*}$outside -max 20.0 [get_ports tdo]
    set_output_delay {*}$outside -min 0.0 [get_ports tdo]

    # Pins bounded below by set_max_delay
    # Each gets a zero delay on the clock that samples it, so that every
    # endpoint has a clock. The bound below, not this delay, times the pin.
    set_input_delay 0.0 -clock clk [get_ports rst_n]
    set_input_delay 0.0 -clock s_axil_aclk [get_ports s_axil_aresetn]
    set_input_delay 0.0 -clock tck [get_ports trst_n]
    set_input_delay 0.0 -clock tck $scan_inputs
    set_output_delay 0.0 -clock tck $scan_outputs
    if {$::sdc_scan_en_free} {
        set_input_delay 0.0 -clock tck [get_ports scan_en]
    }
}

# =============================================================================
# Exceptions
# =============================================================================

if {!$test_modes} {
    # Reset pins
    # rst_n, s_axil_aresetn and trst_n are asynchronous. The first two enter
    # only the first stage of their reset synchronizers, and trst_n clears the
    # TAP directly and enters the BIST's synchronizer on clk. The bound keeps
    # every pin-to-register delay inside one clk period, and hold is left to
    # the synchronizers and to the tester, which releases trst_n with tms high.
    set_max_delay 8.68 -ignore_clock_latency -from $async_inputs
    set_false_path -hold -from $async_inputs

    # Core reset clear arcs inside the core
    # Once the synchronizer asserts the core reset at a clk edge, the reset
    # stays low for at least one cycle, and every clk register is cleared by
    # it or has no reset. At the next edge every cleared register is still
    # held, and a register without reset may take any value while the core
    # is in reset, as it may after power-up. A clear-to-output path that ends
    # on a clk register therefore has two cycles (scripts/reset_paths.py
    # checks the netlist). Paths from the clear arcs into s_axil_aclk
    # registers, the SRAMs and the ports keep one cycle.
    # The exception is written by query, so that it is evaluated again on the
    # scan flops after the swap, and the SRAMs drop out because they have no
    # pin of these names.
    set_multicycle_path 2 -setup \
        -through [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == RESET_B"] \
        -to [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D || lib_pin_name =~ SC?"]
    set_multicycle_path 1 -hold \
        -through [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == RESET_B"] \
        -to [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D || lib_pin_name =~ SC?"]

    # TAP reset to tdo
    # trst_n clears the tdo register asynchronously, which only forces tdo
    # low. The tester strobes tdo only in Shift-DR or Shift-IR, at least four
    # tck edges after it has released trst_n, so the clear arc has no timing
    # relation to the strobe.
    set_false_path -from [get_ports trst_n] -to [get_ports tdo]

    # Scan pins outside test
    # With scan_en at 0 the scan data pins are never selected, but the flops'
    # timing checks on them remain. The chain ends are bounded like a crossing
    # instead of timed against tck, which clocks neither end in this mode.
    set_max_delay 8.68 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
    set_max_delay 8.68 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs

    # Scan enable in the layout flow
    # Left free for hold repair of the shift paths. It is bounded like a
    # crossing, because tck does not clock the registers that it enables.
    if {$::sdc_scan_en_free} {
        set_max_delay 8.68 -ignore_clock_latency -from [get_ports scan_en]
        set_false_path -hold -from [get_ports scan_en]
    }

    # TAP crossings
    # tck is asynchronous to both core clocks. Every crossing goes through a
    # two-flop synchronizer or is held stable by a synchronized flag, so each
    # path is bounded to one clk period and its hold check is dropped.
    set core_clocks [get_clocks {clk s_axil_aclk}]
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
    set_max_delay 8.68 -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to $core_clocks
    set_false_path -hold -from $core_clocks -to [get_clocks tck]
}

# CORE PERIOD
# The core clock's period is read from the design's description, the one
# place that holds it, so that sign-off, the bench, the power checks and
# these constraints cannot disagree. The layout flow names the project's
# folder in SCU_ROOT; every other reader runs from that folder. The copy in
# the hand-off folder sets core_period, in ps, on its first line instead.
if {![info exists core_period]} {
  set design_file [expr {[info exists ::env(SCU_ROOT)] ? "$::env(SCU_ROOT)/design.json" : "design.json"}]
  set design_channel [open $design_file]
  set design_text [read $design_channel]
  close $design_channel
  if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> core_period_ns]} {
    error "no period_ns for the port clk in $design_file"
  }
  set core_period [expr {round($core_period_ns * 1000.0)}]
}

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their own
# delays get twice the design derate at the slow and fast corners. The
# pattern takes the SRAMs of whichever level is loaded.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST MODE
# This mode times the shift cycles alone, so the enable is held high.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# CORE CLOCK PORTS
set core_inputs [get_ports {cin_data[*] cin_tag[*] cin_valid res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {cout_data[*] cout_tag[*] cout_valid res_data[*] res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# FABRIC CLOCK PORTS
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready scan_in[8]}]
set fabric_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp irq_done scan_out[8]}]
set_input_delay {*}$fabric_edge -max 3000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 3000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# RESETS
# AHB-Lite releases HRESETn on a rising HCLK edge, so the address-phase
# registers take hresetn as a synchronous reset timed on hclk.
set_input_delay {*}$fabric_edge -max 3000 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# The core reset clears its own synchronizer asynchronously, and the fabric
# samples it through a synchronizer of its own, so only a bound on its skew
# to the synchronizers is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Removal is covered by the two-edge release in the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# The fabric reset likewise clears its own synchronizer and is sampled by the
# core's. The bound is one shift period, because the 3 ns input budget of
# this mode counts into it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [all_registers -async_pins]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Removal at the clear pins is covered by the two-edge release.
set_false_path -hold -from [get_ports hresetn] -to [all_registers -async_pins]

# CROSSINGS BETWEEN CLK AND HCLK
# The shift clocks come from one tester but are still taken as unrelated.
# Each scan chain stays in one domain, so only the functional crossings remain,
# with the bound of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The completion handshake crosses the other way under the same scheme.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

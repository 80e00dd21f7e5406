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
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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
# Scan shift is off in this mode. The layout flow can set SCU_SCAN_EN_FREE=1
# to leave the enable switching, so that the shift paths get hold repair.
set scan_en_held [expr {!([info exists ::env(SCU_SCAN_EN_FREE)] && $::env(SCU_SCAN_EN_FREE))}]
if {$scan_en_held} {
  # scan_en is a test pin, low whenever the macro computes
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the
# sign-off procedure finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# CORE CLOCK, CHAIN WEST AND EAST
# Abutted copies join cout_* of one copy to cin_* of its east neighbour,
# whose clk may arrive up to 100 ps before or after this copy's. The seam
# path's period is split between the two copies, so that each copy's own
# timing holds the pair: the west copy's outputs must be valid chain_output
# ps after its mean clock arrival, and the east copy takes its inputs that
# late plus the 100 ps by which its clk may be early. The two maximum
# delays then add up to the period and 100 ps, and the pair's setup at the
# seam is at least the sum of both copies' port slacks and one clock
# uncertainty. The west share is the larger, since the west copy also
# carries the hold buffers for a late neighbour (below). Both delays exceed
# the specification's 330 ps chain budget.
set chain_output 430
set neighbour_skew 100
set_input_delay {*}$core_edge -max [expr {$chain_output + $neighbour_skew}] [get_ports {cin_data[*] cin_tag[*] cin_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {cin_data[*] cin_tag[*] cin_valid}]
set_output_delay {*}$core_edge -max [expr {$core_period - $chain_output}] [get_ports {cout_data[*] cout_tag[*] cout_valid}]
# The east neighbour's clk may arrive up to 100 ps after this copy's, so the
# chain outputs hold that long on their own.
set_output_delay {*}$core_edge -min [expr {-$neighbour_skew}] [get_ports {cout_data[*] cout_tag[*] cout_valid}]

# CORE CLOCK, RESULTS NORTH
set_input_delay {*}$core_edge -max 425 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 425 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_data[*] res_valid}]

# CORE CLOCK, SCAN CHAINS 0 TO 7
# Outside shift the chain ends are ordinary core registers, held to the
# chain budget so that stitching keeps them near their pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 330 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 330 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
if {!$scan_en_held} {
  set_input_delay {*}$core_edge -max 330 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# FABRIC CLOCK, AHB-LITE AND INTERRUPT
set_input_delay {*}$fabric_edge -max 1250 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_output_delay {*}$fabric_edge -max 1250 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp irq_done}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp irq_done}]

# FABRIC CLOCK, SCAN CHAIN 8
set_input_delay {*}$fabric_edge -max 1250 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_edge -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[8]}]

# RESETS
# AHB-Lite releases HRESETn on a rising HCLK edge, so the address-phase
# registers take hresetn as a synchronous reset timed on hclk.
set_input_delay {*}$fabric_edge -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# The core reset clears its own synchronizer asynchronously, and the fabric
# samples it through a synchronizer of its own, so only a bound on its skew
# to the synchronizers is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Removal is covered by the two-edge release in the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# The fabric reset likewise clears its own synchronizer and is sampled by the
# core's. Both paths are bounded to one fabric period, since the input delay
# above counts into them.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [all_registers -async_pins]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Removal at the clear pins is covered by the two-edge release.
set_false_path -hold -from [get_ports hresetn] -to [all_registers -async_pins]

# CROSSINGS BETWEEN CLK AND HCLK
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable until its request has been synchronized, so
# only the skew between the bits of a crossing is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The completion request, its counts and the core acknowledge cross the other
# way under the same scheme and get the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

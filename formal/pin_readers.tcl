# FULL DESIGN
yosys read_slang -j 1 --empty-blackboxes --top scu macros.sv ICGx1_ASAP7_75t_R.v scu_sync.sv scu_reset_sync.sv scu_clock_gate.sv scu_sram_256x64.sv scu_sram_256x256.sv scu_chain.sv scu_loader.sv scu_ctrl.sv scu_ahb.sv scu_group.sv scu_gather.sv scu_wbuf.sv scu_mac.sv scu_slice.sv scu_scatter.sv scu_requant_lane.sv scu_requant.sv scu_engine.sv scu.sv
yosys proc

# STATE ELEMENTS
# Cones stop at these. Memory read ports are among them whether clocked or
# not, so a pin on an asynchronous read address is counted where it enters.
set state_types {$ff $dff $dffe $adff $adffe $aldff $aldffe $sdff $sdffe $sdffce $dffsr $dffsre $dlatch $adlatch $dlatchsr $sr $memrd $memrd_v2 $memwr $memwr_v2 $mem $mem_v2 fakeram_256x64 fakeram7_256x256}
set stop [join $state_types ,]
yosys select -set state {*}[lmap type $state_types {string cat t: $type}]

proc readers {net} {
  return [list w:$net %co*:-$::stop %co1 @state %i]
}

# CLOCK DOMAINS AND VIEWS
yosys select -set core_clocked {*}[readers clk]
yosys select -set fabric_clocked {*}[readers hclk]
yosys select -set core_view w:u_fabric_reset_in_core.* %ci1 @state %i
yosys select -set fabric_view w:u_core_reset_in_fabric.* %ci1 @state %i

# OTHER READERS
# A state element that the foreign pin reaches through logic, outside the
# view and outside the pin's own clock domain.
yosys select -set in_core {*}[readers hresetn] @fabric_clocked @core_clocked %d %d @core_view %d
yosys select -set in_fabric {*}[readers rst_n] @core_clocked @fabric_clocked %d %d @fabric_view %d

set file [open pin_readers.sv w]
puts $file "package pin_readers;"
foreach domain {in_core in_fabric} {
  yosys log "Other readers of the foreign reset pin, $domain:"
  yosys select -list @$domain
  if {![regexp {(\d+) objects} [yosys tee -q -s result.string select -count @$domain] -> count]} {
    error "no count of the other readers $domain"
  }
  puts $file "  localparam int [string toupper $domain] = $count;"
}
puts $file "endpackage"
close $file

yosys design -reset

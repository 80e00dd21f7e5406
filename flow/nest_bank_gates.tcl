# BANK GATES BELOW THEIR UNIT GATES
# Moves the clock pin of every bank gate from the root clock to its unit
# gate's output, in a copy of the placed database, so that both trees can be
# built on one placement. The bank gates' enables hold their unit's, so every
# register keeps its edges.
foreach name {NEST_DB_IN NEST_DB_OUT SCU_SPARE_BANK_GATES} {
  if { ![info exists ::env($name)] } {
    puts "NEST FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(NEST_DB_IN)
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit ""
  foreach {prefix unit_gate} $::env(SCU_SPARE_BANK_GATES) {
    if { [string first $prefix $name] == 0 && [string first $unit_gate $name] != 0 } {
      set unit $unit_gate
    }
  }
  if { $unit eq "" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] ne $root_net } {
    puts "NEST FAIL: $name is not clocked from clk"
    exit 1
  }
  set unit_inst [$block findInst [string map {[ \\[ ] \\]} $unit.u_icg]]
  if { $unit_inst eq "NULL" } {
    set unit_inst [$block findInst $unit.u_icg]
  }
  if { $unit_inst eq "NULL" } {
    puts "NEST FAIL: unit gate $unit.u_icg of $name not found"
    exit 1
  }
  $clock_pin disconnect
  $clock_pin connect [[$unit_inst findITerm GCLK] getNet]
  puts [format "nested %s below %s" $name $unit]
  incr moved
}
if { $moved != 14 } {
  puts "NEST FAIL: $moved bank gates moved, 14 expected"
  exit 1
}
write_db $::env(NEST_DB_OUT)
puts "NEST DONE: $moved bank gates below their unit gates"

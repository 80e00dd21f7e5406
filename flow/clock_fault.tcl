read_db $::env(FAULT_DB)
set gate [[ord::get_db_block] findInst $::env(FAULT_GATE)]
if { $gate eq "NULL" } {
  utl::error FLW 935 "No gate $::env(FAULT_GATE) in $::env(FAULT_DB)."
}

# The driver of the gate's clock net is disconnected, so the walk up from
# the gate finds no source.
set net [[$gate findITerm CLK] getNet]
set cut 0
foreach iterm [$net getITerms] {
  if { [$iterm isOutputSignal] } {
    utl::info FLW 936 "Disconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]."
    $iterm disconnect
    incr cut
  }
}
if { $cut != 1 } {
  utl::error FLW 937 "[$net getName] has $cut drivers."
}
write_db $::env(FAULT_OUT)

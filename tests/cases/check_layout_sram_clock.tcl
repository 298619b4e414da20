# SRAM clock pins moved from their branch to the clock port

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $port_net
}

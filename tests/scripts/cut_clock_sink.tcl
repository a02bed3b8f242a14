# Database with one flip-flop's clock pin cut

read_db $::env(CUT_DB)
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
      set cut [$inst getName]
      break
    }
  }
}
if {$cut eq ""} {
  error "cut_clock_sink: no scan flip-flop with a clock found"
}
puts "cut_clock_sink: disconnected $cut/CLK"
write_db $::env(CUT_OUT)

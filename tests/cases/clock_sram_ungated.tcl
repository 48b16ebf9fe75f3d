# Top database with the first SRAM's clock pin moved past its gate onto the clock port's net
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]]
if {[llength $srams] == 0} {
  utl::error FLW 960 "$::env(TOP_ODB) has no SRAM"
}
set pin [[lindex $srams 0] findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
utl::info FLW 961 "[[lindex $srams 0] getName]/clk now on net [[$pin getNet] getName]"
write_db $::env(BAD_ODB)

/*
 * Timing view of cpe at the slow corner. It is an estimate, not a sign-off view.
 *
 * Written by write_timing_model in flow/scripts/top_abstract.tcl from
 *   database     /var/cache/build/cpe/6_final.odb
 *   parasitics   build/cpe/6_final.spef
 *   constraints  /work/checkout/constraints/cpe_view.sdc
 *   tile view    build/cpe_tile/cpe_tile_slow.lib
 *   SRAM view    /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib
 */
library (cpe_slow) {
  comment : "/tmp/cpe/outside/the/header" ;
  delay_model : table_lookup ;
}

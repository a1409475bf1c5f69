# in the partition: a wire on the die's track 675 of M6 (reserved), a clock trunk run on M3, and a tap
# against the first scan flop, which leaves it no padding on its right
set block [ord::get_db_block]
if {[$block getName] eq "icache_bank"} {
  set tech [ord::get_db_tech]
  set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $strap [$tech findLayer M6] 20000 0 40000 32 STRIPE

  set detour [odb::dbSWire_create [$block findNet clknet_0_gpu_clk] ROUTED]
  odb::dbSBox_create $detour [$tech findLayer M3] 30000 30000 30036 40000 NONE

  foreach inst [$block getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set neighbour [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] case_abutting]
      $neighbour setOrient [$inst getOrient]
      $neighbour setLocation [$box xMax] [$box yMin]
      $neighbour setPlacementStatus PLACED
      break
    }
  }
}

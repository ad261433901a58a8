source flow/common.tcl
set stage $::env(STAGE)
set out $::env(OUT)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# SUPPLY PINS
# Without terminals on the supply nets the abstract takes every shape of the grid, rails and vias included, as the
# pin. Terminals on the top grid layer alone leave the rest of the grid to the obstructions.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  if {[$block findBTerm $name] ne "NULL"} {
    puts "ABSTRACT: $name keeps its terminal"
    continue
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer_max} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "$name has no shape on $supply_layer_max"
  }
  puts "ABSTRACT: $name pin of $shapes shapes on $supply_layer_max"
}

# ABSTRACT
# Every layer in use is closed over the block, as in the partition's own abstract.
write_abstract_lef -bloat_occupied_layers $out

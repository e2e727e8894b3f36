# ==============================================================================
# abstract.tcl
# LEF abstract of the routed tile
# ==============================================================================

read_db $::env(VIEWS_ODB)

# The abstract blocks every layer that the tile occupies. The M8 straps and
# their vias are deleted in this session first, because M8 holds only the
# supply pins, and an obstruction over them would bar the top's M9 vias.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "M8"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

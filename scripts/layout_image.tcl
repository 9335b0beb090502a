read_db $::env(ODB_FILE)

# The picture shows cells, macros and signal pins. The supply wiring and pins,
# which would cover them, are removed in this session only.
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach swire [$supply getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)

# The routed layout at one corner: that corner's Liberty alone, the
# database and the SPEF
proc load_routed_corner {corner database spef} {
  foreach liberty [platform_liberty $corner $::vt_flavors $::macro_masters] {
    read_liberty $liberty
  }
  read_db $database
  read_spef $spef
}

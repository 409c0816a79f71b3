# ----------------------------------------------------------------------------
# parasitics.tcl  Extraction with sign-off's rules
# ----------------------------------------------------------------------------
# Sign-off extracts the slow corner with the kit's maximum-RC rules and the
# fast corner with its minimum-RC rules. The flow's figures after routing
# come from the same rules, with the kit's resistance of each cut, since the
# technology LEF gives cuts none. extract_corners writes
# $build/PREFIX_slow.spef and $build/PREFIX_fast.spef.

proc extract_corners {prefix} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner model} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::build/${prefix}_$corner.spef
  }
}

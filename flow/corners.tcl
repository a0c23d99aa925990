# Timing corners of the stages after placement: slow (SS) for setup, fast (FF) for hold
# A script may name other corners in CORNERS first, as pairs of a corner and its process.
if {![info exists CORNERS]} {
  set CORNERS {slow SS fast FF}
}
define_corners {*}[dict keys $CORNERS]
dict for {corner process} $CORNERS {
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
                   OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
                   SEQ_${vt}VT_${process}_nldm_220123.lib} {
      lappend files $LIB_DIR/asap7sc7p5t_[subst $group]
    }
  }
  # The SRAM macro has a typical view only, which serves every corner.
  lappend files $LIB_DIR/$MACRO_NAME.lib
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}

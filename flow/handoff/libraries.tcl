# CORNERS
# CORNERS names the corners of the session, one unless a step needs more. BLOCK_LIBS lists the views of
# the macros and hardened blocks inside the level, with %s for the corner. The SRAM has a typical view
# only, which every corner takes.
set corners $::env(CORNERS)
set corner_codes {slow SS fast FF typical TT}
define_corners {*}$corners

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner $corners {
  set code [dict get $corner_codes $corner]
  foreach file [list \
    asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_RVT_${code}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_RVT_${code}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_RVT_${code}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_SLVT_${code}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_SLVT_${code}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_SLVT_${code}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_SLVT_${code}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $lib_dir/$file
  }
  foreach view $::env(BLOCK_LIBS) {
    read_liberty -corner $corner [format $view $corner]
  }
}

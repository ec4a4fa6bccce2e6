set platform $::env(PLATFORM_DIR)
set channel_views $::env(CHANNEL_VIEWS)

# SLOW CORNER
set cell_libraries {
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
}
foreach file $cell_libraries {
  read_liberty $platform/lib/NLDM/$file
}
read_liberty $channel_views/dint_channel_slow.lib

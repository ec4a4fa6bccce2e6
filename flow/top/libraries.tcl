set platform $::env(PLATFORM_DIR)
set channel_views $::env(CHANNEL_VIEWS)

# CORNERS
# Stages load the slow corner alone unless CORNERS names more (slow, fast). Each corner reads the
# partition's view of that corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_codes {slow SS fast FF}
define_corners {*}$corners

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
    read_liberty -corner $corner $platform/lib/NLDM/$file
  }
  read_liberty -corner $corner $channel_views/dint_channel_$corner.lib
}

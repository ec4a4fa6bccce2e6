# SLOW CORNER VIEWS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach file {
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
    fakeram_256x128.lib
} {
    read_liberty $lib_dir/$file
}

# CELLS THAT REPAIR MAY NOT ADD
# Registers stay RVT, since no SLVT sequential view is read, and keep a scan twin.
set_dont_use [get_lib_cells {*xp*_ASAP7* *x1p*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}]

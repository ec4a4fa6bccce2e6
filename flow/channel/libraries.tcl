# CORNERS
# Stages load the slow corner alone unless CORNERS names more (slow, fast, typical). The SRAM has a
# typical view only, which every corner takes, with the derates of the constraints.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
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
        asap7sc7p5t_OA_SLVT_${code}_nldm_211120.lib.gz \
        fakeram_256x128.lib] {
        read_liberty -corner $corner $lib_dir/$file
    }
}

# CELLS THAT REPAIR MAY NOT ADD
# Registers stay RVT, since no SLVT sequential view is read, and keep a scan twin. The DC clock
# gates ask about 107 ps of enable setup at the slow corner, against 58 ps for the others.
set_dont_use [get_lib_cells {*xp*_ASAP7* *x1p*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC_ASAP7*}]

# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(CHANNEL_VIEWS)/dint_channel.lef
read_def $::env(DEF)

# The supply mesh covers the whole die, so it is left out and the cells show.
save_image -resolution 0.16 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)

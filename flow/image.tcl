# Clevedon-CDE layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)

# Draw the cells, macros and pins, without the supply straps that would hide them
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)

# --------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage DEF
# --------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so only instances, pins and blockages are drawn.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

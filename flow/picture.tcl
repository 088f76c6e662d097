# ============================================================
# picture.tcl  Layout picture of a stage, supplies hidden
# ============================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach master [expr {[info exists ::env(MACRO_MASTERS)] ? $::env(MACRO_MASTERS) : "fakeregfile_32x46 fakeram_256x64 fakeram7_256x32"}] {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The grid covers the cells at this scale, so supply nets stay out of view
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)

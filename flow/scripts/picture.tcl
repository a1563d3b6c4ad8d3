# ===========================================================================
# picture.tcl : image of a layout from its DEF
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)

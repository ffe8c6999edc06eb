foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT_DEF)
save_image -width $::env(PICTURE_WIDTH) -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} $::env(PICTURE_FILE)

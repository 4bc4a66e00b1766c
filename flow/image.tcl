# Picture of the placed design

source [file join [file dirname [info script]] settings.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/place/$design.def

# Draw cells, SRAMs, pins and the keep-out, without the grid
set image $root_dir/doc/images/placed.png
file mkdir [file dirname $image]
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "image: wrote $image"

# Top layout pictures

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Draw the whole outline
set image [file normalize $::env(IMAGE)]
save_image -resolution 0.25 $image

# Draw the notch corner closely, where reserved tracks, pins and slice edges meet
set detail [file rootname $image]_corner.png
save_image -area {148 148 170 170} -resolution 0.01 $detail
puts "image: wrote $image and $detail"

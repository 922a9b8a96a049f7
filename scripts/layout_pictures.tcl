# Layout pictures

set platform $::env(TECH_DIR)
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FINAL_DEF)
set out $::env(PICTURE_DIR)
file mkdir $out
set width 1600

# Options persist from one picture to the next, so each picture sets all of its own.
set no_fill {-display_option {Instances/Physical/* false}}
set routed [list -display_option {Nets/* true} -display_option {Instances/StdCells/* true} {*}$no_fill]

# Show the placement: cells and macros, without wires or fill
save_image -width $width -display_option {Nets/* false} -display_option {Instances/StdCells/* true} {*}$no_fill \
  $out/placement.png
puts "pictures: $out/placement.png"

# Show the clock nets over the macros
save_image -width $width -display_option {Nets/* false} -display_option {Nets/Clock true} \
  -display_option {Instances/StdCells/* false} {*}$no_fill $out/clock.png
puts "pictures: $out/clock.png"

# Show the routed block with its grid
save_image -width $width {*}$routed $out/routed.png
puts "pictures: $out/routed.png"

# Make the routed picture small enough for the README
set limit [expr {300 * 1024}]
for {set small 800} {$small >= 200} {incr small -100} {
  save_image -width $small {*}$routed $out/layout.png
  if {[file size $out/layout.png] < $limit} {
    break
  }
}
if {[file size $out/layout.png] >= $limit} {
  error "pictures: $out/layout.png stays over 300 KB"
}
puts "pictures: $out/layout.png, $small pixels wide, [expr {[file size $out/layout.png] / 1024}] KB"

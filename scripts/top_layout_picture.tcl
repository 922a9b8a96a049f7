# Pictures of the routed trial top

# Run inside the viewer, which draws offscreen
# A failure inside it must still end the run with an error.
if {![gui::enabled]} {
  set script [info script]
  set failed 0
  gui::show [list apply {{script} {
    if {[catch {uplevel #0 [list source $script]} message]} {
      puts "top pictures: FAIL $message"
      set ::failed 1
    }
    gui::hide
  }} $script] false
  exit $failed
}

set platform $::env(TECH_DIR)
set out $::env(TOP_LAYOUT_DIR)
read_lef $::env(TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_ABSTRACT)
read_def $out/top.def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set sb [[$block findInst u_sb] getBBox]

proc saved {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "no picture written to $file"
  }
  puts "top pictures: $file, [expr {[file size $file] / 1024}] KB"
}

# Show every layer, the cells, the nets and the block's outline
set routed {}
foreach option {{* false} {{Shape Types/*} true} {Layers/* true} {Nets/* true} {Instances/* true}
                {{Misc/Scale bar} true} {{Shape Types/Pin Names} false}} {
  lappend routed -display_option $option
}

# Draw the whole die
save_image -width 2000 {*}$routed $out/top_routed.png
saved $out/top_routed.png

# Draw the south edge's first pins and the west edge's lowest pins, with their neighbours
set west_low ""
foreach iterm [[$block findInst u_sb] getITerms] {
  set box [$iterm getBBox]
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$box xMin] == [$sb xMin]} {
    set y [expr {double([$box yMin]) / $units}]
    if {$west_low eq "" || $y < $west_low} {
      set west_low $y
    }
  }
}
if {$west_low eq ""} {
  error "no signal pin of u_sb on its west edge"
}
set sb_x [expr {double([$sb xMin]) / $units}]
set sb_y [expr {double([$sb yMin]) / $units}]
save_image -width 1600 -area [list [expr {$sb_x - 1.0}] 0 [expr {$sb_x + 27.0}] [expr {$sb_y + 4.0}]] {*}$routed \
  $out/top_south.png
saved $out/top_south.png
save_image -width 1000 -area [list 0 [expr {$west_low - 2.0}] [expr {$sb_x + 4.0}] [expr {$west_low + 14.0}]] {*}$routed \
  $out/top_west.png
saved $out/top_west.png

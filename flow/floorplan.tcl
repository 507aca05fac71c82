# ============================================================================
# floorplan.tcl -- partition outline, pins, SRAMs and taps
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_physical_libs
read_timing_libs SS
read_verilog $build_dir/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The partition is sized from its own netlist: cell area with the scan flops
# already counted, plus the SRAMs, at the target utilization.
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [area_um2 [$db findMaster $twin]] - [area_um2 $master]}]
  }
}

set utilization 0.52
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_margin 1.08

# Four partitions and three channels make the strip's length, two partitions
# and the spine its height, at the strip's aspect. The width is found by
# bisection so that the core inside the outline has the area above.
set strip_aspect 3.5
set spine_height 56.0
set channel      6.0

proc outline_height {width} {
  global channel strip_aspect spine_height
  return [expr {((4.0 * $width + 3.0 * $channel) / $strip_aspect - $spine_height) / 2.0}]
}

set low  [expr {$spine_height * $strip_aspect / 4.0}]
set high 1000.0
while {$high - $low > 0.01} {
  set width [expr {($low + $high) / 2.0}]
  set inside [expr {($width - 2 * $core_margin) * ([outline_height $width] - 2 * $core_margin)}]
  if {$inside < $core_area} {
    set low $width
  } else {
    set high $width
  }
}

# Width on a common multiple of the site (0.054) and the M5 pitch (0.048),
# height on the row pitch.
set sized_width  [expr {ceil($high / 0.432) * 0.432}]
set sized_height [expr {ceil([outline_height $sized_width] / 0.270) * 0.270}]

# The outline is frozen at the size that the sizing gave at RTL freeze,
# because the strip's floorplan and power grid are built around it: 32 more
# flops once grew it by 0.4 um and left the strip's grid a channel too
# narrow for its M7 straps. The floorplan check judges the utilization.
set width  209.952
set height 94.770
puts [format "Outline: cells %.0f um2, scan growth %.0f um2, SRAMs %.0f um2, sized %.3f x %.3f um, frozen %.3f x %.3f um" \
  $cell_area $scan_growth $macro_area $sized_width $sized_height $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# North copy, y = 0 on the spine. The SRAMs stand upright, because the router
# finds no access point on a rotated SRAM's M4 pins (DRT-0073 on the first
# pin of every rotated SRAM, in all four rotated orientations). The four ways
# stand in two facing pairs, each pair around its own lookup channel, on
# either side of a free middle region above the candidate pins on the spine
# edge, which holds the candidate queue and the clock root. The totals SRAM
# stands in the west part with its pins facing east. Ingress, credit and
# arbiter logic fills the band along the port edge and the outer parts.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

set ways   [macros_of fakeram_256x128]
set totals [macros_of fakeram_256x64]
if {[llength $ways] != 4 || [llength $totals] != 1} {
  error "floorplan: expected 4 fakeram_256x128 and 1 fakeram_256x64, found [llength $ways] and [llength $totals]"
}
set totals [lindex $totals 0]

set way_master  [[lindex $ways 0] getMaster]
set way_width   [expr {double([$way_master getWidth]) / $dbu}]
set way_height  [expr {double([$way_master getHeight]) / $dbu}]
set totals_width [expr {double([[$totals getMaster] getWidth]) / $dbu}]

set halo           2.0
set lookup_channel 18.0
set totals_gap     12.0

# The candidate pins lie within 34 um east of the middle, with or without
# the top's pin plan.
set middle_low  [expr {$width / 2.0 - 2.0}]
set middle_high [expr {$width / 2.0 + 34.0}]

set port_band [expr {$height - 2 * $core_margin - $way_height - $halo}]
if {$port_band < 5.0} {
  error [format "floorplan: port band too thin (%.1f um)" $port_band]
}

# The pins are on the SRAMs' west edge. MY turns them to the east edge.
set way1_x [expr {$middle_low - $halo - $way_width}]
set way0_x [expr {$way1_x - $lookup_channel - $way_width}]
set way2_x [expr {$middle_high + $halo}]
set way3_x [expr {$way2_x + $way_width + $lookup_channel}]
set totals_x [expr {$way0_x - $halo - $totals_gap - $totals_width}]
set placements [list \
  [lindex $ways 0] $way0_x MY \
  [lindex $ways 1] $way1_x R0 \
  [lindex $ways 2] $way2_x MY \
  [lindex $ways 3] $way3_x R0 \
  $totals $totals_x MY]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Every SRAM stands on the core's bottom edge, raised to the next multiple of
# the M4 pitch. Its 24 nm pins, centred 0.060 um and multiples of 0.288 um
# above its edge, then lie on the M4 tracks (offset 0.012, pitch 0.048).
set sram_y [expr {ceil($core_margin / 0.048) * 0.048}]
foreach {inst x orient} $placements {
  set x [snap $x 0.432]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-50s %-5s at (%.3f, %.3f)" [$inst getName] $orient $x $sram_y]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins sit on M5 tracks (offset 0.012, pitch 0.048) on the north and south
# edges. The north edge holds the port controllers' pins, a quarter of the
# edge for each port with port 0 westmost. The south edge faces the spine.
set pin_layer M5
set track_offset 0.012
set track_pitch  0.048
set pin_size     {0.024 0.192}

proc on_track {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_row {names start pitch y} {
  global pin_layer pin_size
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] $y] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus_bits {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Port controller edge
set slot [expr {$width / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set names [concat \
    [list "fev_valid\[$port\]"] \
    [bus_bits fev_data [expr {72 * $port}] [expr {72 * $port + 71}]] \
    [list "fev_ready\[$port\]" "crd_valid\[$port\]"] \
    [bus_bits crd_data [expr {4 * $port}] [expr {4 * $port + 3}]] \
    [list "alarm\[$port\]"]]
  set pitch [expr {floor(($slot - 3.0) / [llength $names] / $track_pitch) * $track_pitch}]
  set span  [expr {$pitch * ([llength $names] - 1)}]
  set start [expr {$port * $slot + ($slot - $span) / 2.0}]
  place_row $names $start $pitch $height
}
place_row {pc_clk} [expr {$width / 2.0}] 0 $height

# Spine edge, west to east: test, resets and ring, clk at the middle, then
# the candidate stream.
set spine_pitch [expr {12 * $track_pitch}]
set west_names [concat \
  {test_mode scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1] rst_n ring_rst_n} \
  {ring_in_valid} [bus_bits ring_in_data 0 7] {ring_clk ring_out_valid} [bus_bits ring_out_data 0 7]]
set middle [expr {$width / 2.0}]
place_row $west_names [expr {$middle - 2.0 - $spine_pitch * [llength $west_names]}] $spine_pitch 0
place_row {clk} $middle 0 0
set east_names [concat {cand_valid cand_ready} [bus_bits cand_data 0 63]]
place_row $east_names [expr {$middle + 2.0}] $spine_pitch 0

# Once the top has placed its spine, its plan moves these pins onto its own
# routing tracks.
if {$::env(PIN_PLAN) ne ""} {
  puts "Spine-edge pins from $::env(PIN_PLAN)"
  source $::env(PIN_PLAN)
}

# ----------------------------------------------------------------------------
# Taps and rows around the SRAMs
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $build_dir/1_floorplan.odb

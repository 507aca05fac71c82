# ============================================================================
# synth.tcl -- Yosys synthesis of a partition to ASAP7 cells
# ============================================================================

yosys -import
source [file dirname [info script]]/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# ABC reads no compressed Liberty, so the slow corner is unpacked once.
set lib_cache $build_dir/lib
file mkdir $lib_cache
set slow_libs {}
foreach path [cell_libs SS] {
  set name [file rootname [file tail $path]]
  if {[file extension $path] ne ".gz"} {
    set name [file tail $path]
  }
  set plain $lib_cache/$name
  if {![file exists $plain]} {
    if {[file extension $path] eq ".gz"} {
      exec gunzip -c $path > $plain.part
    } else {
      file copy $path $plain.part
    }
    file rename -force $plain.part $plain
  }
  lappend slow_libs $plain
}

foreach path [concat $slow_libs $sram_libs] {
  read_liberty -lib $path
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Coarse synthesis and clock gates
# ----------------------------------------------------------------------------
# Hierarchy is kept through mapping so that cells can be counted per module
# and equal registers of sibling instances are not merged.
synth -top $design -hieropt -run :fine

# Registers that share an enable get one ICG. Small groups keep their mux,
# which costs less than a gate and an extra branch of the clock tree.
set clock_gate ICGx1_ASAP7_75t_R
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 8

synth -top $design -hieropt -run fine:check -noabc

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Each flop is named after the register bit that it holds, which the scan
# swap, the equivalence check and the timing reports rely on.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
setundef -zero

set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach path $slow_libs {
  if {![string match *SEQ* $path]} {
    lappend liberty_args -liberty $path
  }
}

# Delay-driven script: after a first mapping, five rounds of SOP balancing
# (&if -g) and remapping break the ripple chains that the stock script
# leaves in the comparators and adders, for about 9% more area.
set core_period 941
set remap "&st; &syn2; &if -g -K 6; &synch2; &nf -D $core_period"
set abc_script "strash; &get -n; &st; &dch; &nf -D $core_period"
for {set round 0} {$round < 5} {incr round} {
  append abc_script "; $remap"
}
append abc_script "; &put; buffer -c; topo; stime -c; upsize -c -D $core_period; dnsize -c -D $core_period"

abc -script "+[string map {" " ","} $abc_script]" -D $core_period -constr $abc_constraints {*}$liberty_args \
  {*}$dont_use_args -dont_use SDF* -dont_use ICG*
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports by module
# ----------------------------------------------------------------------------
set stat_libs {}
foreach path [concat $slow_libs $sram_libs] {
  lappend stat_libs -liberty $path
}
tee -q -o $build_dir/synth_cells.rpt stat {*}$stat_libs

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# A port wired straight to another port (pc_clk from clk) gets a buffer,
# because the placer and the timer need a driver cell there.
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
tee -q -o $build_dir/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

yosys -import
source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)

# kit cells and SRAMs as black boxes
read_liberty -lib -overwrite $slow_lib
foreach master $sram_masters {
  read_liberty -lib -overwrite [glob $sram_dir/lib/${master}_TT_*.lib]
}

read_slang --top $top -G NUM_STREAMS=$::env(NUM_STREAMS) --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# units kept as modules, for the reports by unit
# The elaborator gives every instance its own module, named after its
# path. With KEEP_UNITS=1, units stay modules through mapping, so that each
# cell keeps its unit's path once the flow flattens the netlist by name, and
# the wrappers are flattened into their parents.
if {$keep_units} {
  foreach unit $synth_units {
    setattr -mod -set keep_hierarchy 1 $unit\$*
  }
}

# reset stages kept apart
# Stage and synchronizer flops carry keep, because opt_merge folds the 17
# core reset stages, which share their clock and input, into one flop.
setattr -set keep 1 reset_stage\$*/t:\$*dff* reset_sync\$*/t:\$*dff*

# generic synthesis
# ABC is held back until after flop mapping, because the generic pass would
# build ripple adders
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*SR*}

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load [expr {$abc_load_ff / 1000.0}]"
close $file

# mapping, for delay throughout, or by unit when the units are kept
set abc_args [list -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $abc_period_ps]
if {$keep_units} {
  foreach unit $abc_delay_units {
    if {$unit ni $synth_units} {
      error "$unit is mapped for delay but is not kept as a unit"
    }
    select -assert-min 1 $unit\$*
    setattr -mod -set abc_delay 1 $unit\$*
  }
  abc {*}$abc_args -script $abc_delay_script A:abc_delay
  abc {*}$abc_args A:abc_delay %n
} else {
  abc {*}$abc_args -script $abc_delay_script
}

splitnets
opt_clean -purge
lassign $tie_cell tie_master tie_high tie_low
hilomap -singleton -hicell $tie_master $tie_high -locell $tie_master $tie_low
insbuf -buf sky130_fd_sc_hd__buf_2 A X

tee -o $build_dir/synth_check.txt check -mapped -assert
tee -o $build_dir/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# cell counts
# counted on a flat copy, so that every instance of the netlist counts
setattr -mod -unset keep_hierarchy
flatten
proc count_cells {args} {
  set listed [tee -q -s result.string select -list {*}$args]
  return [llength [regexp -all -inline -line {^\S+/\S+$} $listed]]
}
set cells [count_cells t:sky130_fd_sc_hd__*]
set buffers [count_cells t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__clkdlybuf*]
set file [open $build_dir/synth_cells.txt w]
puts $file "cells $cells"
puts $file "buffers $buffers"
puts $file "cells_without_buffers [expr {$cells - $buffers}]"
puts $file "flops [count_cells t:sky130_fd_sc_hd__*df*]"
puts $file "clock_gates [count_cells t:sky130_fd_sc_hd__sdlclkp_*]"
puts $file "macros [count_cells t:sky130_sram_*]"
regexp {Chip area for module [^:]*: ([0-9.]+)} [tee -q -s result.string stat -liberty $slow_lib] -> area
puts $file "cell_area_um2 $area"
close $file
